# Abstract of the routed block

read_db $::env(ODB_FILE)

# Block each routing layer in use over the whole die
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
puts "handoff: $::env(LEF_FILE) written"

# List the die and the pins as the database holds them, for the abstract's check
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set listing [open $::env(PINS_FILE) w]
set die [$block getDieArea]
puts $listing "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $listing [format "pin %s %s %s %g %g %g %g" [$bterm getName] [$bterm getIoType] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}
close $listing
puts "handoff: $::env(PINS_FILE) written"
