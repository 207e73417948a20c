Strip selects and the north rows: runs 33 to 41
===============================================

These runs are a fourth attempt at the global route's overflow of run 32
(13,468 tracks over the derated capacity). Runs 33 to 38 started from a
fresh synthesis of run 32's RTL in scratch clones, each with its own build
folder, at four threads (run 35 repeated at eight threads gave the same
figures to the track), and were judged at global routing. Runs 34 and 35
were taken on to the GDS and through some of the sign-off's checks. Runs 39
to 41 are whole ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` runs of
clean checkouts: commit 0f26059 (the selects and PAY7 moved), commit 772e5f0
(the selects alone), and commit 873447e with the selects applied.

Where the overflow comes from
-----------------------------

The nets in the overflowing gcells of run 32 were read from the router's
congestion report, traced through buffers to their first and last logic
cells, and counted by the units at both ends. Three kinds make up most of
them.

1. Buses that cross the north rows. The payload engine and the output unit
   sit in the centre band, and six of the eight payload macros face the
   north channel, so their read data, write data, addresses and masks
   (about 1,160 nets, with their buffers) must cross N2 and N3. The gaps
   between PAY3 and PAY4 (through both rows) and between PAY4 and PAY5 (N2)
   carried most of them, 8,320 tracks over together with the west end.
2. The request selects of each macro (``bist_select ? func : port`` in front
   of the write, address and mask flops) were placed near their sources, not
   in the strip with their flops. The selects of LST3 stood at x = 340 to
   550 um, its flops at x = 1,100 to 1,350 um, so that some 120 nets ran
   800 um along the south channel; the list and payload macros share write
   buses from the intake and the peeling engine, and each macro drew its own
   copy of them. The payload macros' selects stood in the centre band.
3. The peeling engine's own nets along the south channel, about 430 of
   them, which no change here touched.

Changes tried
-------------

* Strip selects (``flow/capture_flops.tcl``): each capture strip also takes
  the gates in front of its write flops whose every load is already in the
  strip, two levels deep (``CAPTURE_SELECT_DEPTH``), and the flops that
  drive the macro's BIST port pins. The strips hold 8,247 cells in place of
  4,109.
* PAY7 under PAY5 (``flow/macros.tcl``): N3 holds PAY6 under PAY3 and PAY7
  under PAY5, so that the gap between PAY3 and PAY4 crosses N2 alone and
  opens into free rows below it.
* North gaps of 150 and 170 um, with the south rows at 120 um.
* South and north channels of 135 um.

========  ==========================================  =========  ================  ===========  ============
run       change                                      overflow   short of tracks   setup after  hold buffers
                                                      (tracks)   (gcell edges)     the tree     at the tree
========  ==========================================  =========  ================  ===========  ============
32        none (release 1.1)                          13,468     0                 +0.212       1,523
33        PAY7 under PAY5                             13,525     0                 +0.195       1,477
34        strip selects                               10,911     4                 +0.112       2,442
35        both                                        10,108     0                 +0.408       1,263
36        35, north gaps 150 um                       11,905     40                +0.366       1,125
37        35, north gaps 170 um                       8,769      0                 +0.634       1,378
38        36, channels 135 um                         13,617     30                +0.065       1,375
========  ==========================================  =========  ================  ===========  ============

Setup is the router's worst over the five modes at the slow corner after the
clock tree's repair; run 32 is the release run, at eight threads.

The strip selects take 2,500 to 3,400 tracks off: the shared buses now run
once along each channel, and the west end of the north rows and the south
channel at LST3 no longer overflow. Moving PAY7 alone changed nothing, but
with the selects in the strips it took the part of the first gap that ran
through N3 off the map. What remains on run 35 lies in N2: about 3,000 tracks
in each of its two gaps and at their mouths in the north channel, and 1,500 to
2,000 along the south channel at LST0 and LST1 (the peeling engine's nets).
Wider gaps gave 11,905 tracks at 150 um and 8,769 at 170 um, and taller
channels 13,617, with 30 to 40 edges short of free tracks: the south channel,
which none of them changed, moved by 2,000 tracks between these runs, so a
change of that size is the placement's own spread, not a result. The north
gaps stay at 120 um.

Runs 34 and 35 to the GDS
-------------------------

Both routed with no router violation. The table gives the router's reading
before and after the ECO stage (extracted wires; after it with the
capacitance forecast at 1.12 times the rules), the routed checks (``make
routed-checks``), and the sign-off's slack check (``signoff run --only
slack,electrical,clocks``; run 35's was stopped after slack and electrical
had passed, once run 34's slack was known):

==========================  ============  ============  ============
figure                      run 32        run 34        run 35
==========================  ============  ============  ============
slew and load misses        67            132           115
before the ECO
setup / hold before the     -1.011 /      -1.372 /      -1.568 /
ECO (router)                -0.044        -0.205        -0.256
setup / hold after the      +0.306 /      +0.345 /      -0.096 /
ECO (router)                +0.148        +0.150        +0.095
routed checks, setup func   +0.384 /      +0.361 /      +0.267 /
slow / hold func fast       +0.135        +0.128        +0.107
sign-off setup, func slow   +0.344        +0.318        +0.024
sign-off hold, func fast    +0.109        +0.101        +0.113
wire (router)               13.61 m       14.15 m       14.10 m
==========================  ============  ============  ============

Run 35's worst path at the sign-off runs from ``u_lst0.rdata_q[54]``, which
drives 399 fF with a slew of 1.04 ns, into the payload engine's
``entry_word[10]``, and the ECO did not win it back; on run 32 the worst
path was the ``out_ready`` port at +0.344 ns. Why moving PAY7 made that path
slower was not found. The move was taken back (commit 772e5f0).

Run 34 passed the sign-off's slack (99 of 99) and electrical (46 of 46)
checks, and failed its clocks check::

   FAIL  clocks       47 of 55 items passed, 2006 s
           fail slew/func/typ_1p20V_25C: 224.68 ps (at most 150), u_fec_core.u_output_unit.u_lanes.sum[15]$_DFFE_PP0P_/CLK; 1 of 30476 pins over
           fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2803 ns (at most 1.2), u_deg1.bm_q[12]$_DFF_PP0_/CLK at 3.955, mean 2.674; 354 of 29902 port registers over
           fail port_skew/capture/slow_1p08V_125C/core_clk: 1.2803 ns (at most 0.6), u_deg1.bm_q[12]$_DFF_PP0_/CLK at 3.955, mean 2.674; 708 of 29902 port registers over
           fail port_skew/capture/typ_1p20V_25C/core_clk: 0.73071 ns (at most 0.6), u_deg1.bm_q[12]$_DFF_PP0_/CLK at 2.453, mean 1.723; 708 of 29902 port registers over

(the same clock slew item in the other four modes). The degree macros'
gated branches came late. The flow's clock-tree report gives DEG1's macro
clocked at 1.149 ns at the fast corner (0.795 ns on run 32), its registers
from 1.533 ns (1.19 ns), and the clock gates of DEG0 to DEG2 moved up the
tree by 0.26 ns, where run 32's had moved by 0.37 to 0.67 ns. Why the tree
below these gates grew was not found in this round. The selects were taken
out of the strips again (commit 67c4f95), and the flow is that of release
1.1.

The strengthened repeaters
--------------------------

The clock path to ``u_deg1.bm_q[12]`` in run 34, read at the slow corner in
capture, passes ``clkbuf_4_2_0_core_clk``, a ``sg13g2_buf_1`` that the tree
builder had sized for the load it built. The flow's macro clock step then
moved the clock gates of COL0, COL1 and DEG3 onto its net, and DEG0 to DEG2
onto the net of the repeater below it: the buf_1 drove 0.204 pF with a slew
of 1.28 ns and 1.14 ns of delay. On run 32 every net that took a gate was
driven by a drive-16 cell. The step now gives every repeater between the
root and a net that took a gate at least drive 8, as the drive-16 cell of
its kind (``flow/macro_clocks.tcl``, commit 873447e). On the flow of
release 1.1 it changes nothing: no macro gate of run 32's clock tree has a
repeater weaker than drive 8 above it, and a rebuild to the clock tree
stage at seven threads strengthened none. Release 1.1's layout stands.

Runs 39 to 41
-------------

Run 39 (commit 0f26059) was stopped after its flow and eleven of the
sign-off's checks had passed (design to power), when run 34's slack was
known. Run 40 (commit 772e5f0, the selects alone, the same layout as run
34) was stopped after twelve checks had passed, lvs among them, since run
34's clocks check had failed. Run 41 is the whole sign-off of a clean
checkout of commit 873447e with the change of commit 0721c6b applied on top,
that is the selects with the strengthened repeaters.

Run 41 took 22 minutes for the flow and 70 for the sign-off (four jobs),
beside the hand-off and equivalence runs on the same clone. The macro clock
step strengthened one repeater, and the degree macros' branches came back
(DEG1 clocked at 0.731 ns at the fast corner, against 1.149 ns on run 34).
Global routing: 11,641 tracks over the derated capacity, 4 edges short of
free tracks; no router violation; after the ECO +0.333 ns setup and
+0.040 ns hold by the router's reading. The sign-off::

   PASS  slack        99 of 99 items passed, 2719 s
   PASS  electrical   46 of 46 items passed, 2712 s
   FAIL  clocks       50 of 55 items passed, 4074 s
           fail slew/func/typ_1p20V_25C: 203.38 ps (at most 150), u_fec_core.u_output_unit.u_lanes.sum[15]$_DFFE_PP0P_/CLK; 1 of 30476 pins over
   SIGNOFF FAIL elmali_fec (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, record

(the same slew item in the other four modes; port skew in capture at the
slow corner 0.563 ns, at most 0.6). Setup +0.213 ns, hold +0.057 ns at the
fast corner, power 106.3 mW, 14.18 m of signal wire. On the same clone
``make equivalence`` ended EQUIVALENT, ``make -j2 handoff`` PASS (10
models, 0 misses), and the project's checks (``make own-checks``, run by
``make signoff``) PASS.

The one slow clock pin hangs on ``clkbuf_leaf_184_u_fec_core__0525_``, a
``sg13g2_inv_16`` of the output unit's gated tree that drives three clock
pins over 0.25 pF of wire; the far pin sees the wire's slope (about 0.20 ns
at the typical corner by the router's extraction, 0.22 ns on run 34). The
flow has no step that splits such a leaf after placement, and none was
written in this round.

Outcome
-------

Neither change is taken, and release 1.1 stays the signed-off layout with
13,468 tracks of overflow; its flow differs from the current one only by the
strengthened repeaters, which change nothing there. What the runs show: the
shared write buses repeated by far selects are a real part of the overflow
(a fifth of it); the rest lies in the N2 row's passages, which carry the six
north payload macros' buses to the centre band, and along the south channel.
With the selects in the strips and the strengthened repeaters, the layout closes every sign-off check but one register's clock
slew, with less setup and hold in hand than release 1.1 (+0.213 and
+0.057 ns against +0.344 and +0.109 ns).
