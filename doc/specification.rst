elmali-fec specification
========================

elmali-fec is the Raptor erasure decoder of a mobile broadcast receiver. It
takes the encoding symbols of one source block over a 64-bit stream, recovers
the intermediate symbols by peeling with inactivation and Gaussian elimination
of the inactive core, re-encodes the K source symbols and sends them out over a
second 64-bit stream. The code is the one of the Raptor forward error
correction scheme for object delivery (IETF RFC 5053, sections 5.4 and 5.5).

The block is one flat level, ``elmali_fec``, on IHP SG13G2, with 23
single-port SRAM macros. The decoder runs on ``core_clk`` at 125 MHz, the
register port on ``reg_clk`` at 50 MHz and the TAP on ``tap_tck`` at 20 MHz.
Ports, registers and results are listed in the interface specification. This
document fixes the algorithm, the memory map, the units and the budgets.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``ELIM_COLS``
     - 40 (accepted 40 to 72)
     - columns of the elimination array, the largest number of inactive
       columns a block may have
   * - ``ELIM_ROWS``
     - ``ELIM_COLS`` + 16
     - rows of the elimination array
   * - K
     - 4 to 640
     - source symbols in the block, written by the host
   * - symbol size
     - 32 bytes, four 64-bit words
     - fixed

The host writes K, S, H, L, L' and J(K) for each block. The block derives
H' = ceil(H/2) and the tuple constants A = (53591 + 997 J) mod 65521 and
B = 10267 (J + 1) mod 65521 itself.

Decode algorithm
----------------

A block is decoded in the phases below, one after the other, all on
``core_clk``. Rows are equations, columns are the L intermediate symbols.

Row numbering
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rows
     - what they are
     - payload
   * - 0 to S-1
     - LDPC rows. Row b holds every source column i whose three LDPC
       targets (standard, section 5.4.2.3) include b, and column K + b.
     - zero, never stored
   * - S to S+N-1
     - received symbols in the order they were accepted
     - the symbol, in payload slot r
   * - (kept in the array only)
     - Half rows h = 0 to H-1. Row h holds every column j < K+S with bit h
       of m[j] set, and column K+S+h.
     - formed in slot 1024-H+h

m[j] is the j-th code word, counted from zero, of the Gray sequence
g[i] = i xor (i >> 1), i = 0, 1, 2, ..., that has exactly H' bits set
(standard, section 5.4.2.3).

Intake
~~~~~~

For each accepted symbol with ID X the intake stores the four words in slot
r = S + N, runs the tuple generator (standard, section 5.4.4.4) and writes
the row's neighbour list: the min(d, L) distinct columns of LTEnc in the order
that LTEnc visits them. The row's degree d and its index checksum (the xor of its
column indices) are written to the row's DEG word.

A symbol is admitted only if all of these hold after it is added:

* S + N is at most 768 (the ripple queue cannot overflow, and the payload
  and DEG stay within their rows);
* the list entries in use, counted as in `List memory`_, are at most 12,288.

Any other symbol is taken from the stream, discarded and counted in
``DROPPED``. A repeated symbol ID is admitted like any other; its row is
later popped at degree 0 and skipped. Every 16-bit ID is a valid encoding
symbol ID; because the tuple generator reduces modulo 65521, IDs 65521 to
65535 give the same rows as IDs 0 to 14.

After the last symbol (``in_last``) the intake writes the S LDPC rows' lists.

Column lists
~~~~~~~~~~~~

The peeling engine builds the column-to-row lists from the row lists, reading
rows in ascending index (0 to S+N-1), so every column list is in ascending
row order.

Peeling
~~~~~~~

1. Every row of degree 1 is pushed onto the ripple queue, in ascending row
   order.
2. While a column is unresolved: if the ripple queue is not empty, pop row r.
   A row whose degree is no longer 1 is skipped. Otherwise its column c is its
   index checksum. Column c is marked peeled by row r, the pair (r, c) is
   appended to the peel-order log, and row r is marked used. Then every live
   row r' of c's list other than r has its degree decremented and c xored out
   of its checksum; a row that reaches degree 1 is pushed.
3. If the ripple queue is empty, the unresolved column with the highest index
   is inactivated: it gets the next inactive index i (0, 1, ...) and its list
   is processed as in step 2, except that no row is marked used.
