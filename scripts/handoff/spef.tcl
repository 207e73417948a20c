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

# Read it back and count the drivers that it leaves without full parasitics
read_spef $::env(SPEF_FILE)
sta::with_output_to_variable annotation {
  report_parasitic_annotation
}
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation match missing partial]} {
  error "handoff: no annotation count for $::env(SPEF_FILE)"
}
puts "handoff: spef $corner unannotated drivers $missing, partly annotated $partial"
if {$missing + $partial > 0} {
  error "handoff: $::env(SPEF_FILE) leaves [expr {$missing + $partial}] drivers without full parasitics"
}
