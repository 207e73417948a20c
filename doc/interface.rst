elmali-fec interface
====================

This document specifies what you see at the ports and registers of
``elmali_fec``, fully enough to verify the block from it. The decode algorithm
and the memory map are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - decoder clock, 125 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - decoder reset, active low
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - west
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - core_clk
     - west
     - input beat accepted when both are high
   * - ``in_data``
     - in
     - 64
     - core_clk
     - west
     - symbol word, byte 0 in bits 7:0
   * - ``in_id``
     - in
     - 16
     - core_clk
     - west
     - encoding symbol ID, read on a symbol's first beat
   * - ``in_first``
     - in
     - 1
     - core_clk
     - west
     - first beat of a block
   * - ``in_last``
     - in
     - 1
     - core_clk
     - west
     - last beat of a block
   * - ``out_valid``
     - out
     - 1
     - core_clk
     - east
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - core_clk
     - east
     - output beat taken when both are high
   * - ``out_data``
     - out
     - 64
     - core_clk
     - east
     - source symbol word
   * - ``out_first``
     - out
     - 1
     - core_clk
     - east
     - first beat of a block
   * - ``out_last``
     - out
     - 1
     - core_clk
     - east
     - last beat of a block
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register port clock, 50 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - north
     - request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - north
     - write when high
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - north
     - acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - north
     - read data, valid with ``reg_ack``
   * - ``tap_tck``
     - in
     - 1
     -
     - south
     - test clock, 20 MHz
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - south
     - TAP reset, active low
   * - ``tap_tms``
     - in
     - 1
     - tap_tck
     - south
     - test mode select
   * - ``tap_tdi``
     - in
     - 1
     - tap_tck
     - south
     - test data in
   * - ``tap_tdo``
     - out
     - 1
     - tap_tck falling
     - south
     - test data out
   * - ``scan_en``
     - in
     - 1
     - test clock
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - test clock
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - test clock
     - south
     - chain outputs

Every input is registered at the pins before it is used, and every output
comes from a register. ``scan_en`` must be low in operation. ``scan_in`` and
``scan_out`` are connected to the chains at layout; in the RTL ``scan_out`` is
low.

Symbol input
------------

A symbol is four beats, word 0 first. ``in_id`` is read on the first beat of
each symbol. ``in_first`` is high on the first beat of a block and ``in_last``
on the last beat of its last symbol. ``in_ready`` is high only when all of
these hold:

* the core is out of reset and not running BIST;
* the block in flight is still in intake, or no block is in flight,
  ``TABLES_VALID`` is set and a committed parameter set is waiting;
* the last beat of the block has not been taken.

``in_ready`` falls in the cycle after the beat with ``in_last`` is taken, so
no beat of the next block is taken while one decodes. Clearing
``TABLES_VALID`` during intake lets the block in flight take its remaining
beats and complete.

While no block is in flight, beats without ``in_first`` are taken and
discarded. A beat with ``in_first`` starts the block: the waiting parameter
set becomes the block's context and is no longer waiting. Once that beat is
taken, the block starts even if a BIST start or the clearing of
``TABLES_VALID`` meets it (see Tables and BIST). ``in_first`` inside a block
has no effect. The block is in flight from its first beat until its
last output beat, or until its result is written if it fails.

Symbols that are not admitted (see the specification) are taken at full rate
and counted in ``DROPPED``.

Symbol output
-------------

The block sends K symbols, X = 0 to K-1, four beats each. ``out_first`` is
high on the first beat and ``out_last`` on the last. ``out_valid`` stays high
until the beat is taken, and ``out_data`` and the flags do not change while it
waits. A failed block sends nothing.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them until ``reg_ack`` is high for one cycle, which ends the
transfer. For a read, ``reg_rdata`` is valid in that cycle, and it is 0 in
every cycle without ``reg_ack``. If ``reg_req`` is
still high in the cycle after ``reg_ack``, that is a new transfer. Writes to
read-only registers and reads of write-only ones complete with no effect and
read 0. Unlisted addresses read 0. Bits outside the listed fields read 0, and
writes to them have no effect.

