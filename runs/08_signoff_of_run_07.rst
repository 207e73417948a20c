Whole sign-off of run 07
========================

Run route-58c (layout of commit 4453115, frozen RTL of f187821) was signed
off whole with ``signoff run signoff/elmali_fec.toml -j 4 --record`` from a
separate checkout of commit 3c01b48, which adds the outline goal of the
specification's limits to that configuration. The layout's files were copied
from the build of run 07, so nothing was rebuilt. The run took 79 minutes and
wrote ``runs/signoff.csv``. It was made beside other work on the machine, so
its times are not those of a quiet machine.

Verdict
-------

::

   FAIL  ir           1 of 2 items passed, 3222 s
           fail drop/VSS: 2.238 % (at most 1.6), 26.9 mV at clkbuf_leaf_1_u_lst0__0078_ (111.536, 200.645)
   OPEN  electrical   16 of 46 items passed, 3267 s
   OPEN  slack        89 of 99 items passed, 3277 s
           fail setup/func/slow_1p08V_125C: -5.6962 ns (at least 0), u_reg_file.hold_addr[9]$_DFFE_PP_/Q to u_core_regs.set_j[6]$_DFFE_PP0P_/D; 437 of 63098 endpoints miss
           fail output_setup/func/slow_1p08V_125C: -1.3254 ns (at least 0), u_fec_core.u_output_unit.out_data[53]$_DFFE_PP0P_/Q to out_data[53]; 5 of 118 endpoints miss
           fail setup/capture/slow_1p08V_125C: -0.20756 ns (at least 0), scan_en to u_pay4.u_clock_gate.u_cell/SCE; 1 of 94981 endpoints miss
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 6.9733e+06 (at most 6.7e+06)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row elmali_fec:record: remove the row
   SIGNOFF FAIL elmali_fec (not signed off): 24 passed; failed: ir, goals, record; open: slack, electrical

Every other check passed: design, size, structure, placement, equiv, grid,
bench, antenna, coverage, crossings, macros, power, drc (main rules; the
kit's extra rules and density were not run), lvs, parasitics, corners,
gatesim, routing, rtl, exceptions, clocks, sdc, constrained and mutants.

What it adds to the subset of run 07
------------------------------------

- DRC, LVS, antennas, gate-level simulation and the routing check pass on the
  layout with 120 um row gaps.
- The sign-off's drop check fails on VSS in the south-west corner, 2.238%
  against 1.6% at the decode workload, at the same place where the
  project's own grid solve read its worst VSS pin (114.6, 200.7) um. That
  corner lies about 700 um west and 400 um south of the nearest VSS feed
  point, and the grid's TopMetal1 straps run north to south, so current
  reaches it only along the Metal1 rails and the macros' Metal5 straps.
- The die of 6.973 mm2 misses the outline goal of 6.7 mm2 that joined the
  specification's limits with the frozen netlist.
- The record row of ``signoff/pending`` was stale once the run wrote its
  figures, and is removed.
