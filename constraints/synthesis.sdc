# Synthesis constraints

# Synthesis times the functional mode with scan_en and the BIST mode flop left free, so
# that the BIST paths at 125 MHz are timed as well. The layout times every mode.
source constraints/clocks_func.sdc

# Hold test mode off, which keeps the reset synchronizers in the path
set_case_analysis 0 [get_pins u_test_mode.u_buffer/X]

source constraints/io_electrical.sdc
source constraints/io_ports.sdc
source constraints/io_scan_idle.sdc
source constraints/io_tap.sdc
source constraints/resets.sdc
source constraints/derates.sdc