Registers marked *core* live in the core domain. A transfer to them crosses
to ``core_clk`` and back by request and acknowledge. A transfer to a reg
register takes 3 ``reg_clk`` cycles, and one to a core register at most 12,
counted from the cycle in which ``reg_req`` rises to the one with ``reg_ack``,
both included. A transfer to a core register that starts while
``core_rst_n`` is low waits until the core is out of reset; one that is in
progress when ``core_rst_n`` falls is described under Resets.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - fields
   * - 0x000
     - ``ID``
     - RO
     - reg
     - 0x4543_0100
   * - 0x001
     - ``CONTROL``
     - RW
     - core
     - bit 0 ``TABLES_VALID``
   * - 0x002
     - ``COMMAND``
     - WO
     - core
     - bit 0 ``COMMIT``, bit 1 ``BIST_START``; write 1 to act
   * - 0x003
     - ``STATUS``
     - RO
     - core
     - see below
   * - 0x004
     - ``RESULT``
     - RO
     - core
     - bits 3:0 code of the last block, bits 22:16 its inactive count
   * - 0x005
     - ``DROPPED``
     - RO
     - core
     - symbols discarded in the last block, modulo 65,536
   * - 0x006
     - ``RECEIVED``
     - RO
     - core
     - symbols admitted in the last block (16 bits)
   * - 0x007
     - ``CYCLES``
     - RO
     - core
     - ``core_clk`` edges from the one that takes the block's first beat to
       the one that takes its last output beat, or that ends a failed block,
       counting the last and not the first
   * - 0x010
     - ``PARAM_K``
     - RW
     - reg
     - K, bits 9:0
   * - 0x011
     - ``PARAM_S``
     - RW
     - reg
     - S, bits 9:0
   * - 0x012
     - ``PARAM_H``
     - RW
     - reg
     - H, bits 3:0
   * - 0x013
     - ``PARAM_L``
     - RW
     - reg
     - L, bits 9:0
   * - 0x014
     - ``PARAM_LP``
     - RW
     - reg
     - L', bits 9:0
   * - 0x015
     - ``PARAM_J``
     - RW
     - reg
     - J(K), bits 15:0
   * - 0x020
     - ``BIST_FAIL``
     - RO
     - core
     - bit m set when macro m failed in the last BIST run
   * - 0x040 + m
     - ``BIST_RESULT[m]``
     - RO
     - core
     - bit 31 failed, bit 30 found on the functional port, bits 8:0 first
       failing address (m = 0 to 22)
   * - 0x100 + x
     - ``V0[x]``
     - WO
     - core
     - tuple table V0, x = 0 to 255
   * - 0x200 + x
     - ``V1[x]``
     - WO
     - core
     - tuple table V1, x = 0 to 255

``RESULT``, ``DROPPED``, ``RECEIVED`` and ``CYCLES`` describe the last block
that ended. They keep their values while a block is in flight and change
together when it ends.

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``TABLES_VALID``
     - the tables are marked valid
   * - 1
     - ``SET_WAITING``
     - a committed parameter set waits for a block
   * - 2
     - ``BLOCK_BUSY``
     - a block is in flight
   * - 3
     - ``BIST_BUSY``
     - BIST is running
   * - 4
     - ``BIST_DONE``
     - a BIST run has finished since reset
   * - 5
     - ``BIST_FAILED``
     - the last BIST run found a fault
   * - 6
     - ``BIST_REFUSED``
     - the last BIST start was refused because a block was in flight
   * - 7
     - ``PARAM_ERROR``
     - the last ``COMMIT`` was refused for invalid parameters
   * - 11:8
     - ``PHASE``
     - current decode phase: 0 idle, 1 intake, 2 LDPC row lists, 3 column
       lists, 4 peeling, 5 forward pass, 6 core assembly, 7 elimination,
       8 inactive symbols and back-substitution, 9 output

