# elmali-fec

elmali-fec is the Raptor erasure decoder (IETF RFC 5053) of a mobile
broadcast receiver, built as one flat hard block, `elmali_fec`, on IHP SG13G2
at 125 MHz with 23 single-port SRAM macros, scan, memory BIST and an IEEE
1149.1 TAP. It takes a block's encoding symbols over a 64-bit valid/ready
stream, recovers the block by peeling with inactivation and Gaussian
elimination in a flop array, and sends the K source symbols out over a second
64-bit stream.

![routed layout](doc/layout.png)

## Status

**Release 1.0 is commit db4c8bd, and it is signed off.** A whole `make
signoff` from a clean checkout of that commit (run 27, with `--record`) gave
`SIGNOFF PASS elmali_fec: 29 passed` (the lock comparison, the frozen and
rebuilt lists, the levels and the record check had nothing to judge there),
and the project's checks on its final netlist and database all passed
([runs/13_release_runs.rst](runs/13_release_runs.rst)). Its figures are in
`runs/signoff.csv`. The sign-off command `signoff` is the tool that this
sign-off needs; the run table in [runs/README.rst](runs/README.rst) lists
every run.

**RTL freeze is declared at commit f187821** (134,935 cells, 30,470
registers). Review row T4 (a first beat held through BIST) was fixed after
freeze under the change rule; synthesis of the current RTL gives 134,936
cells (run 27).

**Closed in this round** (runs 17 to 27,
[runs/12_extraction_and_strip_fences.rst](runs/12_extraction_and_strip_fences.rst)):

- Setup and hold in every mode at both corners, and every slew and load
  limit. The flow timed via cuts at the platform's 2 ohms where the kit's LEF
  and the sign-off take 20, the capture strips' fences evicted cells past the
  next macro row, and placement and tree repair timed wires by fitted values
  that read the routed paths up to 1.9 ns better than the sign-off. Every
  stage now takes the LEF's cut resistance, the fences are released before
  legalization, and the repairs and the ECO time wires at the slow corner's
  capacitance (run 16 at sign-off: setup -1.80 ns, 189 slew and 34 load
  misses).
- Port skew in capture: each macro's clock gate now takes its clock from
  higher up the tree by about its delay chain, so that the strip registers
  return to the mean arrival (run 25: 0.609 ns against 0.6 ns; run 27:
  0.504 ns).
- The outline goal: the block is placed at the specified 62% and routes
  without a violation, on a die of 6.688 mm2 against 6.7 mm2 (run 24).
- Scan capture on the final netlist: the pattern had loaded indexes past the
  end of their vectors, where the RTL reads x; one bit of each such index is
  now held.

**Open**, none of them a sign-off item:

- Global routing reports 38,537 tracks over the derated capacity (0.3 on
  every layer) before detailed routing, which ends with no violation; the
  ECO repairs on extracted wires, not on the global routes.
- The hand-off models' comparison with flat timing misses its 100 ps
  tolerance at 252 port slacks (see Hand-off views below).
- The router's own reading after the ECO keeps +0.005 ns of hold at the fast
  corner against its 0.15 ns margin; the sign-off reads +0.037 ns.
- The design review rows are listed with the run that covers each in
  [doc/design_review.rst](doc/design_review.rst).

`ELIM_COLS` is 40, the lowest accepted value, because every accepted value
synthesizes above the planned 110,000 cells
([runs/01_first_synthesis.rst](runs/01_first_synthesis.rst)); at 5%
overhead the reference model then fails 21% of K = 640 blocks with too many
inactive columns, against 0.1% at 64 columns.

## Targets

Figures come from the whole sign-off of run 27 (clean checkout of commit
db4c8bd, [runs/13_release_runs.rst](runs/13_release_runs.rst)) unless the
row names another run.

| target | limit | measured | run |
|---|---|---|---|
| decode cycles, K = 640 with 672 symbols | at most 45,000 | 38,412 | bench `+test=workload`, whole sign-off of run 27 |
| full BIST cycles, groups | at most 30,000, at most 4 | 21,593, 3 groups | bench `+test=bist`, whole sign-off of run 27 |
| BIST passes and reports a planted fault on the final netlist | required | pass from the register port and the TAP; stuck cells in PAY1, LST2 and TUP1 and stuck data, address and mask pins in LOG0, DEG2 and DEG0 each reported at its expected address | `make own-checks` in run 27 |
| setup and hold in every mode | clean | met: setup +0.072 ns (func, mbist and tap at the slow corner), hold +0.037 ns (fast corner), 99 of 99 items | whole sign-off of run 27 |
| slew, capacitance, fanout | clean | clean: 46 of 46 items | whole sign-off of run 27 |
| clock slew and port skew | within the sign-off's bounds | met: clock slew 138 ps at the typical corner (at most 150), port skew 0.504 ns, 55 of 55 items | whole sign-off of run 27 |
| static IR drop | at most 2% at 1.25 times the heavier load (1.6% at the load in sign-off) | VDD 0.613%, VSS 0.620% at the decode load (at most 1.6%); decode is the heavier load (82.466 mW against 50.227 mW for BIST) | whole sign-off and `make own-checks` of run 27 |
| idle cell power | at most 15% of full load | 12.59% of the decode load (decode 82.466 mW, BIST 50.227 mW) | `make own-checks` in run 27 |
| chain lengths | within 1% | 1,884 to 1,885 flops, 0.05% | `make own-checks` (scan rules) in run 27 |
| line and branch coverage | at least 90% | 99.47% of lines, 99.08% of branches | whole sign-off of run 27 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control | whole sign-off of run 27 |
| routed netlist equal to the RTL | proved | equivalent, scan_en low, with the sign-off's own equivalence check passing as well | `make equivalence` on run 27's netlist |
| DRC, LVS, antennas | clean | clean: the kit's main DRC rules (its extra rules left out, as configured), LVS, antennas, the router's checker | whole sign-off of run 27 |
| cells | about 110,000 | 134,936 synthesized | whole sign-off of run 27 |
| die area | at most 6.7 mm2 (outline goal) | 6.688 mm2 (2,947.52 um x 2,269.10 um), 62% | whole sign-off of run 27 |

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | algorithm, memory map, units, clocks, modes, test, cycle budget |
| [doc/interface.rst](doc/interface.rst) | ports, register map, resets, TAP, order of requests that meet |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, regions, power grid and feed points |
| [doc/integration.rst](doc/integration.rst) | how to connect and start the block |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test that covers each |
| [runs/README.rst](runs/README.rst) | table of runs and the record of each |
| [model/README.rst](model/README.rst) | reference model and statistics |
| [tools/README.rst](tools/README.rst) | the tools that run each step, with versions |

