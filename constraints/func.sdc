# Functional mode

source constraints/clocks_func.sdc

# Hold test mode off, which keeps the reset synchronizers in the path
set_case_analysis 0 [get_pins u_test_mode.u_buffer/X]

# Hold scan shift off, as the tester never raises scan_en in operation
set_case_analysis 0 [get_ports scan_en]

# Hold BIST off, so that the macros' BIST ports are idle, in the controller's mode flop and
# its copies at the macros
set_case_analysis 0 [get_pins {u_bist_ctrl.mode_q*/Q}]
set_case_analysis 0 [get_pins {u_*.mode_here*/Q}]

source constraints/io_electrical.sdc
source constraints/io_ports.sdc
source constraints/io_scan_idle.sdc
source constraints/io_tap.sdc
source constraints/resets.sdc
source constraints/derates.sdc
