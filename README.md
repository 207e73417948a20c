# elmali-fec

elmali-fec is the Raptor erasure decoder (IETF RFC 5053) of a mobile
broadcast receiver, built as one flat hard block, `elmali_fec`, on IHP SG13G2
at 125 MHz with 23 single-port SRAM macros, scan, memory BIST and an IEEE
1149.1 TAP. It takes a block's encoding symbols over a 64-bit valid/ready
stream, recovers the block by peeling with inactivation and Gaussian
elimination in a flop array, and sends the K source symbols out over a second
64-bit stream.

![routed layout](doc/layout.png)

The layout of run 32 (release 1.1): macros, cells and signal routing, with
the TopMetal straps and supply wires hidden, drawn by `make picture`.

## Status

**Release 1.1 is commit c22b34b, and it is signed off.** A whole `make
signoff` from a clean checkout of that commit (run 32, with `--record`) gave
`SIGNOFF PASS elmali_fec: 29 passed` (the lock comparison, the frozen and
rebuilt lists, the levels and the record check had nothing to judge there),
and the project's checks on its final netlist and database all passed;
`make handoff` and `make handoff-selftest` passed on the same checkout
([runs/14_pin_buffers_and_route_capacity.rst](runs/14_pin_buffers_and_route_capacity.rst)).
Its figures are in `runs/signoff.csv`. Release 1.0 (commit db4c8bd, run 27,
[runs/13_release_runs.rst](runs/13_release_runs.rst)) was signed off too; its
hand-off models missed their comparison with flat timing, which release 1.1
closes. The sign-off command `signoff` is the tool that this sign-off needs;
the run table in [runs/README.rst](runs/README.rst) lists every run.

Since release 1.1 the flow has changed in one place: the macro clock step
gives the repeaters above each clock gate that it moves at least drive 8
(commit 873447e). On release 1.1's flow it strengthens none (read on run
32's clock tree and on a rebuild to the clock tree stage), so the current
commit builds release 1.1's layout and the figures below hold for it
([runs/15_strip_selects_and_north_rows.rst](runs/15_strip_selects_and_north_rows.rst)).

**RTL freeze is declared at commit f187821** (134,935 cells, 30,470
registers). Review row T4 (a first beat held through BIST) was fixed after
freeze under the change rule; synthesis of the current RTL gives 134,936
cells (run 32).

**Closed in this round** (runs 28 to 32,
[runs/14_pin_buffers_and_route_capacity.rst](runs/14_pin_buffers_and_route_capacity.rst)):

- The hand-off models against flat timing: every one of the 4,242 port
  slacks of the ten models lies within the 100 ps tolerance on run 32 (mean
  difference 2.2 to 3.6 ps, worst 66 ps on `tap_trst_n` setup). Flat timing
  had credited the clock path that a port's reference pin shares with its
  register (0.22 ns on the `reg_*` ports), which no model can hold: that
  credit is now counted out of the flat slack and shown. `scan_en` had no
  buffer at its pin and 0.54 pF of wire behind it, which a model sees as one
  lump (0.38 ns off): each signal pin but the clocks' now has a buffer beside
  it, and the largest input load is 0.054 pF (review T20).
- The fanout of the macro clock gates' nets: the gates moved up the tree had
  loaded one net with 13 pins against 8; a full net now gives way to a
  sibling with room or to a copy of its repeater; port skew in capture is
  0.375 ns (0.504 ns on run 27).
- Global routing's capacity: placement keeps a 30% reserve, global routing
  takes what detailed routing was seen to fill (70% of Metal2, 85% of Metal3
  to Metal5; review T21), and its overflow is now a figure of the routed
  checks.

**Open**, none of them a sign-off item:

- Global routing still reports 13,468 tracks over that derated capacity on
  run 32 (38,537 at the 30% reserve on run 27), in the gaps of the north
  rows and along the channels; every gcell edge keeps free tracks and
  detailed routing ends with no violation. It stands in `signoff/pending`
  with four attempts (runs 28 to 30 and 33 to 41); the ECO repairs on
  extracted wires, not on global routes. Holding each macro's request
  selects in its strip took it to 10,911 and 11,641 tracks (runs 34 and 41),
  but those layouts missed the sign-off's clocks check, so the strips keep
  only their port registers (review T22).
