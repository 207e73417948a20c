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

The design is **not signed off**. The figures below come from run 11 (layout
of commit 0d2bee9) unless the table names another run; see
[runs/10_every_mode.rst](runs/10_every_mode.rst).

**RTL freeze is declared at commit f187821** (134,935 cells, 30,470
registers). Review row T4 (a first beat held through BIST) was fixed after
freeze under the change rule; synthesis of the current RTL gives 134,959
cells.

**Closed in this round:**

- The register port's crossing paths: every repair now times func, shift,
  capture, mbist and tap at both corners at once, and the reg_clk tree is
  delayed to the insertion delay of the core_clk registers it exchanges data
  with, so no capture hold buffer breaks the functional 8 ns bound (run 07:
  -5.70 ns). Crossings pass.
- The static drop: the grid's TopMetal1 pairs now start 28 um inside each
  edge; the sign-off reads VDD 0.53% and VSS 0.66% at the decode workload,
  against 1.6% (run 07: VSS 2.238%).
- Review T4, the routed-design checks in CI, the equivalence proof in CI
  (equivalent, where a read past the end of a vector in the RTL may give any
  value: [runs/eq_pairing.rst](runs/eq_pairing.rst)), the hand-off views
  (`make handoff`), and the production-test checks on the final netlist
  ([runs/production_test.rst](runs/production_test.rst), on run 07's
  netlist).

**Open**, each in `signoff/pending` with its figure and cause:

- Slack: setup -3.46 ns in func at the slow corner (payload-engine paths),
  recovery -2.90 ns and scan-enable setup -1.86 ns in capture into the write
  flops in the macros' strips, hold -0.17 ns at the fast corner.
- Electrical: 256 slew and 48 load misses, mostly long nets into the strips
  and a reset-tree branch.
- Clocks: port skew in shift and capture (the strips' flops hang on the
  macros' late gated branches) and clock slew at the typical corner.
- The outline goal of 6.7 mm2: three floorplans at the specified 62% did not
  route ([runs/09_outline_62.rst](runs/09_outline_62.rst)), so the block
  stays at 58%, 6.976 mm2, inside the die plan of 7 mm2.
- Global routing still overflows the derated capacity (38,525 tracks; the
  router leaves no violations).
- Placed slack in mbist and tap on ideal clocks, which the repair after the
  tree closes.

No whole sign-off has been run on run 11; the last whole run is that of run
07 ([runs/08_signoff_of_run_07.rst](runs/08_signoff_of_run_07.rst)), whose
figures are in `runs/signoff.csv`. `ELIM_COLS` is 40, the lowest accepted
value, because every accepted value synthesizes above the planned 110,000
cells ([runs/01_first_synthesis.rst](runs/01_first_synthesis.rst)); at 5%
overhead the reference model then fails 21% of K = 640 blocks with too many
inactive columns, against 0.1% at 64 columns.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| decode cycles, K = 640 with 672 symbols | at most 45,000 | 38,412 | bench `+test=workload`, run 06 |
| full BIST cycles, groups | at most 30,000, at most 4 | 21,593, 3 groups | bench `+test=bist`, run 06 |
| BIST passes and reports a planted fault on the final netlist | required | pass from the register port and the TAP; stuck cells in PAY1, LST2 and TUP1 and stuck data, address and mask pins in LOG0, DEG2 and DEG0 each reported at its expected address ([runs/production_test.rst](runs/production_test.rst)) | `make netlist-bist`, run 07 |
| setup and hold in every mode | clean | not met: setup -3.46 ns in func and -1.86 ns in capture at the slow corner, hold -0.17 ns at the fast corner, recovery -2.90 ns | `signoff run --only slack`, run 11 |
| static IR drop | at most 2% at 1.25 times the heavier load (1.6% at the load in sign-off) | VDD 0.53%, VSS 0.66% at the decode load, pass; decode is the heavier load (85.37 mW against 51.75 mW for BIST, run 07) | `signoff run --only ir`, run 11; `make ir-drop`, run 07 |
| idle cell power | at most 15% of full load | 12.98% (8.48 mW) | `make power`, run 07 |
| chain lengths | within 1% | 1,884 to 1,885 flops, 0.05% | `make check-floorplan`, run 11 |
| line and branch coverage | at least 90% | 99.47% of lines, 99.08% of branches | `signoff run --only coverage` on 4453115 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 on the default draw | `signoff run --only mutants` on 4453115 (frozen RTL) |
| routed netlist equal to the RTL | proved | equivalent, scan_en low (14 min at 8 threads with the reference build) | `make equivalence`, run 11 |
| cells | about 110,000 | 134,959 synthesized | `make synth`, run 11 |
| die area | within 7 mm2 (plan); at most 6.7 mm2 (outline goal) | 6.976 mm2 (3,008.96 um x 2,318.24 um): plan met, outline goal not met | `make floorplan`, run 11 |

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
| `make routed-checks` | on the final database, the worst setup and hold slack of every mode at both corners, constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies and unrouted nets; each fails unless `signoff/pending` lists its key (`routed_setup_slack_func_slow` and the like). `make routed-checks-selftest` shows each check failing on a bad copy of the constraints or the database |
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
(2.23 ns on core_rst_n at the slow corner of run 07). You must shorten such a
bound by that latency, or time the resets flat.
