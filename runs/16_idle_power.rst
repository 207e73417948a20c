Idle power: runs 42 to 44
=========================

Release 1.1 spent 12.23% of the decode window's standard-cell power between
blocks (``make power`` on run 32: idle 7.630 mW of cells, decode 62.384 mW).
These runs find where that power goes, stop it at its cause and release the
result as 1.2. Run 42 is the first layout of the gated RTL (commit 9fed94c,
a scratch clone built at eight threads), run 43 the same with the BIST mode
copies at the macros (commits c6241e1 and 9c5a0b6, likewise), and run 44 the whole
release run of a clean checkout.

Where the idle power went
-------------------------

``make power-breakdown`` writes the idle window's power by instance
(``scripts/power/instance_power.tcl``), walks the three clock trees from
their ports (``scripts/power/clock_walk.tcl``) and sums the two by unit,
clock, tree position and depth (``scripts/power/idle_breakdown.py``). A
clock buffer is on the trunk when some gate lies below it, on a free branch
when only registers do. On run 32's final layout it gave this (mW):

.. list-table::
   :header-rows: 1

   * - share
     - cells
     - mW
   * - ``core_clk`` registers clocked every cycle
     - 1,195
     - 3.26
   * - ``core_clk`` free branches (leaf and balancing buffers)
     - 206
     - 2.58
   * - ``core_clk`` trunk above the gates
     - 14
     - 0.77
   * - ``reg_clk`` registers and tree
     - 301
     - 0.58
   * - ``tap_tck`` registers and tree
     - 382
     - 0.29
   * - gates and lockup latches
     - 33
     - 0.07
   * - logic, repair buffers, macros
     -
     - 0.07
   * - total
     -
     - 7.64

The free registers were, by unit: the intake 420 (328 skid entries, 82 pin
registers), the 23 collars' failure registers 276 (``fail``,
``fail_on_func``, ``fail_addr``), the core registers 229, the sequencer's
counter, results, launch and enable registers 171, the BIST controller 83,
the bridge's core side 37 and the core reset synchronizer 2. None of them changes between blocks, but each was on
the free clock, and the 153 leaf buffers at depth 12 that fed them were the
largest share of the tree. In the idle window no set waits, so ``in_ready``
is low and the pin registers load nothing.

Fix
---

The clock-gating plan (the specification's clock gating section) puts these
registers behind five new gates at the root, each enabled by a free flop
with ``scan_en`` as test enable: ``u_control_gate`` (counter, results,
launch), ``u_pin_gate`` (pin data, opened by a copy of ``in_ready``),
``u_skid_gate`` (skid entries, opened by ``pin_valid``), ``u_regs_gate``
(core registers' data and the bridge's read hold) and ``u_bist_gate`` (the
BIST controller and the collars' failure registers). The plan was reviewed
before the RTL was written (review rows G1 to G10). The flow's gate step
now moves the ten root gates by name and stops when one is missing.

The trunk above the gates stays. It carries the 23 macro gates, which the
macro clock step feeds from high in the tree so that each macro is clocked
ahead of its registers (hold), and the balancing delay of the roughly 115
registers that stay free, which exchange data with the gated units and must
be clocked with them. Its share (0.88 mW on run 43) is what that latency
plan needs. The ``reg_clk`` and ``tap_tck`` domains stay free, as the
register port and the TAP must answer at any time.

Run 42 met the idle target (4.61%) but the sign-off's tap mode missed setup
by 0.126 ns, from the BIST controller's mode flop, now on the BIST gate's
tree, across the die to ``A_BIST_MEN`` of PAY2::

   fail setup/tap/slow_1p08V_125C: -0.12637 ns (at least 0), u_bist_ctrl.mode_q$_DFFE_PP0P_/Q to u_pay2.u_macro/A_BIST_MEN; 6 of 64699 endpoints miss

The net fanned out to every macro through a buf_4 with 0.62 pF (1.9 ns),
and the routed ECO could not resize it (rounds 4 and 5 undone at -0.118 ns).
Func setup was +0.035 ns. Each wrapper now copies BIST mode into a flop of
its own on the BIST clock (commit c6241e1), so that the BIST port's enables
come from beside the macro; ``port_en`` and ``port_men`` are low whenever the
mode changes, so the macro pins see the same values. func and mbist hold the
copies by case analysis as they hold the controller's flop. Run 43 then met
every mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (release 1.1)
     - run 42 (gated)
     - run 43 (mode copies)
     - run 44 (release 1.2)
   * - idle cells, mW
     - 7.630
     - 2.718
     - 2.648
     - 2.648
   * - decode cells, mW
     - 62.384
     - 58.920
     - 59.941
     - 59.941
   * - idle share of decode
     - 12.23%
     - 4.61%
     - 4.42%
     - 4.42%
   * - idle sequential, mW
     - 3.707
     - 0.678
     - 0.678
     - 0.678
   * - idle clock network, mW
     - 3.859
     - 1.976
     - 1.906
     - 1.906
   * - BIST cells, mW
     - 28.587
     - 26.005
     - 27.011
     - 27.011
   * - setup, ns (sign-off)
     - +0.344
     - -0.126 (tap)
     - +0.347
     - +0.347
   * - hold, ns (sign-off)
     - +0.109
     - not read
     - +0.107
     - +0.107

Power is ``make power`` on each final layout, with the windows of the locked
bench's FIGURE lines (decode 83,489 to 390,785 ns, idle 391,681 to 407,681
ns), as for release 1.1. Setup and hold of runs 42 and 43 come from the
sign-off's slack, clocks and electrical checks alone (``--only``), which
passed on run 43 (99 of 99, 55 of 55, 46 of 46). The equivalence proof of
both layouts' netlists against the RTL passed (``make equivalence``). Decode
takes 38,412 cycles and BIST 21,593 in three groups, as before.

Run 43's idle power by share (mW): free ``core_clk`` registers 0.31 (115
registers and the ten root gates), free branches 0.50, trunk 0.88,
``reg_clk`` 0.57, ``tap_tck`` 0.30, logic 0.06.

