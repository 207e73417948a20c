# Timing repair after legalization

# Repair setup in every mode on the legal placement, which the stock flow leaves for after
# the clock tree, so that the placed timing is read on sized cells. Setup binds at the
# slow corner alone, and the fast scenes would double the memory.
set ::mode_corners slow
source $::env(DESIGN_HOME)/flow/modes.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0.0
detailed_placement
estimate_parasitics -placement
report_scene_slacks placed
report_tns -max -digits 3
