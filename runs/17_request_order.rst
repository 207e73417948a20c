Request order at a block start and across a core reset: runs 45 and 46
======================================================================

Two defects of release 1.2's RTL broke rules of the interface specification
with input that the interface allows. Both were mended in one RTL change
after freeze (commit cf4955d), each with a bench run that fails on release
1.2's RTL and passes on the mended one (commit 9c953c4,
``tb/elmali_fec_order_tb.sv``). Run 45 is the first layout of the mended RTL
(a scratch build of cf4955d at eight threads), run 46 the whole release run
of a clean checkout.

A COMMIT lost at a block start
------------------------------

The intake copies the waiting set into the block context at the edge that
takes the first beat from the skid buffer (``block_start``), but it raised
``set_taken`` one cycle later, and ``core_regs`` cleared ``SET_WAITING`` on
``set_taken``. A ``COMMIT`` whose core strobe fell at the copy edge loaded
the new set and set ``SET_WAITING`` there, and the late ``set_taken`` then
cleared it. The block ran with the old set, the ``COMMIT`` was acknowledged,
and the new set was lost with ``in_ready`` low, so the next block was never
taken.

The intake now also gives ``set_take``, the copy edge itself (``block_start``
qualified by the intake's clock enable), and ``SET_WAITING`` clears on it. A
``COMMIT`` at that edge keeps priority, so the block takes the set that
waited and the committed one waits. The other users of ``set_taken`` were
read. The phase sequencer, ``block_busy``, ``first_seen``, the list
preparation and the column counter read the context registers, which are
loaded by then, and the BIST arbitration covers the copy cycle with
``block_pending`` (``first_seen``). None of them loses a request.

``+test=commit_at_start`` sweeps the first beat from 0 to 29 core cycles
after ``reg_req`` of set B's ``COMMIT`` rises, with set A (K = 40) waiting
and B (K = 100) committed, and checks each block's order by ``STATUS``, its
output and the next block. Release 1.2's RTL::

    BENCH FAIL offset 8: set B lost: its COMMIT was acknowledged and STATUS showed no set waiting once the block started, ...
    BENCH FAIL offset 8: in_ready stayed low and the next block was not taken in 500 cycles

The mended RTL takes A and leaves B waiting at offsets 0 to 8, and takes B
at 9 to 29. One clock phase and ELIM_COLS 40 were run.

A BIST start taken again after a core reset
-------------------------------------------

The TAP holds ``bist_request`` until it sees the core's acknowledge on TCK
edges, so with TCK stopped in Run-Test/Idle the level stays high. The core
reset cleared the request synchronizer and ``tap_request_seen``, and the
core took a rising synchronized level as a start, so the held level started
BIST again after every core reset. The table writes made during that run
were ignored, ``CONTROL`` still set ``TABLES_VALID``, and every later block
failed.

The core now takes a TAP start only once it has seen the synchronized
request low since its reset: a two-bit age count waits for the synchronizer
to hold a real sample, and an armed flag is set on the first low sample. The
acknowledge is unchanged, so a held request is acknowledged after the reset
and dropped by the TAP when TCK runs again, and the next update with 1
starts BIST. The interface specification states the rule in its BIST
section.

``+test=tap_start_reset`` holds the request with TCK stopped after a
finished start and after a refused one, resets the core, checks ``STATUS``
and decodes a block after the start-up sequence; a second core reset, a TCK
restart, a new update and an update made during a core reset follow.
Release 1.2's RTL::

    BENCH FAIL STATUS 40 core cycles after the core reset, case a: 0x003 reads 00000008, expected 00000000 under mask 00000fff

Not exercised: an update made so shortly before a core reset that the core
has not taken it, which the interface also lists as ignored.

Port skew of the first layout
-----------------------------

Run 45 routed with no router violation and 11,658 tracks of global-route
overflow (12,686 on run 44). The sign-off's ``--only
crossings,slack,clocks,electrical`` on it passed crossings, slack (setup
+0.404 ns, hold +0.134 ns) and electrical, but not clocks::

    fail port_skew/capture/slow_1p08V_125C/core_clk: 0.68254 ns (at most 0.6),
      u_tup0.rdata_q[2]$_DFF_PP0_/CLK at 3.149, mean 2.466; 334 of 29932 port registers over

The 334 registers were every capture register of PAY6 and TUP0. The macro
clock step clocks each macro's gate from higher up the tree, by the length
of the delay chain behind it, and takes the gate's own ancestor net at the
level it needs, or the nearest sibling with room when that is full. On run
45 the west macros' ancestor was full, and the nearest sibling with room
was driven from the north-east: ``clknet_3_1_0_core_clk`` then carried the
gates of PAY0, PAY3, PAY6, RIP, DEG2, LST3 and PAY7 and one tree buffer
across the die (0.99 pF). At the slow corner the far gates saw 0.96 to
0.98 ns of slew at their clock pins, against 0.18 ns at the gates of PAY1,
PAY2, PAY4 and PAY5 on a near net, and their registers came 0.75 to 0.82 ns
after the mean.

The step now takes the nearest net of that level with room, unless a full
one lies more than 250 um nearer, whose repeater it then copies beside the
original for the gate (commit 77fd72f). Run 46 restarted the scratch build
from the clock tree stage of the same placement. The six west gates (PAY0,
PAY3, PAY6, RIP, TUP0, TUP1) now share a copy of the west net's repeater,
and DEG2 and LST3 a copy of the south-east one. The sign-off's ``--only
slack,clocks,electrical`` on run 46 passed all three:

.. list-table::
   :header-rows: 1

   * - figure
     - run 45
     - run 46
   * - port skew, capture, slow corner
     - 0.683 ns (TUP0)
     - 0.438 ns (LST2)
   * - clock slew, typical corner
     - 74 ps
     - 80 ps
   * - setup, worst mode
     - +0.404 ns
     - +0.253 ns
   * - hold, fast corner
     - +0.134 ns
     - +0.127 ns
   * - global-route overflow
     - 11,658 tracks
     - 10,994 tracks
   * - router violations
     - 0
     - 0

Release 1.3
-----------

Run 47 is a clean checkout of 77fd72f, run with an empty ``HOME`` as ``make
THREADS=8 signoff SIGNOFF_ARGS=--record``, then ``make equivalence``, ``make
handoff`` and ``make handoff-selftest``, in 105 minutes. Its final DEF is
byte-identical to run 46's, whose picture is ``doc/layout.png``.

- ``SIGNOFF PASS elmali_fec: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, record`` (the checkout has no lock folder beside it).
- ``own-checks: PASS``: scan shift through the 16 chains (1,886 to 1,887
  flops), scan capture and rules, reset, the TAP and the TAP walk, BIST good
  and with planted faults, power, the IR workload and the macro clocks.
- ``make equivalence``: EQUIVALENT.
- ``make handoff``: PASS, 4,242 model port slacks within 100 ps of flat
  timing (worst 55 ps, ``tap_trst_n`` setup); ``make handoff-selftest``: PASS.
- Mutants: 27 of 30 and 18 of 20, with the survivors of release 1.2 (9, 19,
  20, 95, 105). Coverage 99.56% of lines and 99.10% of branches, the new
  bench included.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 44)
     - release 1.3 (run 47)
   * - setup, worst mode, slow corner
     - +0.347 ns
     - +0.253 ns
   * - hold, fast corner
     - +0.107 ns
     - +0.127 ns
   * - port skew, capture, slow corner
     - 0.387 ns
     - 0.438 ns
   * - clock slew, typical corner
     - 76 ps
     - 80 ps
   * - IR drop, VDD and VSS
     - 0.487%, 0.502%
     - 0.468%, 0.452%
   * - idle cell power (``make power``)
     - 4.42% of 59.941 mW
     - 4.65% of 59.414 mW
   * - sign-off ``power_mw``
     - 101.885 mW
     - 101.420 mW
   * - synthesized cells, registers
     - 134,784, 30,497
     - 134,557, 30,500
   * - die
     - 2,947.52 um x 2,269.10 um
     - 2,946.08 um x 2,269.10 um
   * - global-route overflow
     - 12,686 tracks
     - 10,994 tracks

The die is 1.44 um narrower, since the outline follows the synthesized cell
area. The TopMetal1 straps moved 0.36 to 1.08 um west, and the feed points of
the sign-off configuration and the integration notes, taken from run 24's
grid report, still lie on them. Setup lost 0.094 ns, hold gained 0.020 ns and
port skew grew by 0.051 ns, all within their bounds.