Result codes: 0 no block yet, 1 decoded, 2 ``TOO_MANY_INACTIVE``,
3 ``RANK_DEFICIENT``.

Macro numbers m: PAY0 to PAY7 are 0 to 7, LST0 to LST3 are 8 to 11, LOG0 and
LOG1 are 12 and 13, DEG0 to DEG3 are 14 to 17, COL0 and COL1 are 18 and 19,
RIP is 20, TUP0 and TUP1 are 21 and 22.

Parameter set
~~~~~~~~~~~~~

``PARAM_*`` are held in the register domain. A ``COMMIT`` copies all six into
the core as the waiting set, replacing one that waits already, and arms one
block. It is refused, with ``PARAM_ERROR`` set and nothing armed, and a set
that waits already keeps waiting, unless
4 <= K <= 640, S >= 2, 1 <= H <= 12, L = K + S + H, L <= L' <= 1023 and
K <= 42 S. Writes to ``PARAM_*`` never reach a block that has started, so the
host may write the next block's parameters while a block decodes.

The decoder is specified for the S, H and L' that RFC 5053, section 5.4.2.3,
derives from K. With another set that ``COMMIT`` accepts, the output and
``RESULT`` are free, but the block ends and later blocks are not affected. A
row's degree is held in 7 bits. With the derived S, each source symbol adds
one column to three different LDPC rows, and every run of S consecutive source
symbols adds at most one column to a given row in each of the three places, so
an LDPC row has at most 3 ceil(K / S) + 1 columns; the rule K <= 42 S keeps
that at 127 or fewer (S = 2 with K = 86, 130 columns, is refused). With the
derived S an LDPC row has about 3K/S + 1 columns, under 50 for every K up to
640.

Tables
~~~~~~

Writes to the V0 and V1 windows take effect only while ``TABLES_VALID`` is
clear, no block is in flight and BIST is not running; otherwise they are
ignored. The host loads both tables and then writes 1 to
``CONTROL.TABLES_VALID``. BIST start, test mode and a core reset clear the
bit.

``in_ready`` falls one cycle after ``TABLES_VALID`` is cleared by a
``CONTROL`` write or by test mode. A block whose first beat is taken before
``in_ready`` falls starts and decodes with the tables as they are loaded, and
no later block starts until the bit is set again.

BIST
~~~~

BIST is started by ``COMMAND.BIST_START`` or by the TAP's ``MBIST_CTRL``. The
core decides in the cycle after the start reaches it. With a block in flight,
counted from the cycle in which its first beat is taken, the start is refused:
``BIST_REFUSED`` is set, and the block and ``TABLES_VALID`` are unchanged. A
first beat taken in the deciding cycle itself refuses the start in the same
way. Otherwise the start is taken: ``in_ready`` is low from the next cycle on
and stays low while BIST runs, and ``TABLES_VALID`` and ``BIST_REFUSED`` are
cleared. A waiting parameter set keeps waiting. No beat is taken and held
through BIST. A start while BIST runs has no effect. Starts from the register
port and the TAP in the same cycle are one start.

The core takes a start from the TAP only on a rising request that follows a
low request seen since the core's own reset, so a core reset never starts
BIST. A request that the TAP still holds across a core reset (``tap_tck``
stopped after the update) is not taken again. An update of ``MBIST_CTRL``
with 1 made while ``core_rst_n`` is low, or so shortly before it falls that
the core has not taken it, is ignored. The core acknowledges such a request
once it is out of reset, and the TAP's next update with 1 starts BIST.

BIST runs March C- with a checkerboard background on every macro through its
BIST port, then writes and reads address, data and mask patterns through the
functional port, in three groups. It reports for each macro whether it failed
and the first failing address. The results stay until the next start or core
reset.

