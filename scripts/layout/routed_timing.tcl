# Routed timing of one mode

proc figure {key value} {
  puts "routed: $key $value"
}

# Read both corners and the routed database
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
set mode $::env(MODE)
puts "routed: mode $mode from $::env(MODE_SDC)"

# Take the finish stage's parasitics where it wrote them, else extract the wires. This comes
# before the constraints, because the port delays follow the mean clock arrival.
source $::env(RC_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  puts "routed: parasitics from $::env(SPEF_FILE)"
  read_spef $::env(SPEF_FILE)
} else {
  puts "routed: parasitics extracted with $::env(RCX_RULES)"
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# Read the constraints and count their warnings. A get_ command that matches nothing only
# warns, so every warning here is taken as a constraint that matches nothing.
set ::clock_tree_built 1
puts "routed: reading $::env(MODE_SDC)"
sta::with_output_to_variable sdc_text {
  set ::sdc_failed [catch {read_sdc $::env(MODE_SDC)} ::sdc_error]
}
puts "routed: read $::env(MODE_SDC)"
if {$::sdc_failed} {
  puts -nonewline $sdc_text
  error "routed: $::env(MODE_SDC) stopped: $::sdc_error"
}
set warnings [regexp -all -line -nocase {^\s*(\[WARNING [A-Z]+-[0-9]+\]|Warning:)} $sdc_text]
puts -nonewline $sdc_text
figure unmatched_constraints_$mode $warnings
set_propagated_clock [all_clocks]

# Count endpoints that no constraint reaches
sta::with_output_to_variable endpoint_text {
  check_setup -verbose -unconstrained_endpoints
}
puts -nonewline $endpoint_text
if {[string trim $endpoint_text] eq ""} {
  set unconstrained 0
} elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $endpoint_text match unconstrained]} {
  error "routed: unparsed endpoint check: [string range $endpoint_text 0 200]"
}
figure unconstrained_endpoints_$mode $unconstrained

# Report the worst setup and hold slack at each corner, in ns
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {kind min_max} {setup max hold min} {
    set slack [expr {[sta::worst_slack_scene $scene $min_max] * 1e9}]
    if {abs($slack) > 1e6} {
      figure ${kind}_slack_${mode}_$corner none
    } else {
      figure ${kind}_slack_${mode}_$corner [format %.3f $slack]
    }
  }
}

# Show the worst endpoint of each path group
foreach corner {slow fast} {
  foreach min_max {max min} {
    puts "routed: worst $min_max endpoints at the $corner corner"
    report_checks -path_delay $min_max -scenes $corner -format end -group_path_count 1 -digits 3
  }
}
