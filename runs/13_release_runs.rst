Whole sign-off from clean checkouts: runs 25 and 27
====================================================

Each run was made with ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` in
a fresh clone of the repository, with an empty build folder, so that every
stage from synthesis to the GDS, the whole ``signoff run`` (four jobs) and
the project's checks (``make own-checks``) ran from committed files. The
clones sat outside the project's own folder, so the sign-off's lock check,
which compares the project with the specification's lock beside it, had
nothing to compare (N/A); CI makes that comparison on every landing.

Run 25, commit c109a17
----------------------

The flow took 18 minutes, the sign-off 67 minutes, beside other runs on the
machine. The layout is the 62% outline with changes 1 to 6 of
``runs/12_extraction_and_strip_fences.rst``: global routing 38,768 tracks
over the derated capacity, no router violation, and after the ECO +0.303 ns
setup and +0.150 ns hold on the router's extraction at the slow corner's
capacitance, with no slew or load miss.

::

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    23 of 23 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   46 of 46 items passed
   PASS  corners      21 of 21 items passed
   PASS  slack        99 of 99 items passed
   PASS  macros       11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  clocks       54 of 55 items passed
           fail port_skew/capture/slow_1p08V_125C/core_clk: 0.60908 ns (at most 0.6), u_rip.bm_q[22]$_DFF_PP0_/CLK at 3.172, mean 2.563; 27 of 29902 port registers over
   PASS  sdc          49 of 49 items passed
   PASS  constrained  40 of 40 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       5 of 5 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN elmali_fec (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, record

Its figures: setup slack +0.333 ns, hold slack +0.056 ns, die 6.688 mm2,
cell area 3.273 mm2, power 106.1 mW at the decode workload, 13.86 m of
signal wire.

The one open item is the port skew of the strip registers behind the macro
clock chains (review T16), 9 ps over the bound in capture at the slow
corner. Run 23 at 58% had read 0.869 ns on the same structure.

Its project's checks (``make own-checks``) all passed: scan shift through
16 chains of 1,884 to 1,885 flops with 7 lockup latches, scan capture
(30,155 flops compared, 8,841 changed by the capture, 0 mismatches), scan
rules, reset, TAP (IDCODE, BYPASS, SCAN_MODE, MBIST_CTRL and MBIST_STATUS),
memory BIST on good memories and with the planted cell and pin faults, the
power check (decode 82.336 mW, BIST 50.243 mW, idle cells 12.90% of the
decode load), the IR workload check and the macro clock check, and every
self-test of these caught its planted fault.

Run 27, commit db4c8bd: release 1.0
------------------------------------

Commit db4c8bd adds change 7 of ``runs/12_extraction_and_strip_fences.rst``
(each macro's clock gate clocked earlier by about its chain) and the ECO's
removal of cells without a load. The flow took 19 minutes and the sign-off
66 minutes, beside other runs. Global routing reported 38,537 tracks over the
derated capacity, detailed routing ended with no violation, and the ECO ended
at +0.301 ns setup and +0.005 ns hold by its own reading. The layout
repeats run 26 exactly.

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  placement    3 of 3 items passed, 184 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  antenna      1 of 1 items passed, 439 s
   PASS  bench        17 of 17 items passed, 613 s
   PASS  crossings    23 of 23 items passed, 660 s
   PASS  coverage     7 of 7 items passed, 1344 s
   PASS  lvs          11 of 11 items passed, 1633 s
   PASS  macros       11 of 11 items passed, 1641 s
   PASS  parasitics   3 of 3 items passed, 2149 s
   PASS  electrical   46 of 46 items passed, 2150 s
   PASS  corners      21 of 21 items passed, 2152 s
   PASS  slack        99 of 99 items passed, 2156 s
   PASS  power        5 of 5 items passed, 2264 s
   PASS  ir           2 of 2 items passed, 2492 s
   PASS  drc          3 of 3 items passed, 2524 s
   PASS  routing      6 of 6 items passed, 2931 s
   PASS  gatesim      24 of 24 items passed, 2970 s
   PASS  exceptions   3 of 3 items passed, 3290 s
   PASS  clocks       55 of 55 items passed, 3291 s
   PASS  sdc          49 of 49 items passed, 3291 s
   PASS  constrained  40 of 40 items passed, 3293 s
   PASS  rtl          7 of 7 items passed, 3506 s
   PASS  mutants      2 of 2 items passed, 3774 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 124 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS elmali_fec: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Figures (``runs/signoff.csv`` and the report): setup slack +0.072 ns (func,
mbist and tap at the slow corner), hold slack +0.037 ns (fast corner), port
skew 0.504 ns, clock slew 138 ps at the typical corner, static drop 0.613%
on VDD and 0.620% on VSS, power 106.2 mW at the decode workload, die
6.688 mm2, cell area 3.290 mm2, 13.98 m of signal wire and 1,508,709 vias,
134,936 synthesized cells.

The clone's ``make signoff`` ended with ``own-checks: PASS`` and exit 0
(end 08:41 UTC). The same targets, run again on that final netlist, scan
definition and database in the project's own build folder, all passed: scan shift (16
chains, 1,884 to 1,885 flops, 7 lockup latches), scan capture (0
mismatches), scan rules, reset, TAP, memory BIST (good memories, and the
planted cell and pin faults each at its expected address), power (decode
82.466 mW, BIST 50.227 mW, idle cells 12.59% of the decode load), the IR
workload check, the macro clock check, and each self-test. The equivalence
proof (``make equivalence``) of the final netlist against the RTL ended
equivalent.

Hand-off views
--------------

``make -j2 handoff`` in the clone of run 27 built every view. The GDS (122
cells placed, 61 of 61 netlist types and macros), the LEF (273 signal pins,
10 supply pins on TopMetal1), the scan definition (16 chains, 30,155 flops,
7 lockup latches), the SDC of each mode (read back with the same slacks as
the mode's own files) and the SPEF at both corners pass their checks, and
``make handoff-selftest`` caught each of its eight faulty copies. On run 25
the parasitics check had refused a repair buffer without a load
(``max_cap46808``); the check now names such a driver and leaves it out of
its count, and the ECO removes such cells.

The models against flat timing miss the 100 ps tolerance at 252 of 4,242
port slacks, so ``make handoff`` ends FAIL on that comparison alone:

::

   mode     corner slacks  mean ps  worst ps  worst port             latency misses
   func     slow      503     51.8    -222.0  reg_rdata[3] setup           3     66
   func     fast      503     35.6    -111.0  reg_rdata[4] hold            3      8
   shift    slow      306     17.6    -384.0  scan_en setup                3      2
   shift    fast      306     17.3    -298.1  scan_en setup                3     13

The ``reg_*`` outputs read about 0.22 ns worse in the models at the slow
corner, in setup and hold alike, which is the credit for the clock path that
launch and capture share inside the block, taken by flat timing and not by
a black box; ``scan_en`` reads up to 0.38 ns worse in setup and up to
0.24 ns better in hold. Run 07 had differed by up to 84 ps; the trees of
this layout are longer. The miss stands as an open item of the hand-off.

