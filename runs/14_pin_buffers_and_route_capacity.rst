Pin buffers, the model comparison and the global router's capacity: runs 28 to 31
================================================================================

Runs 28 to 30 started from run 27's synthesized netlist in scratch clones of
the repository, each with its own build folder: the flow to global routing at
four threads (run 29 at eight), and run 28 on to the GDS. Run 31 is the whole
``make THREADS=8 signoff SIGNOFF_ARGS=--record`` of a clean checkout.

The hand-off comparison on run 27
---------------------------------

``make handoff`` on run 27 ended FAIL on one check: the timing models' port
slacks missed flat timing by more than 100 ps at 252 of 4,242 port slacks.
Two causes were read from the paths.

1. The ``reg_*`` outputs read 0.222 ns worse in the model at the slow corner,
   in setup and in hold alike, and ``scan_out[7]`` and ``scan_out[15]``
   0.10 to 0.12 ns worse at the fast corner. ``report_checks`` on the flat
   block shows a reconvergence credit of 0.220 ns on ``reg_rdata[3]``: the
   port delay's reference pin, a leaf of reg_clk's tree, shares the delay
   line and the upper tree with the launching register, and the 5% derates
   on that common part are credited back. A model holds the reference as a
   number at its clock pin and can earn no such credit, so the model is
   pessimistic by exactly that credit.

   Fix: the flat run now gives each port's credit (``check_crpr`` of the
   worst path), and the comparison takes the flat slack without it
   (``scripts/handoff/ports.tcl``, ``compare_ports.py``); the report shows
   the credit in a column of its own. Rerun on run 27's views: the ``reg_*``
   outputs within 2 ps at func slow, ``scan_out`` within 5 ps at shift fast.
   The tolerance stays 100 ps.

2. ``scan_en`` read 0.38 ns worse in setup and 0.17 to 0.24 ns better in hold
   in the model. Its model pin carries 0.541 pF: the port drove the wire to
   the scan-enable tree's root and to its side buffer, about a millimetre
   away, with no buffer at the pin, since port buffering skips an input held
   by case analysis. The flat run computes the driving cell's delay into
   that RC wire with resistive shielding (0.309 ns); the black-box top sees
   the same capacitance as one lump (0.637 ns). The other port buffers stood
   among their logic, up to 880 um from their pins (``reg_addr``,
   ``reg_rdata``), with port nets of up to 0.33 pF.

   Fix: after placement, each signal pin but the clocks' gets a buffer beside
   it (``flow/port_buffers.tcl``, called from ``flow/place_repair.tcl``); an
   existing port buffer is moved there, and scan_en gets a new one. Review
   row T20.

Run 28 then found one more difference: ``core_rst_n`` in shift and capture
at the fast corner read 0.108 ns worse in the model. Under its bound with
``-ignore_clock_latency`` the reset reaches every register, and the flat run
had read only the 50 worst ends as timed; the end that is worst with the
capture latency counted in lay outside them. Every end is now read for such
a bound (a port with over 200,000 ends is an error, not a figure). With it,
6.595 ns flat against 6.572 ns in the model.

Run 28's comparison, ``make handoff`` with ``make -j4``::

   mode     corner slacks  mean ps  worst ps  worst port             latency credited max credit misses
   func     slow      503      2.9     -68.2  tap_trst_n setup             3      204      0.189      0
   func     fast      503      2.2     -31.7  tap_trst_n setup             3      204      0.083      0
   shift    slow      306      3.2     -68.2  tap_trst_n setup             3       20      0.111      0
   shift    fast      306      2.4     -31.7  tap_trst_n setup             3       20      0.039      0
   capture  slow      306      3.3     -68.2  tap_trst_n setup             3       20      0.111      0
   capture  fast      306      2.4     -31.7  tap_trst_n setup             3       20      0.039      0
   mbist    slow      503      2.9     -68.2  tap_trst_n setup             3      204      0.189      0
   mbist    fast      503      2.2     -31.7  tap_trst_n setup             3      204      0.083      0
   tap      slow      503      2.9     -68.2  tap_trst_n setup             3      204      0.189      0
   tap      fast      503      2.2     -31.7  tap_trst_n setup             3      204      0.083      0
   compare_ports: build/elmali_fec/handoff/checks/ports.rpt PASS: 10 models, 0 misses
   handoff: PASS, views in build/elmali_fec/handoff

The largest input pin load of the models is 0.058 pF (``tap_trst_n``), the
median 0.005 pF, against 0.541 pF on run 27. ``make handoff-selftest``
passed on run 28's views, its faulty Liberty copy included (1.054 ns late on
``out_data[0]``).

