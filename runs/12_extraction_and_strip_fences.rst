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
     - see below
     - see below

Run 18 set the router's own sign-off aim, which adds a crosstalk model and a
15% factor on late data for designs with clock gates. It read -63.8 ns
before placement repair and -18.6 ns after it, while the sign-off times
tables on extracted wires with 5% derates and no crosstalk, so the run was
stopped and the aim left out.

Router figures from run 21 on are on the extraction at the slow corner's
capacitance; those of runs 16 to 20 on the rules' own capacitance.
