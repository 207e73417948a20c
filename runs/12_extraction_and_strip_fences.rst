Via resistance, strip fences and forecast estimates: runs 17 to 24
=====================================================================

Run 16 routed with a setup slack of -0.415 ns by the router's own
extraction, and the sign-off read -1.801 ns on the same layout. These runs
find where the two readings part, and move every stage of the flow onto the
sign-off's reading. Each run starts from the netlist of run 11 at the 58%
outline. Runs 17 to 23 were made at eight threads in build folders of their
own, each from a copy of the working tree; the sign-off subsets are
``signoff run signoff/elmali_fec.toml --only slack,electrical`` (with
``clocks`` where the table says so) on each run's final layout.

Causes
------

**Via resistance.** Run 17's routed database was extracted with the router's
rules and written as SPEF, and compared net by net with the sign-off's own
slow-corner SPEF. On the 9,889 nets over 50 fF the capacitance agreed (median
ratio 0.995), but the sign-off read a median 2.38 times more resistance
(10th to 90th percentile 1.76 to 3.24). The sign-off sets each via cut to the
technology LEF's resistance, 20 ohms for Via1 to Via4, while the platform's
RC script sets 2 ohms. With the cuts at 20 ohms the router's extraction came
within 0.5% of the sign-off's resistance on every one of those nets.

**Wire capacitance at the slow corner.** The sign-off's slow SPEF carries the
same values under a capacitance unit of 1.12 pF, and its fast SPEF under
0.88 pF: the slow corner reads 12% more wire capacitance than the rules.

**Strip fences.** The capture strips were fenced regions, and the detailed
placer evicts every other cell from a fence. A gate, tree buffer or repair
buffer that global placement or a repair had put in a strip then landed past
the next macro row. On run 17 the last gates in front of
``u_pay5.din_q[13]`` stood at y = 1,561 um, 480 um from the strip, behind a
618 fF net; the scan-enable leaf ``scan_en_tree_p0_0_1833`` stood 440 um from
its eight loads in PAY4's strip, and ``u_lanes.sum[18]`` 490 um from the rest
of its reset leaf. The worst slew (4.878 ns), the worst recovery path, and
the clock slew and port skew misses of run 17 all end at such cells.

**Plain estimates.** Placement and tree repair timed wires by the platform's
fitted wire values. On run 20's tree stage they read +0.346 ns in func,
forecasts from the extraction rules at the slow corner's capacitance read
-0.844 ns, and the routed ECO then found -1.559 ns. The repairs before
routing therefore left paths that the crowded routed ECO could not mend: its
rounds change few cells (router message: the wires are crowded) and it ended
run 22 at -1.582 ns.

Changes
-------

1. ``flow/set_rc.tcl`` takes the platform's RC script, then sets each via
   cut to the technology LEF's resistance. Every stage and every script that
   times the layout reads it.
2. ``flow/release_strips.tcl`` removes the strip fences before the first
   legalization. Global placement has put the strips' flops in front of their
   macros, and legalization then moves each cell only locally.
3. The ECO extracts every net exactly, with the slow corner's wire
   capacitance (``flow/scale_rules.py`` writes the scaled rules), keeps 12% of
   each slew and load limit in hand, and may run six rounds.
4. Placement and tree repair time wires as forecasts from the extraction
   rules at the slow corner's capacitance.
5. The macro clock script collects a branch's loads after taking out the
   repeaters that drove only the macro (run 20 stopped on a destroyed pin).
6. The rebuilt trees leave room at their top for the other loads of the net
   above them. The scan-enable port also drives the clock gates and the
   macro enables, and the floorplan check found a fanout of nine there on
   run 23's placement.