- The router's own reading after the ECO keeps +0.148 ns of hold at the
  fast corner against its 0.15 ns margin; the sign-off reads +0.109 ns.
- The design review rows are listed with the run that covers each in
  [doc/design_review.rst](doc/design_review.rst).

`ELIM_COLS` is 40, the lowest accepted value, because every accepted value
synthesizes above the planned 110,000 cells
([runs/01_first_synthesis.rst](runs/01_first_synthesis.rst)); at 5%
overhead the reference model then fails 21% of K = 640 blocks with too many
inactive columns, against 0.1% at 64 columns.

## Targets

Figures come from the whole sign-off of run 32 (clean checkout of commit
c22b34b, release 1.1,
[runs/14_pin_buffers_and_route_capacity.rst](runs/14_pin_buffers_and_route_capacity.rst))
and the project's checks of the same run, unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| decode cycles, K = 640 with 672 symbols | at most 45,000 | 38,412 | bench `+test=workload`, whole sign-off of run 32 |
| full BIST cycles, groups | at most 30,000, at most 4 | 21,593, 3 groups | bench `+test=bist`, whole sign-off of run 32 |
| BIST passes and reports a planted fault on the final netlist | required | pass from the register port and the TAP; stuck cells in PAY1, LST2 and TUP1 and stuck data, address and mask pins in LOG0, DEG2 and DEG0 each reported at its expected address | `make own-checks` in run 32 |
| setup and hold in every mode | clean | met: setup +0.344 ns (func, mbist and tap at the slow corner), hold +0.109 ns (func at the fast corner), 99 of 99 items | whole sign-off of run 32 |
| slew, capacitance, fanout | clean | clean: 46 of 46 items | whole sign-off of run 32 |
| clock slew and port skew | within the sign-off's bounds | met: clock slew 77 ps at the typical corner (at most 150), port skew 0.375 ns (at most 0.6), 55 of 55 items | whole sign-off of run 32 |
| static IR drop | at most 2% at 1.25 times the heavier load (1.6% at the load in sign-off) | VDD 0.593%, VSS 0.608% at the decode load (at most 1.6%); decode is the heavier load (82.416 mW against 49.835 mW for BIST) | whole sign-off and `make own-checks` of run 32 |
| idle cell power | at most 15% of full load | 12.23% of the decode load (decode 82.416 mW, BIST 49.835 mW) | `make own-checks` in run 32 |
| chain lengths | within 1% | 1,884 to 1,885 flops, 0.05% | `make own-checks` (scan rules) in run 32 |
| line and branch coverage | at least 90% | 99.47% of lines, 99.08% of branches | whole sign-off of run 32 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control | whole sign-off of run 32 |
| routed netlist equal to the RTL | proved | equivalent, scan_en low, with the sign-off's own equivalence check passing as well | `make equivalence` on run 32's netlist |
| DRC, LVS, antennas | clean | clean: the kit's main DRC rules (its extra rules left out, as configured), LVS, antennas, the router's checker | whole sign-off of run 32 |
| cells | about 110,000 | 134,936 synthesized | whole sign-off of run 32 |
| die area | at most 6.7 mm2 (outline goal) | 6.688 mm2 (2,947.52 um x 2,269.10 um), 62% | whole sign-off of run 32 |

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
(2.21 ns on core_rst_n at the slow corner of run 32). You must shorten such a
bound by that latency, or time the resets flat. A port's budget counts from
the mean clock arrival at the port registers, a pin inside the block; flat
timing credits the clock path that this pin shares with the path's own
register, and a model cannot, so the models read the `reg_*` ports up to
0.19 ns worse than flat timing at the slow corner.

On run 32 (a clean checkout of release 1.1, `make -j2 handoff`) every view
was built and every check passed: GDS (60 of 60 cells and macros), LEF (273
signal pins on their sides, 10 supply pins at the feed points), the 16
chains, the five SDC files read back alone, the parasitics, and the models
against flat timing, all 4,242 port slacks within 100 ps once the
reconvergence credit is taken out of the flat figure (mean difference 2.2 to
3.6 ps a model, worst 66 ps on `tap_trst_n` setup). `make handoff-selftest`
passed on the same views
([runs/14_pin_buffers_and_route_capacity.rst](runs/14_pin_buffers_and_route_capacity.rst)).
