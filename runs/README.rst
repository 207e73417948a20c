Runs
====

Each row is one run of the flow on the full design, newest last. Timing of
the placed runs is the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty, on placement estimates with ideal clocks; hold is
not judged before the clock tree. Timing of route-58 is the layout's own
constraint set at both corners on extracted wires after the ECO stage; that
of route-58b is the sign-off's, marked so.
Overflow is the global router's count of tracks short of the derated
capacity (a 30% reserve on every layer up to run 27; from run 28 on, 70% of
the tracks on Metal2 and 85% on Metal3 to Metal5); DRC is the router's count after detailed routing. Area is the
standard-cell area, macros and fillers excluded. The record of the
mutant check is in `Mutant check and a simulation mismatch <03_mutant_harness.rst>`_,
that of the routed-design checks and the IR workload on the final
database of route-58c in `Routed-design checks and the IR workload on run 07
<routed_checks.rst>`_. The views for the chip's integration, built from the
same database, and their timing models against flat timing are recorded in
`Hand-off views of run 07 <handoff_views.rst>`_, and the production-test
checks (BIST, scan capture and rules, TAP) on its final netlist in
`Production test on the final netlist of run 07 <production_test.rst>`_. The hand-off views, project checks and equivalence proof of release
1.1 (run 32) are in `Pin buffers, the model comparison and the global
router's capacity <14_pin_buffers_and_route_capacity.rst>`_. The idle power of
release 1.1 by instance, the clock gates between blocks and release 1.2 are in
`Idle power <16_idle_power.rst>`_. The repairs of a lost COMMIT and of a BIST start
taken again after a core reset, the macro gates' nets and release 1.3 are in
`Request order <17_request_order.rst>`_.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS func (ns)
     - TNS func (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - synth-64
     - 9902fe1
     - synthesis
     - +0.14 (estimate)
     -
     -
     -
     -
     - 3.23
     - `First synthesis <01_first_synthesis.rst>`_
   * - synth-40
     - 3e62517
     - synthesis
     - +0.20 (estimate)
     -
     -
     -
     -
     - 2.50
     - `First synthesis <01_first_synthesis.rst>`_
   * - place-40
     - 82f6d03
     - placement, global route
     - +0.350
     - 0.000
     - not judged
     - 42,195
     - not run
     - 3.12
     - `Placement at 40 columns <02_placement.rst>`_
   * - route-58
     - e349bfc
     - GDS, whole sign-off killed at 26 min
     - +0.027
     - 0.000
     - +0.046
     - 34,771
     - 0
     - 3.19
     - `Routability of the floorplan <04_routability.rst>`_, `First routed layout <05_first_route.rst>`_
   * - route-58b
     - ec75806
     - GDS, whole sign-off (open)
     - -6.312 (sign-off, func slow)
     - -1,877 (sign-off, func slow)
     - -1.441 (sign-off, shift slow)
     - 28,925
     - 0
     - 3.26
     - `Second routed layout and whole sign-off <06_second_route.rst>`_
   * - route-58c
     - 4453115
     - GDS, whole sign-off (fails ir, goals, record; open slack, electrical)
     - -5.696 (sign-off, func slow)
     - -524.6 (sign-off, func slow)
     - +0.023 (sign-off, every mode)
     - 30,913
     - 0
     - 3.26
     - `Wider row gaps, ECO on extracted wires, RTL freeze <07_wide_gaps.rst>`_,
       `Whole sign-off of run 07 <08_signoff_of_run_07.rst>`_,
       `Equivalence of the routed netlist <eq_pairing.rst>`_
   * - route-58d (run 09)
     - 383aa98
     - detailed route (no violations); ECO not run, results cleared
     - +0.091 (after the tree, estimates)
     - not judged
     - +0.041 (after the tree, estimates)
     - 38,525
     - 0
     - not measured
     - `Every mode in every repair <10_every_mode.rst>`_
   * - place-62c (run 10)
     - 92b3cd9
     - clock tree; global route stopped
     - +0.077 (after the tree, estimates)
     - not judged
     - +0.035 (after the tree, estimates)
     - 49,592
     - not run
     - not measured
     - `The 62% outline <09_outline_62.rst>`_
   * - route-58e (run 11)
     - 0d2bee9
     - GDS, sign-off subset (slack, electrical, ir, clocks, crossings, goals)
     - -3.455 (sign-off, func slow)
     - -309.2 (sign-off, func slow)
     - -0.184 (sign-off, func slow)
     - 38,525
     - 0
     - not measured
     - `Every mode in every repair <10_every_mode.rst>`_
   * - route-58f (run 12)
     - 6cef945
     - clock tree; global route stopped
     - +0.163 (after the tree, estimates)
     - not judged
     - +0.100 (after the tree, estimates)
     - 66,222
     - not run
     - not measured
     - `Trees, macro clocks and the routed ECO <11_trees_macro_clocks_routed_eco.rst>`_
   * - route-58g (run 14a)
     - 85773a1, no macro clock change
     - ECO (no database written)
     - -2.191 (router's extraction)
     - -19.2 (router's extraction)
     - +0.036 (fast)
     - 28,667
     - 0
     - not measured
     - `Trees, macro clocks and the routed ECO <11_trees_macro_clocks_routed_eco.rst>`_
   * - route-58h (run 15)
     - 81fae83
     - ECO (no database written)
     - -0.829 (router's extraction)
     - -19.1 (router's extraction)
     - +0.081 (fast)
     - 30,893
     - 0
     - not measured
     - `Trees, macro clocks and the routed ECO <11_trees_macro_clocks_routed_eco.rst>`_
   * - route-58i (run 16)
     - b78e59a
     - GDS; the whole sign-off was stopped with its machine
     - -0.415 (router's extraction)
     - -28.2 (router's extraction)
     - +0.061 (fast)
     - 33,343
     - 0
     - not measured
     - `Trees, macro clocks and the routed ECO <11_trees_macro_clocks_routed_eco.rst>`_
   * - route-58j (run 17)
     - 92e9b9e
     - GDS, sign-off slack, electrical, clocks
     - -1.647 (sign-off)
     - -23.9 (sign-off)
     - +0.147 (fast)
     - 37,597
     - 0
     - not measured
     - `Via resistance, strip fences and forecast estimates <12_extraction_and_strip_fences.rst>`_
   * - route-58k (run 18)
     - b10d1d7 without its changes, with the router's sign-off aim
     - placement, stopped
     - -18.6 (aim)
     - -19,039 (aim)
     - 
     - 
     - 
     - not measured
     - `Via resistance, strip fences and forecast estimates <12_extraction_and_strip_fences.rst>`_
   * - route-58l (run 19)
     - as b10d1d7 with change 1 and the ECO limit margin
     - GDS, sign-off slack, electrical
     - -0.824 (sign-off)
     - -12.9 (sign-off)
     - +0.093 (fast)
     - not read
     - 0
     - not measured
     - `Via resistance, strip fences and forecast estimates <12_extraction_and_strip_fences.rst>`_
   * - route-58m (run 20)
     - as run 19 with change 2
     - GDS, sign-off slack, electrical
     - -1.554 (sign-off)
     - -17.4 (sign-off)
     - +0.198 (fast)
     - 29,789
     - 0
     - not measured
     - `Via resistance, strip fences and forecast estimates <12_extraction_and_strip_fences.rst>`_
   * - route-58n (run 21)
     - as run 20, ECO at slow capacitance
     - GDS
     - -1.599 (router, slow capacitance)
     - -331.8 (router)
     - +0.198 (fast)
     - 29,789
     - 0
     - not measured
     - `Via resistance, strip fences and forecast estimates <12_extraction_and_strip_fences.rst>`_
   * - route-58o (run 22)
     - as run 21, exact extraction, six rounds
     - GDS
     - -1.582 (router, slow capacitance)
     - -251.0 (router)
     - +0.201 (fast)
     - 29,789
     - 0
     - not measured
     - `Via resistance, strip fences and forecast estimates <12_extraction_and_strip_fences.rst>`_
   * - route-58p (run 23)
     - b10d1d7 (working tree, comments aside)
     - GDS, sign-off slack, electrical, clocks
     - +0.336 (router, slow capacitance); sign-off passes
     - 0.0
     - +0.150 (fast)
     - 25,286
     - 0
     - not measured
     - `Via resistance, strip fences and forecast estimates <12_extraction_and_strip_fences.rst>`_
   * - route-62a (run 24)
     - as bf902b9, without its tree change
     - GDS, sign-off slack, electrical
     - +0.311 (router, slow capacitance); sign-off passes
     - 0.0
     - +0.150 (fast)
     - 37,136
     - 0
     - not measured
     - `Via resistance, strip fences and forecast estimates <12_extraction_and_strip_fences.rst>`_
   * - route-62b (run 25)
     - c109a17, clean checkout
     - GDS, whole sign-off, project's checks
     - +0.333 (sign-off)
     - 0.0
     - +0.056 (sign-off)
     - 38,768
     - 0
     - 3.273 (the sign-off's cell_area_um2)
     - `Whole sign-off from clean checkouts <13_release_runs.rst>`_
   * - route-62c (run 26)
     - as db4c8bd
     - GDS, sign-off slack, electrical, clocks
     - +0.301 (router, slow capacitance); sign-off passes
     - 0.0
     - +0.005 (router, fast)
     - not read
     - 0
     - not measured
     - `Via resistance, strip fences and forecast estimates <12_extraction_and_strip_fences.rst>`_
   * - route-62d (run 27)
     - db4c8bd, clean checkout (release 1.0)
     - GDS, whole sign-off: SIGNOFF PASS; project's checks pass
     - +0.072 (sign-off)
     - 0.0
     - +0.037 (sign-off, fast)
     - 38,537
     - 0
     - 3.290 (the sign-off's cell_area_um2)
     - `Whole sign-off from clean checkouts <13_release_runs.rst>`_
   * - route-62e (run 28)
     - as 15b179d, in a scratch clone
     - GDS, sign-off slack, electrical, clocks; hand-off views
     - +0.371 (sign-off)
     - 0.0
     - +0.027 (sign-off, fast)
     - 9,724 (capacity of ``flow/global_route.tcl``)
     - 0
     - not measured
     - `Pin buffers, the model comparison and the global router's capacity <14_pin_buffers_and_route_capacity.rst>`_
   * - place-62f (run 29)
     - as run 28, north gaps 180 um, channels 150 um
     - global route
     - +0.246 (router, after the tree)
     - not read
     - +0.094 (router, after the tree)
     - 9,015
     - not run
     - not measured
     - `Pin buffers, the model comparison and the global router's capacity <14_pin_buffers_and_route_capacity.rst>`_
   * - place-62g (run 30)
     - as run 28, north gaps 160 um
     - global route
     - +0.158 (router, after the tree)
     - not read
     - +0.098 (router, after the tree)
     - 8,081
     - not run
     - not measured
     - `Pin buffers, the model comparison and the global router's capacity <14_pin_buffers_and_route_capacity.rst>`_
   * - route-62h (run 31)
     - 84eb127, clean checkout
     - GDS, whole sign-off stopped by memory after slack; port skew of the same layout 0.712 ns (failed)
     - +0.159 (router, slow capacitance)
     - 0.0
     - +0.068 (router, fast)
     - 14,483
     - 0
     - not measured
     - `Pin buffers, the model comparison and the global router's capacity <14_pin_buffers_and_route_capacity.rst>`_
   * - route-62i (run 32)
     - c22b34b, clean checkout (release 1.1)
     - GDS, whole sign-off: SIGNOFF PASS; project's checks, equivalence and hand-off pass
     - +0.344 (sign-off)
     - 0.0
     - +0.109 (sign-off, fast)
     - 13,468
     - 0
     - 3.279 (the sign-off's cell_area_um2)
     - `Pin buffers, the model comparison and the global router's capacity <14_pin_buffers_and_route_capacity.rst>`_
   * - place-62j (run 33)
     - as run 32, PAY7 under PAY5, in a scratch clone
     - global route
     - +0.195 (router, after the tree)
     - not read
     - +0.100 (router, after the tree)
     - 13,525
     - not run
     - not measured
     - `Strip selects and the north rows <15_strip_selects_and_north_rows.rst>`_
   * - route-62k (run 34)
     - as run 32, strip selects (0721c6b), in a scratch clone
     - GDS, routed checks
     - +0.345 (router, after the ECO)
     - 0.0
     - +0.150 (router, after the ECO)
     - 10,911
     - 0
     - not measured
     - `Strip selects and the north rows <15_strip_selects_and_north_rows.rst>`_
   * - route-62l (run 35)
     - as run 32, strip selects and PAY7 under PAY5, in a scratch clone
     - GDS, routed checks, sign-off slack and electrical
     - +0.024 (sign-off)
     - 0.0
     - +0.113 (sign-off, fast)
     - 10,108
     - 0
     - not measured
     - `Strip selects and the north rows <15_strip_selects_and_north_rows.rst>`_
   * - place-62m (run 36)
     - as run 35, north gaps 150 um
     - global route
     - +0.366 (router, after the tree)
     - not read
     - +0.099 (router, after the tree)
     - 11,905 (40 edges short of free tracks)
     - not run
     - not measured
     - `Strip selects and the north rows <15_strip_selects_and_north_rows.rst>`_
   * - place-62n (run 37)
     - as run 35, north gaps 170 um
     - global route
     - +0.634 (router, after the tree)
     - not read
     - +0.100 (router, after the tree)
     - 8,769
     - not run
     - not measured
     - `Strip selects and the north rows <15_strip_selects_and_north_rows.rst>`_
   * - place-62o (run 38)
     - as run 36, channels 135 um
     - global route
     - +0.065 (router, after the tree)
     - not read
     - +0.099 (router, after the tree)
     - 13,617 (30 edges short of free tracks)
     - not run
     - not measured
     - `Strip selects and the north rows <15_strip_selects_and_north_rows.rst>`_
   * - route-62p (run 39)
     - 0f26059, clean checkout
     - GDS; whole sign-off stopped after eleven checks had passed
     - not read
     - not read
     - not read
     - 10,108
     - 0
     - not measured
     - `Strip selects and the north rows <15_strip_selects_and_north_rows.rst>`_
   * - route-62q (run 40)
     - 772e5f0, clean checkout (the layout of run 34)
     - GDS; whole sign-off stopped after twelve checks had passed
     - +0.318 (sign-off, run 34)
     - 0.0
     - +0.101 (sign-off, fast, run 34)
     - 10,911
     - 0
     - not measured
     - `Strip selects and the north rows <15_strip_selects_and_north_rows.rst>`_
   * - route-62r (run 41)
     - 873447e with the change of 0721c6b, clean checkout
     - GDS, whole sign-off: FAIL on one clock pin's slew; equivalence and hand-off pass
     - +0.213 (sign-off)
     - 0.0
     - +0.057 (sign-off, fast)
     - 11,641
     - 0
     - 3.271 (the sign-off's cell_area_um2)
     - `Strip selects and the north rows <15_strip_selects_and_north_rows.rst>`_
   * - route-62s (run 42)
     - 9fed94c, scratch clone at eight threads (the clock gates between blocks)
     - GDS; the sign-off's slack, clocks and electrical checks: FAIL on tap setup
     - +0.035 func, -0.126 tap (sign-off)
     - -0.313 tap (sign-off)
     - not read
     - 12,289
     - 0
     - not measured
     - `Idle power <16_idle_power.rst>`_
   * - route-62t (run 43)
     - c6241e1 with 9c5a0b6, scratch clone at eight threads (BIST mode copies at the macros)
     - GDS; the sign-off's slack, clocks and electrical checks pass
     - +0.347 (sign-off)
     - 0.0
     - +0.107 (sign-off, fast)
     - 12,686
     - 0
     - not measured
     - `Idle power <16_idle_power.rst>`_
   * - route-62u (run 44)
     - 6df88ec, clean checkout (release 1.2)
     - GDS, whole sign-off: SIGNOFF PASS, 29 passed; project checks, equivalence and hand-off pass
     - +0.347 (sign-off)
     - 0.0
     - +0.107 (sign-off, fast)
     - 12,686
     - 0
     - 3.294 (the sign-off's cell_area_um2)
     - `Idle power <16_idle_power.rst>`_
   * - route-62v (run 45)
     - cf4955d, scratch build at eight threads (the request-order repairs of the RTL)
     - GDS; the sign-off's crossings, slack, clocks and electrical checks: FAIL on port skew in capture (0.683 ns)
     - +0.404 (sign-off)
     - 0.0
     - +0.134 (sign-off, fast)
     - 11,658
     - 0
     - not measured
     - `Request order <17_request_order.rst>`_
   * - route-62w (run 46)
     - 77fd72f, run 45's placement, restarted from the clock tree stage (nearest nets for the macro gates)
     - GDS; the sign-off's slack, clocks and electrical checks pass
     - +0.253 (sign-off)
     - 0.0
     - +0.127 (sign-off, fast)
     - 10,994
     - 0
     - not measured
     - `Request order <17_request_order.rst>`_
   * - route-62x (run 47)
     - 77fd72f, clean checkout (release 1.3)
     - GDS, whole sign-off: SIGNOFF PASS, 29 passed; project checks, equivalence and hand-off pass
     - +0.253 (sign-off)
     - 0.0
     - +0.127 (sign-off, fast)
     - 10,994
     - 0
     - 3.264 (the sign-off's cell_area_um2)
     - `Request order <17_request_order.rst>`_
