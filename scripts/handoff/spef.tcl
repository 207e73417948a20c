# Parasitics of the routed database

set corner $::env(CORNER)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Extract and write, unless only an existing file is to be checked
if {![info exists ::env(CHECK_ONLY)] || $::env(CHECK_ONLY) eq ""} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_FILE)
  puts "handoff: $::env(SPEF_FILE) written at the $corner corner"
}

# Read it back and count the drivers that it leaves without full parasitics. A driver whose
# net has no load has no parasitics to give; it is named, and left out of the count.
read_spef $::env(SPEF_FILE)
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
  $annotation match missing missing_list partial partial_list]} {
  error "handoff: no annotation count for $::env(SPEF_FILE)"
}
set unloaded {}
foreach pin_name [concat $missing_list $partial_list] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "handoff: unannotated driver $pin_name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$loads == 0} {
    lappend unloaded $pin_name
  }
}
set missing [expr {$missing + $partial - [llength $unloaded]}]
puts "handoff: spef $corner drivers without full parasitics $missing, drivers without a load [llength $unloaded] [join $unloaded { }]"
if {$missing > 0} {
  error "handoff: $::env(SPEF_FILE) leaves $missing loaded drivers without full parasitics"
}
