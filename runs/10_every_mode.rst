Every mode in every repair: runs 09 and 11
==========================================

Runs 09 and 11 take the frozen RTL with the review T4 fix (134,959 cells
synthesized) through the closure changes of this round at the 58% outline
(3,008.96 um x 2,318.24 um, 6,975,510 um2) with the rows of run 07:

- every repair (placement, clock tree, ECO) times func, shift, capture, mbist
  and tap as modes with a scene at each corner, in place of one merged
  functional constraint set;
- the reg_clk root is delayed by a chain of buffers to the mean insertion
  delay of the core_clk registers it exchanges data with;
- each macro's address, data, mask and enable flops join its read-data flops
  in a strip of ten rows at its pins, and the flops at the symbol ports stand
  in 40 um strips at the west and east edges;
- the clock gates' test enables leave the fixed scan_en tree for a net that
  repair buffers;
- the TopMetal1 pairs start 28 um inside each edge of the core (run 11 only).

Run 09 routed with no router violations, but its results folder was cleared by
a second make started beside it, so it has no ECO stage; run 11 repeats it
with the new grid and is the layout of record.

Clock tree and repair
---------------------

::

   [INFO FLW-0961] Clock balance: 184 core_clk partners at 2.317 ns, reg_clk at 0.704 ns.
   [INFO FLW-0962] Clock balance: 16 buffers ahead of the reg_clk root, reg_clk now at 2.349 ns.
   Scenes: repaired slow           setup    0.091 hold    0.086
   Scenes: repaired fast           setup    2.311 hold    0.041
   Scenes: repaired shift_slow     setup    1.061 hold    0.086
   Scenes: repaired capture_slow   setup    1.061 hold    0.086
   Scenes: repaired tap_slow       setup    0.091 hold    0.086
   [INFO FLW-0963] Repair: 1878 hold buffers.

On placement estimates every scene meets setup and hold after the tree. The
register port's crossing paths no longer need hold buffers for capture: run 07
put 1,773 hold buffers on them in a capture-only pass, which broke their 8 ns
functional bound by 5.70 ns.

Routing
-------

Global routing left 38,525 tracks over the derated capacity (every layer
derated by 30%: Metal2 820,361 tracks, Metal3 932,948, Metal4 920,588, Metal5
1,376,074), 141% at the worst gcell, at the gap between PAY3 and PAY4 where
the north channel's buses cross the N2 row; 22 gcell edges have more wires
than free tracks. Detailed routing ended with no violations. The overflow is
not zero; the cause is the N2 row's passages (``runs/09_outline_62.rst``).

ECO stage
---------

The first ECO of run 11 resized 2,068 cells, flops among them, and rerouted
their nets, clock nets included. The rerouted clock nets detoured::

   Scenes: before   slow           setup   -4.130 hold    0.053
   Scenes: before   fast           setup    2.622 hold   -0.021
   Scenes: after    slow           setup   -6.791 hold   -0.731
   Scenes: after    fast           setup    0.978 hold   -0.752

The hold miss was behind PAY7's clock gate (1.25 ns from its clock to the
gated clock after the reroute). The ECO now holds registers, clock gates and
clock-tree cells as routed (36,328 cells), and repairs only the data nets::

   Scenes: after    slow           setup   -1.579 hold    0.002
   Scenes: after    fast           setup    2.329 hold   -0.053
   Scenes: after    shift_slow     setup    1.227 hold    0.002
   Scenes: after    capture_slow   setup    1.227 hold    0.002
   Scenes: after    tap_slow       setup   -2.285 hold    0.002
   tns max -77.2
   ECO: 114 slew and load misses after

.. list-table::
   :header-rows: 1

   * - stage (run 11)
     - setup func slow (ns)
     - setup tap slow (ns)
     - hold fast (ns)
     - slew and load misses
   * - after the tree, placement estimates
     - +0.091
     - +0.091
     - +0.041
     - not counted
   * - routed, extracted, before the ECO
     - -4.130
     - -4.130
     - -0.021
     - 213
   * - ECO resizing flops and clock cells
     - -6.791
     - -6.791
     - -0.752
     - 107
   * - ECO holding them (layout of record)
     - -1.579
     - -2.285
     - -0.053
     - 114

