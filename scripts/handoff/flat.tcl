# Flat port timing of one mode at one corner

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] ports.tcl]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Write the constraints as read, with each port delay's reference pin
write_sdc -digits 6 $::env(RESOLVED_SDC)

# Give the clock arrival at each reference pin, early and late, for the black-box top
set resolved [open $::env(RESOLVED_SDC)]
set text [read $resolved]
close $resolved
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference match name
  set pin [get_pins $name]
  puts "handoff: reference $name [format %.4f [get_property $pin arrival_min_rise]] [format %.4f [get_property $pin arrival_max_rise]]"
}

print_port_slacks flat
