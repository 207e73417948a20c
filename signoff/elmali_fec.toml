include = ["signoff/elmali_fec.limits.toml", "signoff/crossings.toml"]
design = "design.json"

[files]
synth = "build/elmali_fec/synth/elmali_fec.v"
def = "build/elmali_fec/final/elmali_fec.def"
gds = "build/elmali_fec/final/elmali_fec.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to reg_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# DRC with the kit's main rules, as a release of over 10,000 cells runs it; with the extra
# rules beside the rest, a whole run of this die ran out of memory
[decks]
extra_rules = false

# Feed points: the chip's TopMetal2 taps on the block's TopMetal1 straps, as the grid
# script places them (five a rail)
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
sources.VDD = [["TopMetal1", 765.91, 572.67], ["TopMetal1", 2221.57, 572.67], ["TopMetal1", 1493.74, 1134], ["TopMetal1", 765.91, 1695.33], ["TopMetal1", 2221.57, 1695.33]]
sources.VSS = [["TopMetal1", 725.475, 592.67], ["TopMetal1", 2181.135, 592.67], ["TopMetal1", 1453.305, 1154], ["TopMetal1", 725.475, 1715.33], ["TopMetal1", 2181.135, 1715.33]]

[[extra_bench]]
top = "elmali_fec_extra_tb"
files = ["tb/elmali_fec_monitor.sv", "tb/elmali_fec_extra_tb.sv"]
plusargs = ["+test=host_parameters", "+test=full_core", "+test=tap_paths", "+test=bist_faults", "+test=bist_race",
            "+test=bist_first_beat"]

[[coverage.exclude]]
module = "bist_ctrl"
text = ["default: begin"]
reason = "state is only ever assigned the six state codes 0 to 5, each an item of the case, so the default item for codes 6 and 7 is a defensive default that no input reaches"

[[coverage.exclude]]
module = "fec_core"
text = ["default: ;"]
reason = "launching is clear after reset and is set only together with a launch_phase of PHASE_LISTS to PHASE_OUTPUT, each an item of the case, so its empty default is never taken"

[[coverage.exclude]]
module = "fec_core"
text = ["default: begin"]
reason = "phase is only ever assigned the ten phase codes 0 to 9, each an item of the case, so the default item for codes 10 to 15 is a defensive default that no input reaches"

[[coverage.exclude]]
module = "payload_engine"
text = ["default: state <= STATE_IDLE;"]
reason = "state is only ever assigned the seventeen state codes 0 to 16, each an item of the case, so the default item for codes 17 to 31 is a defensive default that no input reaches"

[[extra_bench]]
top = "elmali_fec_handshake_tb"
files = ["tb/elmali_fec_monitor.sv", "tb/elmali_fec_handshake_tb.sv"]
plusargs = ["+test=tables_cleared", "+test=back_to_back"]

[[extra_bench]]
top = "elmali_fec_tap_walk_tb"
files = ["tb/elmali_fec_tap_walk_tb.sv"]
plusargs = ["+test=walk"]

# Behaviour across idle periods, which the clock gates between blocks must keep: exact CYCLES,
# results read once after a quiet wait, registers and BIST across long gaps, beats in bursts
[[extra_bench]]
top = "elmali_fec_idle_tb"
files = ["tb/elmali_fec_monitor.sv", "tb/elmali_fec_idle_tb.sv"]
plusargs = ["+test=cycles_exact", "+test=results_quiet", "+test=idle_registers", "+test=idle_bist",
            "+test=skid_bursts"]

# Sink stalls long enough for the output unit to hold four whole symbols, which must then come
# out on consecutive edges
[[extra_bench]]
top = "elmali_fec_output_stall_tb"
files = ["tb/elmali_fec_monitor.sv", "tb/elmali_fec_output_stall_tb.sv"]
plusargs = ["+test=stall_bursts"]

# Requests that meet at a block start or across a core reset: a COMMIT in the cycle that a
# block takes the waiting set, and a TAP BIST request held with TCK stopped through core resets
[[extra_bench]]
top = "elmali_fec_order_tb"
files = ["tb/elmali_fec_monitor.sv", "tb/elmali_fec_order_tb.sv"]
plusargs = ["+test=commit_at_start", "+test=tap_start_reset"]

# Production-test checks, each on a final netlist with one planted fault. The netlist copy in
# the run's build is changed in place, so the command reads it at its usual path.
[[fault]]
name = "stuck_macro_data_pin"
needs = ["build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v"]
build = "python3 scripts/netlist/netlist_variant.py build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v tie-pin --instance u_lst1.u_macro --pin A_DIN --bit 21 --value 0"
command = "make netlist-bist"
says = "macro 9 (LST1) reported failing"

[[fault]]
name = "inverted_xor_lane"
needs = ["build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v", "build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/elmali_fec.scandef"]
build = "python3 scripts/netlist/netlist_variant.py build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v invert-data --instance u_fec_core.u_payload_engine.u_lanes.sum[5]"
command = "make scan-capture"
says = "u_fec_core.u_payload_engine.u_lanes.sum[5]: expected"

[[fault]]
name = "clock_gate_test_pin_low"
needs = ["build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v", "build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/elmali_fec.scandef"]
build = "python3 scripts/netlist/netlist_variant.py build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v tie-pin --instance u_pay0.u_clock_gate.u_cell --pin SCE --value 0"
command = "make scan-rules"
says = "scan-rules: clock_gates FAIL"

[[fault]]
name = "tap_tdi_stuck"
needs = ["build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v"]
build = "python3 scripts/netlist/netlist_variant.py build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v tie-input --port tap_tdi --value 0"
command = "make tap-sim"
says = "tap: MISMATCH IDCODE"

[[fault]]
name = "short_scan_chain"
needs = ["build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v", "build/elmali_fec/flow/reports/ihp-sg13g2/elmali_fec/base/scan_chains.txt"]
build = "python3 scripts/netlist/netlist_variant.py build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v build/elmali_fec/flow/results/ihp-sg13g2/elmali_fec/base/6_final.v skip-scan-flop --chain 9 --depth 100"
command = "make scan-sim"
says = "MISMATCH: length"