Order of requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ``PARAM_*`` write during a decode
     - applies to the next ``COMMIT``; the block in flight is unchanged
   * - ``COMMIT`` during a decode
     - arms the next block; the block in flight is unchanged
   * - ``COMMIT`` in the cycle a block takes the waiting set
     - the block takes the set that waited, and the committed set waits
   * - core reset while the TAP holds a BIST request
     - no BIST start (see BIST)
   * - ``CONTROL`` write clearing ``TABLES_VALID`` during a decode
     - the block in flight completes; no new block starts
   * - V0 or V1 write during a decode or with ``TABLES_VALID`` set
     - ignored
   * - BIST start from the TAP and the register port at once
     - one start
   * - BIST start during a block
     - refused, ``BIST_REFUSED`` set
   * - BIST start decided in the cycle a block's first beat is taken
     - refused, ``BIST_REFUSED`` set; the block starts
   * - ``TABLES_VALID`` cleared in the cycle a block's first beat is taken
     - the block starts and completes; no later block starts
   * - a symbol after the lists are full
     - taken and discarded, counted in ``DROPPED``
   * - a block arriving while one decodes
     - ``in_ready`` stays low until the block in flight ends
   * - ``in_first`` inside a block
     - no effect

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer, except ``tap_trst_n``, which resets
the TAP directly. In test mode the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - what it clears
     - what it leaves
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - the decoder and any block in flight, the waiting parameter set,
       ``TABLES_VALID``, BIST and its results, the output stream
     - the register domain and the TAP
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - ``PARAM_*`` and any transfer in progress on the register port
     - the core domain, including a block in flight, and the TAP
   * - ``tap_trst_n``
     - 1 ``tap_tck`` cycle
     - the TAP controller, IR (IDCODE) and its data registers; test mode
       ends
     - the core and register domains

After a core reset every core register reads 0. The block has no power-on
reset of its own, and the TAP's test mode comes up at random. While it is
on, ``TABLES_VALID`` is cleared in every cycle and no block is taken. At
power-up, assert ``tap_trst_n`` before ``core_rst_n`` is released, for
example by tying it to the chip's power-on reset.

While a domain is in reset its port accepts no transfer: ``in_ready`` and
``out_valid`` are low during a core reset, ``reg_ack`` is low during a
register reset. After a core reset the intake discards beats until one with
``in_first``. A block cut off by a core reset ends without ``out_last``; the
receiver drops it when it sees the next ``out_first``.

A core-register transfer that is in progress when ``reg_rst_n`` falls either
takes effect or not; its address, data and parameter set are held in
registers that the register reset does not clear, so it never takes effect
in part. One in progress when ``core_rst_n`` falls is carried out once:
either the core had already carried it out, and ``reg_ack`` then rises within
three ``reg_clk`` cycles of the fall, with its effect cleared by the reset,
or it waits and is carried out after the core leaves reset. The core reset
does not reach the register domain; the bridge learns of it only through its
synchronized acknowledge.

TAP
---

IEEE 1149.1 controller with a 4-bit instruction register, captured value
0b0101.

.. list-table::
   :header-rows: 1

   * - IR
     - instruction
     - data register
   * - 0x1
     - ``IDCODE`` (selected after reset)
     - 32 bits, 0x1EFC_0001
   * - 0x2
     - ``SCAN_MODE``
     - 1-bit bypass; test mode is on while this is the instruction
   * - 0x3
     - ``MBIST_CTRL``
     - 1 bit, captures ``BIST_BUSY``; updating it with 1 requests a BIST
       start
   * - 0x4
     - ``MBIST_STATUS``
     - 256 bits, see below
   * - 0xF and others
     - ``BYPASS``
     - 1 bit

``MBIST_STATUS`` captures, from bit 0 (shifted out first): ``BIST_BUSY``,
``BIST_DONE``, ``BIST_FAILED``, ``BIST_REFUSED``, four zeros, then for each
macro m = 0 to 22 ten bits: the failed flag followed by the first failing
address, bit 0 first, then zeros to bit 255.
