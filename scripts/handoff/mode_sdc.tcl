# Stand-alone constraints of one mode at both corners

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
source $::env(RC_FILE)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Either resolve the mode's own constraints and write them out, or read back a written file
# in a session that has none of the helper procedures
if {[info exists ::env(WRITE_SDC)] && $::env(WRITE_SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 6 $::env(WRITE_SDC)
  puts "handoff: $::env(WRITE_SDC) written from $::env(MODE_SDC)"
} else {
  sta::with_output_to_variable sdc_text {
    read_sdc $::env(MODE_SDC)
  }
  puts -nonewline $sdc_text
  set warnings [regexp -all -line -nocase {^\s*(\[WARNING [A-Z]+-[0-9]+\]|Warning:)} $sdc_text]
  puts "handoff: sdc warnings $warnings"
}

# Worst setup and hold slack at each corner, in ns
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {kind side} {setup max hold min} {
    set slack [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    puts "handoff: sdc $kind $corner [format %.4f $slack]"
  }
}
