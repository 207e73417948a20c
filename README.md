# elmali-fec

elmali-fec is the Raptor erasure decoder (IETF RFC 5053) of a mobile
broadcast receiver, built as one flat hard block, `elmali_fec`, on IHP SG13G2
at 125 MHz with 23 single-port SRAM macros, scan, memory BIST and an IEEE
1149.1 TAP. It takes a block's encoding symbols over a 64-bit valid/ready
stream, recovers the block by peeling with inactivation and Gaussian
elimination in a flop array, and sends the K source symbols out over a second
64-bit stream.

![routed layout](doc/layout.png)

The layout of run 47 (release 1.3): macros, cells and signal routing, with
the TopMetal straps and supply wires hidden, drawn by `make picture`.

## Status

**Release 1.3 is commit 77fd72f, and it is signed off.** A whole `make
THREADS=8 signoff SIGNOFF_ARGS=--record` of a clean checkout of that commit
(run 47) gave `SIGNOFF PASS elmali_fec: 29 passed` (the lock comparison, the
frozen and rebuilt lists, the levels and the record check had nothing to
judge there), the project's checks on its final netlist and database all
passed (`own-checks: PASS`), the routed netlist was proved equal to the RTL,
and `make handoff` and `make handoff-selftest` passed on the same checkout
([runs/17_request_order.rst](runs/17_request_order.rst)). Its figures are in
`runs/signoff.csv`. The sign-off command `signoff` is the tool that this
sign-off needs; the run table in [runs/README.rst](runs/README.rst) lists
every run. The commits after 77fd72f add records, documents and comments
only, and build the same layout.

Release 1.3 repairs two defects of release 1.2's RTL. A `COMMIT` whose
strobe met the edge at which a block took the waiting set was acknowledged
and lost, so the host's next block was never taken. A BIST request that the
TAP held with `tap_tck` stopped started BIST again after every core reset,
which left the tables holding BIST patterns. `SET_WAITING` now clears at the
edge that copies the set, and the core takes a TAP start only after it has
seen the request low since its reset. The request-order bench
(`tb/elmali_fec_order_tb.sv`, `+test=commit_at_start` and
`+test=tap_start_reset`) fails on release 1.2's RTL and passes on release
1.3's. The layout is rebuilt from the RTL; no ECO script or patch is part
of it. The flow's macro clock step now hangs each macro's clock gate on the
nearest tree net of the level it needs, because the new placement had put
the west macros' gates on a net across the die (port skew 0.683 ns on run
45, 0.438 ns on run 47).

**Release 1.2 is commit 6df88ec** (run 44,
[runs/16_idle_power.rst](runs/16_idle_power.rst)) and **release 1.1 is
commit c22b34b** (run 32,
[runs/14_pin_buffers_and_route_capacity.rst](runs/14_pin_buffers_and_route_capacity.rst)),
both signed off with the same limits. To rebuild one, check out its commit
into a clean folder and run `make THREADS=8 signoff` there. Release 1.0 is
commit db4c8bd (run 27, [runs/13_release_runs.rst](runs/13_release_runs.rst)).

**RTL freeze is declared at commit f187821.** The clock gates of release 1.2,
the BIST mode copies and the request-order repairs of release 1.3 were
changed after freeze under the change rule, with the idle power breakdown of
release 1.1, the sign-off's tap-mode setup report of run 42 and the
request-order bench's failures on release 1.2 as their reasons.

**Open**, none of them a sign-off item:

- Global routing reports 10,994 tracks over its derated capacity on run 47
  (12,686 on run 44, 13,468 on run 32), in the gaps of the north rows and
  along the channels; every gcell edge keeps free tracks and detailed
  routing ends with no violation. It stands in `signoff/pending` with four
  attempts (runs 28 to 30 and 33 to 41).