4. A block whose inactive count would exceed ``ELIM_COLS`` fails with code
   ``TOO_MANY_INACTIVE``, and ``RESULT`` reports ``ELIM_COLS`` as its count.

Rows that did not resolve a column, including rows popped at degree 0 and
skipped, stay live and are the unused rows. At K = 640 with 672 symbols there
are I + 20 of them, so the core has I + (N - K) rows with the Half rows.

Forward pass
~~~~~~~~~~~~

The payload engine replays the peel-order log from the first entry. For entry
(r, c) it forms the forward symbol F[c] as the row's payload (zero for an
LDPC row) xored with F[c'] of every other neighbour c' of r that is peeled,
and the
dependency vector D[c] (``ELIM_COLS`` bits) as the xor of D[c'] of those
neighbours and bit i of every neighbour that is inactive with index i. F[c]
is written back into slot r, and D[c] into the log's vector area at column c.
Every resolved column then satisfies C[c] = F[c] xor (D[c] . C_inactive).

Core assembly
~~~~~~~~~~~~~

Array rows 0 to H-1 hold the Half rows. The payload engine walks every column
once for each word position w (four walks). A peeled column adds word w of
F[c] into each of the twelve 64-bit accumulators whose Half row holds c; in
the first walk it also xors D[c] into those array rows, and an inactive column
sets bit i in them. After each walk the accumulators are written to word w of
slots 1024-H+h.

The unused rows follow, in ascending row order, from array row H on. Each is
reduced like a forward-pass row: its right-hand side is its payload xored with
F of its peeled neighbours, written back into its own slot, and its vector is
the xor of their D with the bits of its inactive neighbours. Unused rows that
do not fit are kept: their row numbers are written to the ripple memory in
order, and each is reduced when it is loaded.

Elimination
~~~~~~~~~~~

The array runs Gauss-Jordan elimination over columns 0 to I-1, two cycles a
column: the first picks the lowest-numbered row that has the column's bit set
and is not yet a pivot, the second xors that pivot row, with its record, into
every other row that has the bit set. A column that already has a pivot is
only broadcast again. Each row carries a record of ``ELIM_ROWS`` bits, reset to
its own bit when the row is loaded, so that a pivot row's record lists the
array rows whose right-hand sides sum to its value.

When a pass ends with a column that has no pivot, every row that is not a
pivot and whose vector is zero is refilled with the next kept row, in array
row order, and the pass is repeated. A refilled row is one that was never
xored into another row, so no record refers to it. If no kept row remains the
block fails with code ``RANK_DEFICIENT``.

Inactive symbols and back-substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both run eight times, once for each 32-bit slice of the symbol. For a slice,
the inactive-symbol store (``ELIM_COLS`` entries of 32 bits) is cleared, and
the right-hand side of each array row j is read and xored into every entry i
whose pivot row has bit j in its record. Each inactive symbol's slice is then
written into the slot of its pivot row. Back-substitution replays the
peel-order log and xors into the slice of each peeled column's slot the
entries i of the store that D[c] selects. After the eighth slice every column
c holds C[c]: a peeled column in the slot of its row, an inactive one in the
slot of its pivot row.

Output
~~~~~~

The output unit re-encodes source symbols X = 0 to K-1 in order with LTEnc
over the recovered columns and sends each as four beats, word 0 first. A
block that failed sends nothing. The status gives the reason.

Cycle budget
~~~~~~~~~~~~

The reference model counts each phase with the per-phase costs stated at the
top of its decoder (``python3 model/cycles.py --elim-cols 40``). The bench's
``workload`` run measures the RTL from the first input beat to the last
output beat. For K = 640 with 672 symbols and ``ELIM_COLS`` = 40:

.. list-table::
   :header-rows: 1

   * - phase
     - model, workload
     - model, worst of 77 decoded patterns
     - RTL, workload (64 columns)
   * - intake, with the LDPC rows after the last symbol
     - 5,908
     - 6,134
     - 4,378
   * - column lists
     - 6,516
     - 6,717
     - 6,258
   * - peeling
     - 8,128
     - 8,317
     - 8,159
   * - forward pass
     - 4,350
     - 4,687
     - 4,923
   * - core assembly
     - 4,130
     - 4,253
     - 3,562
   * - elimination
     - 84
     - 84
     - 89
   * - inactive symbols and back-substitution
     - 8,684
     - 8,924
     - 7,284
   * - output
     - 3,607
     - 3,607
     - 3,756
   * - total
     - 41,407
     - 42,327
     - 38,409

The RTL column is the phase split of the workload run at 64 columns, read
from the phase register; at 40 columns the bench measures 38,412 cycles in
all. The limit is 45,000 cycles.

Memory map
----------

Every macro is single-port. Requests are registered at the macro's pins and
read data is registered at its outputs, so read data for a request presented
in cycle n is available in cycle n + 3.

Payload memory (PAY0 to PAY7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot s (0 to 1023) holds a symbol. Word w (0 to 3) of slot s is at address
s >> 1 of bank 4 (s & 1) + w, so the four words of a symbol lie in four banks
and one symbol moves in one cycle.

List memory (LST0 to LST3)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four banks form 2,048 words of six 10-bit entries, 12,288 entries, with
word v at address v >> 2 of bank v & 3 and entry e at field e mod 6 (bits
10 f + 9 to 10 f) of word e / 6. A row's list is its degree followed by its
columns. A column's list is its length followed by its rows. Row lists are
packed from entry 0 in the order rows are written; column lists are packed
after the last row list in column order. Entries in use are therefore
2 x (sum of row degrees) + (number of rows) + L, counting the LDPC rows,
whose sum of degrees is 3K + S.

Row state memory (DEG0 to DEG3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row r is at address r >> 2 of bank r & 3.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:18
     - entry pointer of the row's list
   * - 17
     - live (cleared when the row is used)
   * - 16:10
     - degree among unresolved columns
   * - 9:0
     - index checksum of unresolved columns

Column state memory (COL0 and COL1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Column c has 16 bits at half (c >> 9) & 1 of address c & 255 of bank
(c >> 8) & 1. Bits 15:14 are the state (0 unresolved, 1 peeled, 2
inactive). Bits 13:0 hold the column list's entry pointer while the column is
unresolved, the peel row once peeled, and the inactive index once inactive.

Peel-order log (LOG0 and LOG1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word v is at address v >> 1 of bank v & 1. Words 0 to 232 hold the peel
order, three 20-bit entries a word (row in bits 9:0, column in bits 19:10 of
each field). The dependency vectors follow from word 233, ``ELIM_COLS`` bits
each, bit-packed by column: D[c] starts at bit c x W of that area, where the
stride W is ``ELIM_COLS`` rounded up to 72 for 67, 69, 70 and 71 columns, so
that a vector spans at most two words, which lie in the two banks.

Until the forward pass writes the vectors, words 256 to 511 serve the intake
and the peeling engine as a column table: each column's count of list
entries, then its fill pointer while the column lists are built, then the end
of its list during peeling.

Ripple memory (RIP)
~~~~~~~~~~~~~~~~~~~

A circular queue of 768 row numbers, three 10-bit entries a word. Its
contents are undefined after peeling, and core assembly writes the kept rows
into it.

Tuple tables (TUP0 and TUP1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

V0[x] at address x of TUP0 and V1[x] at address x of TUP1. They are written
through the register port and are valid only while ``TABLES_VALID`` is set.
BIST, scan and a core reset leave them undefined and clear the bit.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - holds
   * - intake
     - ``intake``, ``tuple_gen``
     - input registers and skid buffer, block context, admission check, tuple
       generator (pipelined 16 x 16 multiply modulo 65521 and the reductions
       modulo L' and L'-1), LDPC row writer
   * - peeling engine
     - ``peel_engine``
     - column-list builder, ripple queue, degree and checksum updates with a
       forwarding path, inactivation
   * - elimination array
     - ``elim_array``
     - ``ELIM_ROWS`` rows of ``ELIM_COLS`` coefficient bits and ``ELIM_ROWS``
       record bits, pivot pick and broadcast
   * - payload engine
     - ``payload_engine``
     - crossbar from the eight payload banks to four 64-bit xor lanes, twelve
       Half-row accumulators, inactive-symbol store of ``ELIM_COLS`` x 32 bits
   * - output unit
     - ``output_unit``
     - re-encoding and the output skid buffer; shares the tuple generator
   * - decoder core
     - ``fec_core``
     - phase sequencer, memory request multiplexers, unit and control clock
       gates
   * - register file
     - ``reg_file``, ``reg_bridge``, ``core_regs``
     - ``reg_clk`` registers, the request and acknowledge crossing, core
       registers and their clock gate
   * - TAP
     - ``tap_ctrl``
     - IEEE 1149.1 controller on ``tap_tck``
   * - memory BIST
     - ``bist_ctrl``, ``bist_collar``
     - one controller and its clock gate, one collar a macro
   * - memories
     - ``sram_512x64``, ``sram_256x32``
     - macro, its clock gate, input and capture flops

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - domain
   * - ``core_clk``
     - 8.0 ns
     - 0.2 ns
     - 0.05 ns
     - decoder, SRAMs, BIST
   * - ``reg_clk``
     - 20.0 ns
     - 0.6 ns
     - 0.05 ns
     - register port and register file
   * - ``tap_tck``
     - 50.0 ns
     - 1.5 ns
     - 0.05 ns
     - TAP

The clocks are mutually asynchronous in operation. Data crosses from
``reg_clk`` to ``core_clk`` by a four-phase request and acknowledge handshake,
whose data is held stable while the request is high, and single control bits
cross through two-flop synchronizers. Each crossing's delay is bounded in the
constraints to one period of the faster clock.

Clock gating
~~~~~~~~~~~~

The decoder spends most of its life between blocks with its clocks running,
so every ``core_clk`` register that has no work between blocks sits behind a
clock gate. Gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate``
wrapper, and each test enable is ``scan_en``, so that shift passes through
every gate. The ten gates in the table below are placed beside the
``core_clk`` root, so that a closed gate stops its whole tree, and each takes
its enable straight from a flop on the free clock. A macro's gate stays at its
macro, fed from high in the tree, and its enable is the OR of its memory
group's enable and its BIST group select.

Between blocks only these ``core_clk`` registers stay on the free clock:

- the intake's ``pin_valid``, ``in_ready`` with its copy ``pin_open``,
  ``last_seen`` and the skid buffer's pointers and count,
- the gates' enable flops, the phase sequencer's state (``phase``,
  ``block_busy``, ``first_seen``, ``count_start``) and the memory and unit
  enable pipeline, which see a first beat or a parameter set being taken,
- the register file's synchronizers, ``tap_request_seen`` with its age count
  and armed flag, the bridge's
  request edge detector, ``access`` and acknowledge, the BIST arbitration
  (``bist_state``, ``bist_lock``, ``bist_start``, ``bist_done``,
  ``bist_refused``), ``TABLES_VALID``, ``set_waiting`` and the table-write
  clock enable with its hold count,
- the core reset synchronizer.

The ``reg_clk`` and ``tap_tck`` domains run free, as the register port and
the TAP must answer at any time.

.. list-table::
   :header-rows: 1

   * - gate
     - enable flop
     - clocks
     - open at the edges after
   * - ``u_fec_core.u_intake_gate``, ``u_peel_gate``, ``u_array_gate``,
       ``u_payload_gate``, ``u_output_gate``
     - ``intake_clk_en`` to ``output_clk_en``
     - each decoder unit, the intake's gate also the tuple generator
     - the unit's phases and eight cycles more, for the intake also a
       waiting beat
   * - ``u_fec_core.u_control_gate``
     - ``control_clk_en``, from the first beat at the pins, ``first_seen``
       and ``block_busy``
     - the cycle counter, the result registers, the launch registers and
       unit start pulses
     - a first beat is taken, until the edge after the block ends
   * - ``u_fec_core.u_intake.u_pin_gate``
     - ``pin_open``, a copy of ``in_ready``
     - the intake's pin data, ID, first and last registers
     - ``in_ready`` is high, which is the only time they load
   * - ``u_fec_core.u_intake.u_skid_gate``
     - ``pin_valid``
     - the skid buffer's four entries
     - a beat sits in the pin registers, which is the cycle it is written
       into the skid buffer
   * - ``u_regs_gate``
     - ``regs_clk_en``, from the synchronized request, ``access``, the read
       strobe, ``block_busy`` and ``bist_lock``
     - the core registers' parameter set, result copies, read data, table
       write pipeline and BIST failure summary, and the bridge's read hold
     - a register access is served, a block runs and the edge after it
       ends, BIST holds the lock
   * - ``u_bist_gate``
     - ``bist_lock``
     - the BIST controller and every collar's failure registers
     - a BIST start is requested, until the edge after BIST ends or is
       refused

Each enable is open in the cycle before every edge at which its registers
can change, so no cycle is spent and every register reads as before at the
ports. The cycle counter is the one register that is loaded differently. The
control gate is still closed at the edge that takes a first beat, so the
counter is loaded with 1 at the next edge (``count_start``). The enable flops sit
at the leaves of the free tree and their gates at the root, so an enable path
has the period less the insertion delay, about 5 ns. Between blocks the gated
registers and their trees are stopped, about 1,000 registers, which brings the
idle standard-cell power under 6% of the decode's, measured by ``make power``
on the final layout.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - core 8 ns, reg 20 ns, TCK 50 ns
     - test mode 0, ``scan_en`` 0, BIST mode flop 0
   * - ``shift``
     - core and reg 40 ns as one tester clock, TCK 50 ns
     - test mode 1
   * - ``capture``
     - core and reg 20 ns as one tester clock, TCK 50 ns
     - test mode 1
   * - ``mbist``
     - as ``func``
     - BIST mode flop 1
   * - ``tap``
     - as ``func``
     - TAP owns BIST control and status

Resets are listed with their minimum lengths in the interface specification.
A reset's minimum length covers the two-flop release synchronizer and the
deepest pipeline that it clears. The TAP is reset straight from
``tap_trst_n``; because TMS is high while TRST is released,
the controller stays in Test-Logic-Reset, which is the reason
for excepting its recovery check.

Test
----

Every flop except the TAP's is on one of 16 scan chains, stitched by
placement after the first global placement and balanced to within 1% of each
other. A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain passes from
one clock to the other. No chain ends on a synchronizer's first stage. During
shift the macros' enables are held off.

BIST runs March C- with a checkerboard background through each macro's BIST
port, then writes and reads address, data and mask patterns through the
functional port, so that a stuck-at fault on a functional pin is found too.
The macros run in three groups of at most five large and three small macros,
each group mixing north and south rows so that BIST power spreads over the
die. A group takes 10N cycles of March C-, 4N of the functional-port pass and
a few cycles to switch ports, with N = 512, 7,184 cycles in all; the small
macros run in step and skip addresses from 256 on.

.. list-table::
   :header-rows: 1

   * - group
     - large macros
     - small macros
   * - 0
     - PAY0 to PAY2, LST0, LST1
     - DEG0, DEG1, RIP
   * - 1
     - PAY3 to PAY5, LST2, LST3
     - DEG2, DEG3, TUP0
   * - 2
     - PAY6, PAY7, LOG0, LOG1
     - COL0, COL1, TUP1

The functional-port pass writes to each address a word whose bit j is
address bit (j mod the address width), with the full mask, and reads it
back; it then writes the complement under a mask equal to that word and
reads back zero. This finds stuck and bridged address, data and mask pins,
the enables and the capture flop.

Sizing
------

``ELIM_COLS`` was set once from the first synthesis to come nearest the
planned 110,000 cells. Every accepted value gives more (134,542 cells at 40,
172,119 at 64), so it is 40. It sets the reception overhead a block needs,
not the cycle count: over 1,000 loss patterns at K = 640 with 672 symbols the
reference model fails 21.3% of blocks with too many inactive columns at 40,
0.5% at 56 and 0.1% at 64.

RTL freeze
----------

The RTL is frozen at commit f187821. Synthesis of that RTL gives 134,935
cells, 30,470 of them registers, and the floorplan measures a synthesized
cell area of 2.506 mm2 (``make synth`` and ``make floorplan``, report
``floorplan_outline.txt``). From this commit on, a change to the RTL needs a
reason from a report, a review finding or a failing test, and its commit
gives that reason. Review finding T4 is open at freeze and would be fixed
under this rule.
