# Timing model of one mode at one corner

source [file join [file dirname [info script]] load.tcl]

# Read the mode without port drivers, which the model would otherwise count into its arcs
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN_NAME) $::env(LIB_FILE)
puts "handoff: $::env(LIB_FILE) written for $::env(MODE) at the $::env(CORNER) corner"