The worst setup paths before and after the first ECO end at the output
registers in the east strip (``out_data[11]``), whose data now crosses the
die from the output unit: a ``nand4_1`` drove 0.50 pF with an 8.9 ns slew.
Keeping the output flops at the pins moved the long wire from the port to the
flop's input, where repair must buffer it; on extracted wires it did not.

Sign-off subset of run 11
-------------------------

``signoff run --only slack,electrical,ir,goals,clocks,crossings -j 4`` on the
layout of commit 0d2bee9 (output folder ``build/signoff-run11``)::

   PASS  crossings    23 of 23 items passed, 206 s
   OPEN  electrical   16 of 46 items passed, 1299 s
           fail slew/func/slow_1p08V_125C: 256 pins over; worst reset_tree__5160__0_3413/A 6.085 ns (at most 2.507), u_pay1.addr_q[2]$_DFF_PP0_/D 5.699 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 48 pins over; worst load_slew54228/X 1141 fF (at most 600), load_slew54181/X 1026 fF (at most 600)
   OPEN  slack        75 of 99 items passed, 1304 s
           fail recovery/func/slow_1p08V_125C: -2.8958 ns (at least 0), u_core_reset.stage2_q$_DFF_PN0_/Q to u_pay4.din_q[29]$_DFF_PP0_/RESET_B; 8 of 30333 endpoints miss
           fail setup/func/slow_1p08V_125C: -3.4554 ns (at least 0), u_fec_core.u_payload_engine.u_queue_0.read_pointer[0]$_DFFE_PP0P_/Q to u_fec_core.u_payload_engine.pay_wdata[60]$_DFF_PP0_/D; 588 of 63098 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.16785 ns (at least 0), u_fec_core.u_payload_engine.pay_wdata[77]$_DFF_PP0_/Q to u_fec_core.u_payload_engine.result_symbol[169]$_DFFE_PP0P_/SCD; 34 of 63060 endpoints miss
           fail setup/capture/slow_1p08V_125C: -1.8604 ns (at least 0), scan_en to u_pay4.addr_q[1]$_DFF_PP0_/SCE; 8 of 94944 endpoints miss
   FAIL  ir           2 of 3 items passed, 1470 s
           fail pending/*: nothing fails under the pending row elmali_fec:ir:*: remove the row
   FAIL  clocks       45 of 55 items passed, 2680 s
           fail port_skew/capture/slow_1p08V_125C/core_clk: 2.0336 ns (at most 0.6), u_pay3.addr_q[2]$_DFF_PP0_/CLK at 4.445, mean 2.411; 568 of 29902 port registers over
           fail slew/func/typ_1p20V_25C: 466.25 ps (at most 150), u_fec_core.u_payload_engine.pay_low_mask[4]$_DFF_PP0_/CLK; 21 of 30477 pins over

What changed against run 07:

- The register port's crossing paths no longer miss: the -5.70 ns setup of
  run 07 is gone from every mode, and crossings pass.
- The drop check passes with the new grid: VDD 0.53% and VSS 0.66% at the
  decode workload, against 1.6% (run 07: VSS 2.238% in the south-west
  corner). Its only failure is the stale pending row, now removed.
- The output setup miss of run 07 (-1.33 ns at ``out_data[53]``) is gone from
  the output ports, but the long wire moved in front of the output flops in
  the east strip, and the payload engine's paths now miss by up to 3.46 ns.
- The write flops in the macros' strips bring three new misses: they hang
  on the macros' gated clock branches, which arrive up to 2 ns after the
  mean (port skew in shift and capture); the reset tree's branch into them
  has a 6 ns slew (recovery -2.90 ns); and scan_en reaches them late in
  capture (-1.86 ns). The scan-enable slew into the clock gates of run 07
  (6.75 ns) is gone.
- Goals were not judged: a run with ``--only`` measures no die area or bench
  figure. The die of run 11 is 6,975,510 um2, over the outline goal.

No whole sign-off was run on this layout, so DRC, LVS, gate-level simulation
and the rest are not known for it; the router reported no violations.
