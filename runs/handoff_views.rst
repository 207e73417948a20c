Hand-off views of run 07
========================

The hand-off views were built from a copy of the final database of run 07
(route-58c, commit 4453115), with the feed points of that layout's own
sign-off configuration, two threads a session and two sessions at a time:

.. code-block:: text

   make -j2 handoff HANDOFF_RESULTS=build/run07 HANDOFF_POWER=build/run07/signoff.toml
   make handoff-selftest HANDOFF_RESULTS=build/run07 HANDOFF_POWER=build/run07/signoff.toml

``build/run07`` held ``6_final.odb``, ``6_final.v``, ``6_final.gds`` and
``elmali_fec.scandef`` of that run. The whole target took 4 min 11 s and
ended ``handoff: PASS``. The self-test took 38 s and each of its eight faulty
copies was caught.

Views and their checks
----------------------

.. list-table::
   :header-rows: 1

   * - view
     - check
     - result
   * - GDS
     - every cell placed in the top has a layout of its own, and every cell
       type of the netlist and both macros are among them
     - 96 cells placed, 61 of 61 netlist types and macros; each macro has 27
       drawn layers
   * - abstract LEF
     - one pin a port, on the database's shape, on Metal2 to Metal5 and on its
       side; supply pins on TopMetal1, one port a feed point; obstructions
     - 273 signal pins (86 west, 68 east, 81 north, 38 south), 10 supply pins,
       Metal1 to Metal5 blocked over the die, 82 TopMetal1 obstructions
   * - scan definition
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each element a scan
       flop or a lockup latch of the netlist, none in two chains
     - 30,155 flops, 1,884 to 1,885 a chain, 8 lockup latches (chains 5 to 12)
   * - SPEF, slow and fast
     - every driver annotated when the file is read back
     - 0 unannotated and 0 partly annotated drivers
   * - SDC of each mode
     - no ``source`` line and no helper call; read alone, with no warning,
       it gives the same worst slacks as the mode's own files
     - all five equal, and equal to the routed-design checks of run 07
       (func setup -5.396 ns slow, hold 0.031 ns fast)
   * - Liberty, 5 modes at 2 corners
     - read as a black box, the port slacks lie within 100 ps of flat timing
     - all ten within 84 ps (table below)

The abstract writer gives the supply nets as pins with every strap, rail and
via of the grid (Metal1, Metal3, Metal5 and TopMetal1, over 70,000 vias). A
script therefore replaces each supply pin by one TopMetal1 square at each
feed point, as wide as the strap under it (26 um), and blocks the rest of the
straps. The check fails on the writer's own file with ``supply VDD has shapes
or vias on Metal1, Metal3, Metal5``. The feed points of the current
configuration belong to the 62% grid and miss the straps of run 07, where the
script stops with ``feed point (781.57, 584.955) of VDD lies on no TopMetal1
strap of VDD``. The views of the next layout must be built with its own
configuration.

The extraction rules of the kit hold one model, so the slow and fast SPEF
files carry the same parasitics, and the corners differ only in their
libraries.

Models against flat timing
--------------------------

Each model was written in a session of its own with that corner's libraries
and the mode's constraints without ``set_driving_cell``. It was then read as
the only cell of a top with the mode's port constraints: clocks, uncertainty,
drivers, loads, port delays and the bounds that name ports or clocks. Case
analysis on inner pins is left out, because the model already holds it. Each
port delay moves from its reference pin to the clock port by that pin's clock
arrival in the flat run.

.. list-table:: Port slacks of the models against flat timing
   :header-rows: 1

   * - mode
     - corner
     - port slacks
     - mean difference (ps)
     - worst difference (ps)
     - worst port
   * - func, mbist, tap
     - slow
     - 503
     - 22.8
     - -63.3
     - scan_in[14] setup
   * - func, mbist, tap
     - fast
     - 503
     - 20.2
     - -46.9
     - scan_in[14] setup
   * - shift, capture
     - slow
     - 306
     - 13.6
     - -83.4
     - scan_out[13] setup
   * - shift, capture
     - fast
     - 306
     - 8.4
     - -46.9
     - scan_in[14] setup

