# Clock-domain crossings

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
modes = ["func", "mbist", "tap"]
reason = "core_rst_n clears u_core_reset at once and is released through its two flops on core_clk. Test mode is held at 0 in these modes, so every core register takes the synchronized reset."

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1_q", "u_reg_reset.stage2_q"]
modes = ["func", "mbist", "tap"]
reason = "reg_rst_n clears u_reg_reset at once and is released through its two flops on reg_clk. Test mode is held at 0 in these modes, so every register of the register port takes the synchronized reset."

# TAP reset
[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_tap_ctrl.*"]
reason = "tap_trst_n clears every TAP register directly, with no synchronizer, as IEEE 1149.1 allows. TMS is high while TRST is released, so the controller stays in Test-Logic-Reset whichever TCK edge sees the release first. In that state ir and test_mode are loaded with their reset values, ir_shift and the data registers load only in the Capture and Shift states, bist_request is set only in Update-DR and tdo stays low. The other flops are the stages of u_status_sync and u_ack_sync, whose first stages take asynchronous inputs anyway and whose second stages see their reset value at the release."

# Register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.core_ack"]
reason = "request and core_ack are the four-phase handshake of the register bridge. Each is a single flop that holds its level until the other side's synchronized answer has been seen. request is taken on core_clk by u_reg_bridge.u_request_sync and core_ack on reg_clk by u_reg_bridge.u_ack_sync."

# TAP BIST request
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_ctrl.bist_request", "u_core_regs.u_tap_request_sync.stage2_q"]
reason = "bist_request is set on the falling TCK edge by an update of MBIST_CTRL with 1 and held until the TAP sees the acknowledge. u_core_regs.u_tap_request_sync takes it on core_clk, and its second stage is the acknowledge, which u_tap_ctrl.u_ack_sync takes back on tap_tck."

# BIST status to the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.mode_q", "u_core_regs.bist_done", "u_core_regs.bist_failed", "u_core_regs.bist_refused"]
reason = "BIST mode and the BIST_DONE, BIST_FAILED and BIST_REFUSED flags are single flops that u_tap_ctrl.u_status_sync takes on tap_tck for the MBIST_STATUS and MBIST_CTRL captures. BIST mode is held by case analysis in func and mbist, so it crosses only in the other modes. The four flags are synchronized separately and are read as independent status bits."

# Register bridge data
[[crossing]]
scheme = "qualified"
from = ["u_reg_file.hold_addr", "u_reg_file.hold_we", "u_reg_file.hold_wdata", "u_reg_bridge.params_held"]
to = ["u_core_regs.*"]
reason = "reg_file loads hold_addr, hold_we and hold_wdata in STATE_IDLE at the edge that raises core_start, and the bridge loads params_held with core_start, at the edge that raises request at the earliest. Neither is loaded again before reg_file has returned to STATE_IDLE, two cycles after done, and neither has a reset, so a register reset cannot change them during an access. They are therefore stable from when request rises until after the core has acknowledged. The core registers take them only with bus_valid, the access pulse that follows the rising edge of u_reg_bridge.u_request_sync."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_hold"]
to = ["u_reg_file.reg_rdata"]
reason = "core_hold is loaded with bus_rvalid at the core_clk edge that raises core_ack, is loaded again only by the next access, which needs a new request, and has no reset, so a core reset cannot change it while the register side takes it. reg_file takes it into reg_rdata only with done, which follows from u_reg_bridge.u_ack_sync."

# BIST results read through the TAP
[[crossing]]
scheme = "static"
from = ["u_*.u_collar.fail", "u_*.u_collar.fail_addr"]
to = ["u_tap_ctrl.status_shift"]
reason = "Each collar's fail flag and first failing address change only while BIST runs. bist_ctrl clears them a core_clk cycle after BIST mode rises and leaves BIST mode two cycles after the last compare, and they then stay until the next start or core reset. tap_ctrl masks them with busy_sync, its synchronized copy of BIST mode, so MBIST_STATUS captures zeros during a run and the settled results after it. The mask rises two to three TCK periods after a start. A start from the TAP is followed by an instruction scan of more than ten TCK periods before MBIST_STATUS can be captured, which is longer, and the specification gives the TAP the BIST control while it reads the status. A start from the register port less than three TCK periods before a capture would read old and cleared results mixed."

# Test mode
[[crossing]]
scheme = "static"
from = ["u_test_mode.u_buffer/X"]
reason = "Test mode is set by the TAP's SCAN_MODE instruction and is held by case analysis at this pin in every mode, at 0 in func, mbist and tap and at 1 in shift and capture, so no mode sees it change. The core takes it through u_core_regs.u_test_mode_sync to clear TABLES_VALID, and the bypass muxes of u_core_reset and u_reg_reset take it directly. It changes only around scan test, after which every register holds scan data, so the block must be reset and the tables loaded again before operation."

# Test modes: resets bypassed
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "Test mode bypasses u_core_reset and u_reg_reset, so that the tester drives core_rst_n and reg_rst_n straight to the asynchronous clears of every register of their domains. The resets are then inputs under the tester's control, and the check cannot follow a reset past a bypassed synchronizer."

# Test modes: functional inputs
[[crossing]]
scheme = "other"
from = ["in_valid", "in_data", "in_id", "in_first", "in_last", "out_ready", "reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["shift", "capture"]
reason = "The tester holds the functional inputs steady while it shifts and captures, so their paths are bounded by the tester period with no hold check. They reach the pin registers, and in_valid, in_first and out_ready also reach control registers of the core, as asynchronous inputs that do not change during a test."

# Test modes: one tester clock
[[crossing]]
scheme = "other"
from = ["u_reg_*"]
modes = ["shift", "capture"]
reason = "In shift and capture the tester drives core_clk and reg_clk from one source with the same waveform, and the mode's SDC times the paths between them with no exception. The register bridge's handshake, its held data and read data, and the chain ends on reg_clk registers that feed scan_out, which is timed against core_clk, are then ordinary synchronous paths."