Release run
-----------

Run 44 is ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` of a clean
checkout of commit 6df88ec with an empty home folder, followed by ``make
equivalence``, ``make handoff`` and ``make handoff-selftest`` on the same
checkout. Its final DEF is byte for byte that of run 43. The sign-off's
last lines::

   PASS  clocks       55 of 55 items passed, 3697 s
   PASS  mutants      2 of 2 items passed, 4122 s
   PASS  faults       5 of 5 items passed, 129 s
   SIGNOFF PASS elmali_fec: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The project's checks on the final netlist and database ended with
``own-checks: PASS`` (scan shift and capture on 16 chains of 1,886 to 1,887
flops, scan rules with 89 of 89 gates opened by ``scan_en``, the reset and
TAP benches with the TAP walk, BIST on the netlist with its planted faults,
power and IR workload with their self-tests, macro clocks), and the
equivalence proof of the routed netlist against the RTL gave EQUIVALENT.
``make handoff`` gave ``handoff: PASS`` (every one of the 4,242 port slacks
of the ten models within 100 ps of flat timing, worst 54 ps on ``tap_trst_n``
setup), and ``make handoff-selftest`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 32)
     - release 1.2 (run 44)
   * - setup, ns (func, mbist, tap, slow corner)
     - +0.344
     - +0.347
   * - hold, ns (fast corner)
     - +0.109
     - +0.107
   * - port skew, ns (at most 0.6)
     - 0.375
     - 0.387
   * - clock slew, ps at the typical corner (at most 150)
     - 77
     - 76
   * - sign-off ``power_mw`` on its decode workload
     - 106.193
     - 101.885
   * - static IR drop at the decode load (at most 1.6%)
     - VDD 0.593%, VSS 0.608%
     - VDD 0.487%, VSS 0.502%
   * - idle cells, share of decode cells
     - 12.23%
     - 4.42%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.47%, 99.08%
     - 99.56%, 99.10%
   * - synthesized cells, registers
     - 134,936, 30,470
     - 134,784, 30,497
   * - global-route overflow, tracks
     - 13,468
     - 12,686

Hold is 2 ps and port skew 12 ps worse than release 1.1's, both well within
their bounds; setup and clock slew are as good or better.

Not done
--------

Review row G8 (TUP0 and TUP1 clocked while TABLES_VALID is clear) was not
changed, since the tables are valid in the idle window. The trunk's balancing
delay was read, not rebuilt. The trunk's share could be cut further only by feeding the macro gates
from lower in the tree, which the macro clocks' hold plan forbids.