The models of func, mbist and tap are the same but for their names, because
the case analysis that sets these modes apart changes no port path. The worst
difference of each run is on the model's pessimistic side. At
``scan_out[13]`` the flat path earns 81 ps of reconvergence credit between the
launching flop and the reference pin, which the top cannot see. At
``scan_in[14]`` the driver sees the 0.30 pF port net as one lumped load in the
top (0.360 ns) and as a wire in the flat run (0.284 ns).

Two faults of the first comparison were mended before these figures:

- The first top dropped the derates, on the view that the model held them.
  Clock-to-output arcs came out 0.25 to 0.30 ns fast (``out_data[53]``
  setup -0.939 ns flat, -0.635 ns in the model). A model written without the
  derates has the same delay and transition tables (only its check tables
  change), so the top now keeps the mode's derates.
- The flat port slack was first the worst of every path from the port. A
  bound with ``-from`` alone also ends paths at antenna diodes and at pins
  that case analysis cuts off, so ``scan_in[10]`` read 7.700 ns against
  9.113 ns in the model. Only paths that end in a setup, hold, recovery or
  removal check or at a port are now counted.

The three reset inputs are bounded with ``-ignore_clock_latency``, while the
model's recovery arcs count the clock latency inside the block. Flat timing
with that latency counted is what the model is compared against, within 13 to
53 ps. The latency itself is margin that only the model shows:

.. list-table:: Reset port setup slack (ns)
   :header-rows: 1

   * - port
     - mode, corner
     - flat
     - with latency
     - model
   * - core_rst_n
     - func, slow
     - 7.574
     - 9.800
     - 9.773
   * - core_rst_n
     - shift, slow
     - 2.233
     - 4.435
     - 4.408
   * - reg_rst_n
     - func, slow
     - 19.047
     - 19.551
     - 19.524
   * - tap_trst_n
     - func, slow
     - 48.332
     - 48.952
     - 48.899
   * - core_rst_n
     - func, fast
     - 7.830
     - 8.830
     - 8.817

A top that bounds these inputs the same way must take 2.23 ns (core_clk),
0.50 ns (reg_clk) and 0.62 ns (tap_tck) off the bound at the slow corner, or
time the resets flat.

Self-test
---------

.. code-block:: text

   handoff-selftest: lef_pin PASS, the check fails: check_lef: port in_data[5] has no pin
   handoff-selftest: feed_points PASS, the check fails: supply_pins: feed point (796.72, 584.955) of VDD lies on no TopMetal1 strap of VDD
   handoff-selftest: chains PASS, the check fails: chains: u_fec_core...step_pair[6].tag_q[2]_renamed$_DFF_PP0_ of chain_0 is not in the netlist
   handoff-selftest: sdc_source PASS, the check fails: ... line 888 sources a file: source constraints/io_ports.sdc
   handoff-selftest: sdc_value PASS, the check fails: ... hold at the fast corner -0.1693 ns alone, 0.0307 ns with the mode's own files
   handoff-selftest: spef PASS, the check fails: ... short.spef leaves 100 drivers without full parasitics
   handoff-selftest: liberty PASS, the check fails: compare_ports: func slow 503 26.7 -1088.4 out_data[0] setup 3 2
   handoff-selftest: gds PASS, the check fails: gds_cells: RM_IHPSG13_1P_256x32_c2_bm_bist is empty

The faulty copies are: the LEF without ``in_data[5]``, the feed points moved
40 um east, the first flop of chain 0 renamed in the scan definition, the
func SDC with a ``source`` line and with a core_clk hold uncertainty of
0.25 ns, the slow SPEF without its first 100 nets, the func slow model with
1 ns added to every delay table of ``out_data[0]``, and the GDS with the
256x32 macro emptied.

Not run
-------

The views were not built from the final layout, which is not yet routed. No
top was placed or routed with the abstract, and the models were compared at
the ports only, so paths inside the block are judged by the flat sign-off
alone. The SPEF and SDC files were not given to the sign-off command. There
is no typical corner. The scan definition is checked against the netlist by
name only. That each chain shifts is shown by ``make scan-sim``.