## Building and checking

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout, Python 3 with numpy, the
team's synthesis, layout, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst)), and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs: model self-test, sign-off of lock, design, bench and mutants, the flow at full size through detailed routing and the ECO stage, placed timing, the early sign-off, the floorplan check, the router's violation count, the routed-design checks and the equivalence proof |
| `make signoff` | every stage from synthesis to the GDS, the whole `signoff run`, then the project's checks (`make own-checks`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage, each saving its database under `build/elmali_fec/`; `final` runs the ECO stage and writes the GDS, netlist and scan definition to `build/elmali_fec/final/` |
| `make routed-checks` | on the final database, the worst setup and hold slack of every mode at both corners, constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies, unrouted nets and the global route's overflow against its derated capacity; each fails unless `signoff/pending` lists its key (`routed_setup_slack_func_slow` and the like). `make routed-checks-selftest` shows each check failing on a bad copy of the constraints, the database or the congestion report |
| `make equivalence` | proves the routed netlist equal to the RTL, with scan_en held low |
| `make equivalence-selftest` | the same proof on two netlist copies with a planted fault each, which must end not equivalent |
| `make own-checks` | on the final layout: scan shift, scan capture against the RTL, scan rules, reset, TAP, BIST, power, IR workload and macro clock checks, and the self-test of each |
| `make scan-rules` | chains, lockup latches, clocks, resets, clock gates and macro enables of a netlist and its scan definition in shift and capture; `make scan-rules-selftest` breaks each rule in a netlist copy |
| `make chain-report` | the flow's chain report, written from a scan definition (`SCANDEF=`) for a database that lacks it |
| `make model` | regenerates the bench cases and runs the model's self-test |
| `make bench` | the twelve bench runs through `signoff run --only bench` |
| `make picture` | the layout picture above |
| `make handoff` | the hand-off views below in `build/elmali_fec/handoff/`, from the flow's final results, and their checks; `HANDOFF_RESULTS=DIR HANDOFF_POWER=CONFIG` takes another layout's results and the sign-off configuration with its feed points, and `-j2` runs two sessions at a time |
| `make handoff-selftest` | each hand-off check on a faulty copy of its view, which it must fail |

Run `make ci` from the repository root; `.ci/run` installs what it needs and
calls it.

## Hand-off views

`make handoff` writes these views of the routed block for the chip's
integration. The checks and the comparison of the timing models with flat
timing are described in [runs/handoff_views.rst](runs/handoff_views.rst).

- `elmali_fec.gds`, the merged layout with the macros' and cells' own layouts
- `elmali_fec.v`, the final netlist
- `elmali_fec.scandef`, the 16 chains with their order, ports and lockup
  latches, and `elmali_fec_chains.txt`, a summary of them
- `elmali_fec.lef`, the abstract: signal pins on their sides on Metal2 to
  Metal5, Metal1 to Metal5 blocked over the die, and the supply pins on
  TopMetal1 at the ten feed points, with the rest of the straps blocked
- `lib/elmali_fec_MODE_CORNER.lib`, a timing model of each of the five modes
  at the slow and the fast corner
- `spef/elmali_fec_CORNER.spef`, the parasitics at both corners, which hold
  the same values because the kit's extraction rules have one model
- `sdc/elmali_fec_MODE.sdc`, the constraints of each mode with every value
  resolved and nothing sourced, for the block's own netlist and parasitics

The models' delay arcs carry no derates, so you apply the chip's derates to
them as to any cell. The reset inputs are bounded with
`-ignore_clock_latency`, and the models' recovery arcs count the block's clock
latency, so a bound of that kind at the chip reads the latency as margin
(2.42 ns on core_rst_n at the slow corner of run 27). You must shorten such a
bound by that latency, or time the resets flat.

On run 27 the views were built and their GDS, LEF, scan definition, SDC and
parasitics checks pass, and so does `make handoff-selftest`. The comparison
of the models with flat timing fails its 100 ps tolerance at 252 of 4,242
port slacks: the models read up to 0.22 ns worse than flat timing on the
`reg_*` outputs and up to 0.38 ns worse on `scan_en` setup in shift and
capture, and 0.24 ns better on `scan_en` hold in shift and capture. A black
box earns no credit for the clock path that launch and capture share inside
the block, which the longer trees of this layout make larger. You must not
take the models' `scan_en` hold slack as it stands; time scan_en flat
([runs/13_release_runs.rst](runs/13_release_runs.rst)).
