# Timing repair against the built tree

source $::env(DESIGN_HOME)/flow/clock_balance.tcl

# Read every mode again with the tree built, so that the port delays count from the
# mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(DESIGN_HOME)/flow/modes.tcl
source $::env(DESIGN_HOME)/flow/macro_clocks.tcl
estimate_parasitics -placement
report_scene_slacks tree
report_checks -path_delay min -format full_clock_expanded -digits 3

# Buffer the nets whose loads moved with the tree, among them the clock gates' test
# enables, then repair setup and hold in every scene and legalize
repair_design_helper
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_scene_slacks repaired
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
utl::info FLW 963 "Repair: $hold_buffers hold buffers."
