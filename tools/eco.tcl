# ECO on the routed database

# Time the routed wires in every mode with the tree built
set ::clock_tree_built 1
source $::env(DESIGN_HOME)/flow/modes.tcl

# Report slack and limits on the extracted wires. The extraction reaches the timer only
# with -for_timing; without it the timer and the repairs fell back to placement estimates,
# which missed the detours of long routes and left 1,579 slew misses for sign-off.
proc eco_report {title} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  puts "ECO: $title"
  report_scene_slacks $title
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_limits_$title.rpt
  puts "ECO: [exec grep -c VIOLATED $::env(REPORTS_DIR)/eco_limits_$title.rpt] slew and load misses $title"
}
eco_report before

# Keep the registers, the clock gates and the clock trees as routed. A resized flop or
# clock cell takes its clock net with it into the reroute, and on the crowded database
# of run 11 the rerouted clock nets detoured: hold fell from -0.02 to -0.73 ns in every
# mode, behind PAY7's clock gate.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set on_clock [expr {[$master isSequential]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]])} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "ECO: $kept registers and clock cells kept as routed"

# Note every cell's place and master, to find the nets that the repairs touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew and load limits, setup and hold on the routed parasitics, in every scene
# at once, so that no hold buffer breaks another mode's setup. Setup moves no cells: a
# pass that did moved thousands in the crowded channels, whose nets then left shorts
# when they were routed again.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
detailed_placement

# Take the wires off every net of a new, moved or resized cell, then route them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# Repair antennas on the rerouted nets, and mend what the router left
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}
set left [finish_route]
puts "ECO: $left router markers left"

# Fill and connect the supplies again
filler_placement $::env(ECO_FILL_CELLS)
global_connect

# Time the result
eco_report after
if {$left > 0} {
  utl::error FLW 970 "ECO: $left router markers left on the routed database."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
