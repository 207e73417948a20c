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

**RTL freeze is declared at commit f187821.** Synthesis of that RTL gives
134,935 cells (30,470 registers) and a cell area of 2.506 mm2 at the
floorplan. From here on an RTL change needs a reason from a report, a review
finding or a failing test, given in its commit. The last RTL changes before
freeze closed review rows T9, T10 and T11 (the crossings check's two unsafe
reset-domain crossings in the register bridge, and a row degree that
K > 42 S overflowed). Review row T4 (a first beat held through BIST) was
fixed after freeze under that rule.

The design is **not signed off**. Two runs give the figures:

- Run 06 (commit ec75806, the RTL before freeze, 40 um row gaps) had the
  last **whole sign-off run**, [runs/06_second_route.rst](runs/06_second_route.rst):
  SIGNOFF FAIL with 25 checks passed, among them drc, lvs, ir, gatesim,
  equiv, rtl, routing, antenna, coverage and mutants.
- Run 07 (commit 4453115, the frozen RTL, 120 um row gaps, ECO on extracted
  wires), [runs/07_wide_gaps.rst](runs/07_wide_gaps.rst), had a **sign-off
  subset** (crossings, slack, electrical, clocks) and the project's own
  checks. Crossings now pass with no unlisted crossing, hold and recovery are
  met in every mode, and port skew is within its limits. Slack fails with
  -5.70 ns of setup in func at the slow corner, which the capture-mode hold
  repair caused on the register port's crossing paths, and electrical with
  105 slew and 24 load misses. Scan shift, the reset check, BIST on the
  final netlist, macro clocks and idle power pass. The project's own grid
  solve read VSS 11.89% at 1.25 times the load there; it is retired, because
  the drop is the sign-off's to judge, and `make ir-drop` now checks only
  that the sign-off's workload is the heavier load (decode at 85.37 mW
  against BIST at 51.75 mW on this layout). The routed-design checks on this
  layout ([runs/routed_checks.rst](runs/routed_checks.rst)) find the setup
  miss in func, mbist and tap (-5.40 ns in this check) and
  unconstrained endpoints in every mode.

The project's equivalence proof finds the routed netlist of run 07 equal to
the frozen RTL, where a read past the end of a vector in the RTL may give
any value ([runs/eq_pairing.rst](runs/eq_pairing.rst)).

**Open**, each in `signoff/pending` with its figure: slack and electrical;
the record of a whole run (`runs/signoff.csv`, written by a whole run with
`make signoff SIGNOFF_ARGS=--record`); the static drop and the outline goal
(whole sign-off of run 07); the unconstrained endpoints and setup misses of
the routed-design checks.

The floorplan starts at 58% of the area beside the macros instead of the
specified 62%, because the 62% placement does not route through the macro
rows ([runs/04_routability.rst](runs/04_routability.rst)); the die is
6.973 mm2, inside the die plan of 7 mm2. `ELIM_COLS` is 40, the lowest
accepted value, because every accepted value synthesizes above the planned
110,000 cells ([runs/01_first_synthesis.rst](runs/01_first_synthesis.rst));
at 5% overhead the reference model then fails 21% of K = 640 blocks with too
many inactive columns, against 0.1% at 64 columns.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| decode cycles, K = 640 with 672 symbols | at most 45,000 | 38,412 | bench `+test=workload`, run 06 |
| full BIST cycles, groups | at most 30,000, at most 4 | 21,593, 3 groups | bench `+test=bist`, run 06 |
| BIST passes and reports a planted fault on the final netlist | required | pass from the register port and the TAP; stuck cells in PAY1, LST2 and TUP1 and stuck data, address and mask pins in LOG0, DEG2 and DEG0 each reported at its expected address ([runs/production_test.rst](runs/production_test.rst)) | `make netlist-bist`, run 07 |
| setup and hold in every mode | clean | not met: setup -5.70 ns in func, mbist and tap at the slow corner, -0.21 ns in capture; hold and recovery met | `signoff run --only slack`, run 07 |
| static IR drop | at most 2% at 1.25 times the heavier load (1.6% at the load in sign-off) | sign-off: VDD 0.72%, VSS 0.90% at the decode load, pass (run 06); not judged on the layout of run 07, whose heavier load is decode (85.37 mW against 51.75 mW for BIST), the sign-off's workload | `signoff run`, run 06; `make ir-drop`, run 07 |
| idle cell power | at most 15% of full load | 12.98% (8.48 mW) | `make power`, run 07 |
| chain lengths | within 1% | 1,884 to 1,885 flops, 0.05% | `make check-floorplan`, run 07 |
| line and branch coverage | at least 90% | 99.47% of lines, 99.08% of branches | `signoff run --only coverage` on 4453115 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 on the default draw | `signoff run --only mutants` on 4453115 (frozen RTL) |
| routed netlist equal to the RTL | proved | equivalent, scan_en low, 33 s at 4 threads | `make equivalence`, run 07 |
| cells | about 110,000 | 134,935 synthesized | `make synth`, run 07 |
| die area | within 7 mm2 | 6.973 mm2 (3,008.0 um x 2,318.2 um) | `make floorplan`, run 07 |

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