7. Each macro's clock gate takes its clock from higher up the tree, by about
   the delay of its chain at the slow corner, so that the strip registers
   behind the chain come back to the mean arrival and the macro stays ahead
   of them (``flow/macro_clocks.tcl``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - changes
     - after the tree repair, func / tap setup (ns), router
     - global-route overflow
     - after the ECO, func / tap setup, hold (ns), router
     - sign-off setup, func / tap (ns)
     - sign-off slew / load misses (func, slow)
   * - 16
     - as recorded before
     - +0.314 / +0.234
     - 33,343
     - -0.415 / -0.522, +0.061
     - -1.801 / -2.177
     - 189 / 34 (all modes)
   * - 17
     - macro clock repeaters taken out
     - +0.475 / +0.394
     - 37,597
     - -0.495 / -1.169, +0.147
     - -1.647 / -2.640
     - 150 / 29
   * - 18
     - the router's own sign-off aim (stopped)
     - stopped in placement
     -
     -
     -
     -
   * - 19
     - 1, ECO limit margin
     - +0.488 / +0.394
     - not read
     - -0.344 / -0.876, +0.093
     - -0.824 / -1.533, recovery -0.972
     - 25 / 4
   * - 20
     - 1, 2, ECO limit margin
     - +0.346 / +0.062
     - 29,789
     - -0.853 / -1.078, +0.198
     - -1.554 / -1.832
     - 5 / 5
   * - 21
     - as 20, ECO at slow capacitance
     - as 20
     - as 20
     - -1.599 / -2.013 (slow capacitance)
     - not run
     - not run
   * - 22
     - as 21, exact extraction, six rounds
     - as 20
     - as 20
     - -1.582 / -1.822 (slow capacitance)
     - not run
     - not run
   * - 23
     - 1 to 5
     - +0.550 / +0.537 (forecast)
     - 25,286
     - +0.336 / +0.336, +0.150 (slow capacitance)
     - pass / pass
     - 0 / 0
   * - 24
     - as 23 at the specified 62% outline
     - +0.333 / +0.288 (forecast)
     - 37,136
     - +0.311 / +0.311, +0.150 (slow capacitance)
     - pass / pass
     - 0 / 0
   * - 25
     - 1 to 6 at 62%, from a clean checkout of c109a17 (``make signoff``)
     - +0.358 / +0.358 (forecast)
     - 38,768
     - +0.303 / +0.303, +0.150 (slow capacitance)
     - pass / pass (whole sign-off, ``runs/13_release_runs.rst``)
     - 0 / 0
   * - 26
     - as 25 with change 7 and the ECO's removal of cells without a load
     - see the text
     - not read
     - +0.301 / +0.301, +0.005 (slow capacitance)
     - pass / pass, clocks pass
     - 0 / 0

Run 18 set the router's own sign-off aim, which adds a crosstalk model and a
15% factor on late data for designs with clock gates. It read -63.8 ns
before placement repair and -18.6 ns after it, while the sign-off times
tables on extracted wires with 5% derates and no crosstalk, so the run was
stopped and the aim left out.

Router figures from run 21 on are on the extraction at the slow corner's
capacitance; those of runs 16 to 20 on the rules' own capacitance.

With changes 1 to 5 the sign-off's slack and electrical checks pass on run
23, in every mode at both corners, and its clocks check fails one item:
port skew at core_clk in capture at the slow corner, 0.869 ns against
0.6 ns, with 472 of 29,902 port registers over, the worst
``u_lst0.din_q[47]`` at 3.283 ns against a mean of 2.414 ns. These are the
strip registers behind the chains that clock them after their macros
(review T16). Clock slew, which failed on run 17 at evicted registers, passes.

The outline
-----------

Runs 09 and 10 placed the netlist at the specified 62% three times, and
global routing overflowed each time, the best by 49,592 tracks, so the block
stayed at 58%. With the strips' fences released, run 24 placed the same
netlist at 62% (die 2,947.52 um x 2,269.10 um, 6.688 mm2). Global routing
still reports 37,136 tracks over the derated capacity (0.3 on every layer,
``flow/fastroute.tcl``), but detailed routing ended with no violation, and
the sign-off's slack and electrical checks pass. The outline is therefore
62% from run 24 on, and the feed points of the sign-off configuration are
those of the 62% grid.

The global-route overflow is not zero. Detailed routing has finished clean
on every run since run 07 despite it, and the ECO now extracts the routed
wires instead of reading global-route estimates, so the overflow no longer
misleads the repair; it stays listed as an open item of the plan.

The clock lead
--------------

Run 25, the first whole sign-off at 62%, left one item open: port skew at
core_clk in capture at the slow corner, 0.609 ns against 0.6 ns, 27 strip
registers over. Change 7 moves each clock gate's input up the core_clk tree,
through an even number of inverters, to the earliest net that is not before
the gate's arrival less its chain's delay: the 23 gates came 0.31 to 0.66 ns
earlier at the slow corner, against chains of 0.56 to 0.70 ns. The ECO then
ended with hold at +0.005 ns by its own reading, short of its 0.15 ns
margin, since more hold padding would have cost setup at some ends. The
sign-off's subset on run 26 passed slack (hold included), electrical and
clocks. Run 27 repeats run 26 from a clean checkout (``runs/13_release_runs.rst``).
