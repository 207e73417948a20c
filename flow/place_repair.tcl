# Timing repair after legalization

# Take the via cuts at the kit's resistance again, since this stage read the platform's
source $::env(LAYER_PARASITICS_FILE)

# Build the reset and scan-enable trees again from the legal placement. The trees drawn
# before global placement grouped their loads by where they stood then; placement moved
# them, and run 11's reset tree had leaf nets of 0.5 pF with a 6 ns slew (recovery
# -2.90 ns) and scan_en came 1.86 ns late in capture.
source $::env(DESIGN_HOME)/flow/buffer_tree.tcl
utl::info FLW 936 "Trees rebuilt from the placement: [rebuild_buffer_trees]."

# A buffer beside each signal pin, before legalization
source $::env(DESIGN_HOME)/flow/port_buffers.tcl
lassign [buffer_pins] moved added
utl::info FLW 948 "Pins: $moved buffers beside their pins, $added of them new."
global_connect
detailed_placement

# Repair setup in every mode on the legal placement, which the stock flow leaves for after
# the clock tree, so that the placed timing is read on sized cells. Setup binds at the
# slow corner alone, and the fast scenes would double the memory. Wires longer than
# MAX_WIRE_UM get buffers first (0 for none): the payload engine's write-data cones run
# 2 to 3 mm to the macro strips behind small gates, which repair missed on placement
# estimates and the crowded routed ECO could not mend (runs 11 and 14). A limit of 500 um
# (run 12) added 9,738 buffers here and 7,458 after the tree, whose churn raised global-
# route overflow; a wire is fastest with repeaters about 1,470 um apart at the slow corner.
set ::mode_corners slow
source $::env(DESIGN_HOME)/flow/modes.tcl
estimate_parasitics -placement
if {$::env(MAX_WIRE_UM) > 0} {
  repair_design -max_wire_length $::env(MAX_WIRE_UM) -verbose
}
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0.0
detailed_placement
estimate_parasitics -placement
report_scene_slacks placed
report_tns -max -digits 3
