Wider row gaps, ECO on extracted wires, RTL freeze
==================================================

Run route-58c: RTL of commit f187821 (the frozen RTL), flow of commit
4453115, layout built with ``make final`` at eight threads. Sign-off was run
in part on it: ``signoff run --only crossings,slack,electrical,clocks -j 4``
(output folder ``build/signoff-q1``). No whole sign-off run was made on this
layout; the last whole run is run 06.

Cause
-----

Sign-off of run 06 found 1,579 slew misses and -6.31 ns of setup on long
write-data nets that the ECO stage had seen as clean. Two causes were found.

- The ECO stage extracted the routed wires, but the extraction reaches the
  timer only when asked for timing, so the stage's repairs and its before and
  after reports ran on placement estimates. On the routed database of the
  RTL of f187821 with the old floorplan, the same timer read 1 slew or load
  miss and -0.54 ns on placement estimates, 1,780 and -9.59 ns on estimates
  from the global routes, and 1,366 and -7.48 ns on the extracted wires.
- The long nets ran round the macro groups. A net from a payload-engine gate
  at (1,291, 1,578) um to one at (1,378, 2,028) um, 0.54 mm apart, had 8.1 mm
  of wire that reached the east and north edges of the die (1.41 pF). Metal2
  and Metal4 cross a macro row only beside its macros, and with 40 um gaps
  inside the rows the passages near the middle of the rows were full.

Fix
---

- Gaps of 120 um between the macros of a row, kept free of cells. Trial
  routes of the same netlist, timed on extracted wires before any ECO:

  .. list-table::
     :header-rows: 1

     * - row gaps
       - slew and load misses
       - WNS func slow (ns)
       - TNS (ns)
       - wire (m)
       - nets over 2 mm
     * - 40 um, blocked (run 06 floorplan)
       - 1,524
       - -7.482
       - -932.0
       - 16.06
       - 1,034
     * - 120 um, middle 40 um blocked
       - 357
       - -0.999
       - -11.1
       - 14.65
       - 511
     * - 120 um, blocked
       - 67
       - -0.767
       - -14.5
       - 14.24
       - 353

  The last was taken. Placement density rose from 0.771 to 0.807 of the
  free area; detailed routing ended with 0 violations.
- The ECO stage extracts for timing, repairs limits, setup and hold on
  estimates from the global routes, and repairs hold once more in scenes of
  the capture constraints.

Results
-------

Sign-off subset on the layout of this run:

.. code-block:: text

   FAIL  crossings    23 of 24 items passed
           fail pending/unlisted/*: nothing fails under the pending row ...: remove the row
   OPEN  slack        89 of 99 items passed
           fail setup/func/slow_1p08V_125C: -5.6962 ns (at least 0), u_reg_file.hold_addr[9]$_DFFE_PP_/Q
                to u_core_regs.set_j[6]$_DFFE_PP0P_/D; 437 of 63098 endpoints miss
           fail output_setup/func/slow_1p08V_125C: -1.3254 ns, ... out_data[53]; 5 of 118 endpoints miss
           fail setup/capture/slow_1p08V_125C: -0.20756 ns, scan_en to u_pay4.u_clock_gate.u_cell/SCE
   OPEN  electrical   16 of 46 items passed
           fail slew/func/slow_1p08V_125C: 105 pins over; worst u_pay4.u_clock_gate.u_cell/SCE 6.752 ns
           fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_pay1.din_q[12]$_DFF_PP0_/Q 560.1 fF
   FAIL  clocks       55 of 56 items passed
           fail pending/port_skew/*: nothing fails under the pending row ...: remove the row
   figures: period_ns=8 setup_slack_ns=-5.6962 hold_slack_ns=0.023427

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - this run
   * - unlisted crossings
     - 2 (T10, T11)
     - 0
   * - slew / load misses, func slow
     - 1,579 / 475
     - 105 / 24
   * - setup, func slow
     - -6.312 ns, 1,970 endpoints
     - -5.696 ns, 437 endpoints
   * - hold, every mode and corner
     - -1.441 ns (shift, capture)
     - +0.023 ns, met
   * - recovery, func slow
     - -0.259 ns
     - met
   * - port skew
     - 0.520 ns in func, 1.637 ns in shift and capture
     - within the limits

The crossings and clocks checks fail only because their pending rows no
longer match a miss; the rows are removed.

The setup miss is new and comes from the fix for hold: the capture-mode
hold repair put 1,773 buffers on the register port's paths into core_clk
flops, which the functional constraints bound to 8 ns as crossings, and the
worst of them now takes 13.7 ns. The repair must respect that bound (or the
reg_clk tree must be given the core_clk tree's latency, which removes the
hold miss at its cause). The slew misses that remain are on the scan-enable
tree's branches into the payload macros' clock gates (6.75 ns at the SCE
pin), and the capacitance misses on write-data flops of PAY1.

The project's own checks on this layout (``make own-checks``): scan shift
through 16 chains of 1,884 to 1,885 flops, the four-state reset check, BIST
on good memories and with the planted TUP1 fault, and the macro clock check
pass; idle cell power is 12.98% of the decode load (8.48 mW), against 15%.
The IR script fails: VDD 2.64% and VSS 11.89% at 1.25 times the decode load,
the worst VSS pin at (114.6, 200.7) um in the south-west corner, where the
wider rows of four leave a west margin of about 110 um. This is listed and
not yet understood; the sign-off's drop check was not run on this layout.

Not run on this layout: the whole sign-off (drc, lvs, ir, gatesim, equiv,
rtl and the rest), and the equivalence proof of the routed netlist.
