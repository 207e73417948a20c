# ECO on the routed database

# Time the routed wires in every mode with the tree built
set ::clock_tree_built 1
source $::env(DESIGN_HOME)/flow/modes.tcl

# Extract with the sign-off's slow wire capacitance, which binds setup and the limits.
# The sign-off reads the same rules with capacitance 12% higher at the slow corner and 12%
# lower at the fast one; hold, at the fast corner, keeps the ECO's hold margin.
set eco_rules $::env(RESULTS_DIR)/eco_slow_wires.rules
exec python3 $::env(DESIGN_HOME)/flow/scale_rules.py $::env(RCX_RULES) $eco_rules \
  --resistance 1.0 --capacitance $::env(SLOW_WIRE_CAPACITANCE)
set ::env(RCX_RULES) $eco_rules

# Report slack and limits on the extracted wires. The extraction reaches the timer only
# with -for_timing; without it the timer and the repairs fell back to placement estimates,
# which missed the detours of long routes and left 1,579 slew misses for sign-off.
proc eco_report {title} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -exact -for_timing
  puts "ECO: $title"
  report_scene_slacks $title
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_limits_$title.rpt
  set report [open $::env(REPORTS_DIR)/eco_limits_$title.rpt]
  set misses [regexp -all {VIOLATED} [read $report]]
  close $report
  puts "ECO: $misses slew and load misses $title"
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

# Repair slew and load limits, setup and hold on extracted parasitics of the routed
# wires, in every scene at once, so that no hold buffer breaks another mode's setup; each
# round routes its changes, extracts again and is undone if it loses. Run 11 repaired on
# global-route estimates, which missed the detours that the router then drew: -1.58 ns
# after the ECO by its own extraction, -3.46 ns at sign-off. Setup moves no cells: a pass
# that did moved thousands in the crowded channels, whose nets then left shorts when they
# were routed again. The extraction already has the slow corner's capacitance; the setup
# margin covers what routing the last round's changes costs, and the hold margin the fast
# corner's lighter wires.
remove_fillers
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
repair_routed_timing -rounds $::env(ECO_ROUNDS) \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] \
  -repair_args {-skip_pin_swap -skip_gate_cloning -skip_cell_moves} \
  -design_args [list -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt]

# Take out the cells that a round left driving nothing, and route their input nets
# again. Run 25 kept one such buffer (max_cap46808), a cell without a function whose
# output net has no parasitics for the hand-off.
set block [ord::get_db_block]
set dangling {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
    continue
  }
  set outputs 0
  set driven 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      incr driven
    }
  }
  if {$outputs > 0 && $driven == 0} {
    lappend dangling $inst
  }
}
if {[llength $dangling]} {
  global_route -start_incremental
  set inputs {}
  foreach inst $dangling {
    puts "ECO: [$inst getName] drives nothing and is removed"
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        lappend inputs $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
  }
  foreach net [lsort -unique $inputs] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_cleanup_drc.rpt -verbose 0
}
puts "ECO: [llength $dangling] cells without a load removed"

# Mend what the router left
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