- Mutants: the default draw of run 47 caught 27 of 30 and 18 of 20 (bars 26
  and 14), with the same survivors as release 1.2. Of the survivors, 9 and
  19 are proved to change no output, 20 is caught by the idle power check,
  and 95 and 105 are backed by lockstep runs that compare every output at
  every edge, not by a proof. The second draw (`--seed 2`, run on release
  1.2's RTL) catches 27 of 30 and 19 of 20 with the output stall bench; its
  survivors 0, 10, 18 and 93 are traced but backed by no proof or test
  ([runs/03_mutant_harness.rst](runs/03_mutant_harness.rst)).
- The request-order bench finds the colliding cycle of a `COMMIT` and a
  block start by sweeping the first beat over 30 offsets at one clock phase,
  with `ELIM_COLS` 40 only. A TAP update made so shortly before a core reset
  that the core has not taken it, which the interface lists as ignored, is
  not exercised.
- Review row G8: TUP0 and TUP1 stay clocked while TABLES_VALID is clear and
  nothing runs, which costs nothing in the measured idle window.
- The design review rows are listed with the run that covers each in
  [doc/design_review.rst](doc/design_review.rst).

`ELIM_COLS` is 40, the lowest accepted value, because every accepted value
synthesizes above the planned 110,000 cells
([runs/01_first_synthesis.rst](runs/01_first_synthesis.rst)); at 5%
overhead the reference model then fails 21% of K = 640 blocks with too many
inactive columns, against 0.1% at 64 columns.

## Targets

Figures come from the whole sign-off of run 47 (clean checkout of commit
77fd72f, release 1.3, [runs/17_request_order.rst](runs/17_request_order.rst))
and the project's checks of the same run, unless the row names another run.
Release 1.2's figure stands beside each.

| target | limit | measured (release 1.3) | release 1.2 (run 44) |
|---|---|---|---|
| decode cycles, K = 640 with 672 symbols | at most 45,000 | 38,412 (bench `+test=workload`) | 38,412 |
| full BIST cycles, groups | at most 30,000, at most 4 | 21,593, 3 groups (bench `+test=bist`) | 21,593, 3 groups |
| BIST passes and reports a planted fault on the final netlist | required | pass from the register port and the TAP; stuck cells and stuck data, address and mask pins each reported at the expected address (`make own-checks`) | pass |
| setup and hold in every mode | clean | met: setup +0.253 ns (func, mbist and tap at the slow corner), hold +0.127 ns (fast corner), 99 of 99 items | +0.347 ns, +0.107 ns |
| slew, capacitance, fanout | clean | clean: 46 of 46 items | clean |
| clock slew and port skew | within the sign-off's bounds | met: clock slew 80 ps at the typical corner (at most 150), port skew 0.438 ns (at most 0.6), 55 of 55 items | 76 ps, 0.387 ns |
| static IR drop | at most 2% at 1.25 times the heavier load (1.6% at the load in sign-off) | VDD 0.468%, VSS 0.452% at the decode load; decode is the heavier load (79.441 mW against 48.052 mW for BIST) | 0.487%, 0.502% |
| idle cell power | at most 15% of full load; release target 6% | 4.65% of the decode window's cells (idle 2.761 mW, decode 59.414 mW, `make power`) | 4.42% (2.648 of 59.941 mW) |
| decode cell power | not above release 1.1's 62.384 mW | 59.414 mW (`make power`); the sign-off's `power_mw` on its decode workload 101.420 mW | 59.941 mW; 101.885 mW |
| chain lengths | within 1% | 1,886 to 1,887 flops, 0.05% (`make own-checks`) | 1,886 to 1,887 |
| line and branch coverage | at least 90% | 99.56% of lines, 99.10% of branches | 99.56%, 99.10% |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 in control | 27 of 30, 18 of 20 |
| routed netlist equal to the RTL | proved | equivalent, scan_en low (`make equivalence`), with the sign-off's own equivalence check passing as well | equivalent |
| DRC, LVS, antennas | clean | clean: the kit's main DRC rules (its extra rules left out, as configured), LVS, antennas, the router's checker | clean |
| cells | about 110,000 | 134,557 synthesized, 30,500 registers | 134,784, 30,497 |
| die area | at most 6.7 mm2 (outline goal) | 6.685 mm2 (2,946.08 um x 2,269.10 um), 62% | 6.688 mm2 |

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
| `make power` | decode, idle and BIST power on the final layout from the bench's activity, against the specification's idle limit of 15%, release 1.2's idle target of 6% and release 1.1's decode cell power; `make power-selftest` shows each judgement failing on a bad input |
| `make power-breakdown` | the idle window's power by instance, summed by unit, clock, clock-tree position and depth, and clock gate, in `build/power/idle/breakdown.txt` |
| `make -C tests/proofs` | proofs that mutants 9 and 19 change no output; its `selftest` target shows each proof failing on a real change |
| `make -C tests/lockstep` | lockstep runs of mutants 95 and 105 against the unchanged design, comparing every output at every edge; its `selftest` target shows a real fault being found |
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
(2.21 ns on core_rst_n at the slow corner of run 32, release 1.1). You must shorten such a
bound by that latency, or time the resets flat. A port's budget counts from
the mean clock arrival at the port registers, a pin inside the block; flat
timing credits the clock path that this pin shares with the path's own
register, and a model cannot, so the models read the `reg_*` ports up to
0.19 ns worse than flat timing at the slow corner.

On run 47 (a clean checkout of release 1.3, `make THREADS=8 handoff`) every
view was built and every check passed: GDS (60 of 60 cells and macros), LEF
(273 signal pins on their sides, 10 supply pins at the feed points), the 16
chains (30,185 flops, 5 lockup latches), the five SDC files read back alone,
the parasitics, and the models against flat timing, all 4,242 port slacks
within 100 ps once the reconvergence credit is taken out of the flat figure
(mean difference 1.4 to 2.7 ps a model, worst 55 ps on `tap_trst_n` setup).
`make handoff-selftest` passed on the same views
([runs/17_request_order.rst](runs/17_request_order.rst)). The views of
release 1.2 (run 44) are recorded in
[runs/16_idle_power.rst](runs/16_idle_power.rst), those of release 1.1 (run
32) in
[runs/14_pin_buffers_and_route_capacity.rst](runs/14_pin_buffers_and_route_capacity.rst).
