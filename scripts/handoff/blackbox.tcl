# Black-box port timing of one mode at one corner

source [file join [file dirname [info script]] ports.tcl]

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_liberty $::env(LIB_FILE)
read_verilog $::env(TOP_VERILOG)
link_design $::env(TOP_NAME)

read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

print_port_slacks blackbox