The write-up of the hand-off notes also checked the two traps that the
sign-off's notes give for timing views: each model is written in a session
with one corner loaded (``scripts/handoff/model.tcl`` through
``load.tcl``), and from the mode's constraints without ``set_driving_cell``.

Global routing's capacity
-------------------------

Run 27's global route overflowed by 38,537 tracks at a 30% reserve on every
layer (``flow/fastroute.tcl``), yet detailed routing ended with no
violation. The overflow's map (congestion report binned by 100 um) put it in
three places: along the south channel in front of LST0 and LST1
(horizontal), along the north channel in front of PAY3 and PAY4
(horizontal), and in the gaps between the north rows' macros beside PAY3,
PAY4 and PAY6, PAY7 (vertical), with a little at the west and east ends of
N2. These are the passages through which the channels' wires reach the
centre band; the gaps hold no cells.

The routed wires of run 27 were read back from its DEF and counted in the
global router's 7.2 um gcells. In the gcells where global routing had
overflowed, detailed routing had filled:

============  ===========  ========  ===========  =======
layer         gcells       median    busiest 10%  maximum
============  ===========  ========  ===========  =======
Metal2        3,306        55%       96%          100%
Metal3        4,935        78%       91%          104%
Metal4        3,306        91%       108%         120%
Metal5        4,935        70%       89%          105%
============  ===========  ========  ===========  =======

(Figures above 100% count a net's overlapping shapes twice.) Detailed routing
therefore uses well over 70% of the tracks on Metal3 to Metal5, which hold no
cell pins; Metal2, where the pins are reached, is the layer that needs the
reserve. Global routing alone, on run 27's placement, gave 47,166 tracks over
at 30% everywhere and 15,893 with 15% on Metal3 to Metal5.

Change: placement keeps the 30% reserve, so that routability-driven
placement still spreads cells wherever routing would be tight; global
routing (``flow/global_route.tcl``, before the global route) keeps 30% on
Metal2 and takes 15% on Metal3 to Metal5. The derated capacity is thus 70%
of the tracks on Metal2 and 85% on Metal3 to Metal5. Review row T21.

Most of the reduction below is this change of the capacity model, not of the
wires: the same placement reads about three times the overflow at the old
reserve.

Three attempts at the remaining overflow
----------------------------------------

========  ==========================================  =========  ================  ===========  =====================
run       change                                      overflow   short of tracks   setup after  detailed routing
                                                      (tracks)   (gcell edges)     the tree
========  ==========================================  =========  ================  ===========  =====================
27        none (30% reserve on every layer)           38,537     7                 +0.319       0 violations
28        capacity above, buffers at the pins         9,724      0                 +0.423       0 violations
29        28, north gaps 180 um, channels 150 um      9,015      128               +0.246       not run
30        28, north gaps 160 um                       8,081      0                 +0.158       not run
========  ==========================================  =========  ================  ===========  =====================

Run 28 left 6,852 tracks vertical in the two gaps of the north rows (the gap
between the first and second columns carries the north channel's wires past
N2 and N3 into the centre band, where the payload engine sits) and 2,872
horizontal along the south channel at LST0 and LST1, every gcell edge with
free tracks. Run 29 widened the north rows' gaps and both channels: the gaps
overflowed less, but the north channel's mouths more, and 128 edges had more
wires than free tracks. Run 30 widened only the gaps, to 160 um: 8,081 tracks,
still most of them in the first gap (750 to 1,020 tracks in each 100 um of
its height, against 850 to 1,160 on run 28). A wider
gap draws more of the channel's wires into it, so widening it converges
slowly, and each um comes out of the north rows' ends and the centre band.
The architecture's 120 um gaps are kept, and run 28's configuration is taken.

The overflow is now a figure of the routed checks
(``scripts/layout/overflow.py`` reads the router's congestion report;
``make routed-checks`` fails it unless ``signoff/pending`` lists
``routed_global_route_overflow``). ``make routed-checks-selftest`` on run 28
failed it on a report with one overflowing gcell and on a missing report, as
it must, and passed every other case.

What the overflow leaves open: in the gaps and channels global routing's
wires are an estimate that detailed routing must rearrange. The ECO stage
repairs on wires extracted from the routed database, not on global routes,
so the estimate does not reach the repair.

The fanout of the macro clock gates
-----------------------------------

The sign-off's electrical check on run 28 (``signoff run --only
slack,clocks,electrical``) failed 15 items, one pin in every mode and corner:
``clkbuf_leaf_0_core_clk/Y`` drove 13 pins against Liberty's limit of 8.
Eleven of the 23 macro clock gates had been moved up the tree to that net
(``flow/macro_clocks.tcl``, review T19), which took the earliest net of the
right polarity without looking at its load. A gate now takes the earliest
such net that drives fewer than ``CTS_CLUSTER_SIZE`` (8) pins. The slack
check passed, 99 of 99 items, and the clocks check 55 of 55 (port skew in
capture at the slow corner 0.437 ns).

The same subset on the layout with that limit (run 28's clone, rebuilt from
the clock tree; its placement and results are those of run 31) passed
electrical (46 of 46) and slack (99 of 99), and failed one clocks item::

   FAIL  clocks       54 of 55 items passed, 2282 s
           fail port_skew/capture/slow_1p08V_125C/core_clk: 0.71203 ns (at most 0.6),
           u_pay7.bm_q[63]$_DFF_PP0_/CLK at 3.043, mean 2.331; 568 of 29902 port registers over

Six gates had found their net full and fallen to the next net down, so they
came about 0.2 ns earlier instead of 0.4 to 0.5 ns (PAY7 0.216 ns against
0.415 ns), and their strip registers came late. A full net now gives way to
its nearest sibling with room, which the same kind of repeater drives from
the same net and so has the same polarity and nearly the same arrival; where
every sibling is full, the net's repeater is copied beside it, driven from
the same net, and the gate takes the copy's net. Taking siblings alone still
left PAY7 at 0.155 ns; with the copy all 23 gates advance by 0.33 to
0.67 ns (PAY7 0.360 ns), with one repeater copied. Run 32 is the whole
sign-off of that flow.

Run 31, commit 84eb127 (the fanout limit alone)
-----------------------------------------------

A clean checkout of 84eb127 built the layout in 22 minutes; its placement
and its results through the ECO were those of run 28's clone rebuilt from
the clock tree, whose port skew had failed (above). Its whole sign-off passed
every check that finished (design to lvs, parasitics, electrical, corners
and slack), and was then stopped by the machine's memory limit, with two
other runs beside it; its project checks had passed the scan, capture, scan
rule, reset, TAP and BIST simulations of the new netlist before the run was
ended. Global routing: 14,483 tracks over the derated capacity.

Run 32, commit c22b34b (release 1.1)
------------------------------------

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` in a clean clone, with an
empty build folder: the flow took 22 minutes, the sign-off (four jobs) 75,
the project's checks 14, beside other runs on the machine. The clone sat
outside the project's folder, so the lock comparison had nothing to compare
(N/A); CI makes it on every landing.

The layout: 270 pin buffers (one new, for scan_en); all 23 macro clock gates
advanced, one repeater copied; global routing 13,468 tracks over the derated
capacity in 4,990 gcells, every edge with free tracks; no router violation;
after the ECO +0.306 ns setup and +0.148 ns hold by the router's own
extraction, and no slew or load miss.

::

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  crossings    23 of 23 items passed
   PASS  coverage     7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   46 of 46 items passed
   PASS  corners      21 of 21 items passed
   PASS  slack        99 of 99 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       55 of 55 items passed
   PASS  sdc          49 of 49 items passed
   PASS  constrained  40 of 40 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       5 of 5 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS elmali_fec: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Its figures, against run 27 (release 1.0):

=============================  ============  ============
figure                         run 27        run 32
=============================  ============  ============
setup slack (sign-off)         +0.072 ns     +0.344 ns
hold slack (sign-off, fast)    +0.037 ns     +0.109 ns
port skew, capture slow        0.504 ns      0.375 ns
clock slew, typical corner     138 ps        77 ps
IR drop VDD / VSS              0.613/0.620%  0.593/0.608%
power, decode workload         106.2 mW      106.2 mW
cell area                      3.290 mm2     3.279 mm2
signal wire                    13.98 m       13.73 m
global-route overflow          38,537        13,468 (new capacity)
largest input pin load         0.541 pF      0.054 pF
models within 100 ps of flat   3,990/4,242   4,242/4,242
=============================  ============  ============

``make own-checks`` ended ``own-checks: PASS``: scan shift through all 16
chains, scan capture against the RTL, the scan rules, the reset and TAP
simulations, BIST good and with faults planted in cells and at pins, power
(idle 12.23% of decode; decode 82.416 mW against BIST 49.835 mW), the IR
workload and the macro clocks, each with its self-test. On the same clone
``make THREADS=6 equivalence`` ended EQUIVALENT, ``make -j2 handoff`` ended
``handoff: PASS`` (10 models, 0 misses; mean difference 2.2 to 3.6 ps, worst
-65.6 ps on ``tap_trst_n`` setup, the largest credit taken out 0.189 ns) and
``make handoff-selftest`` PASS.
