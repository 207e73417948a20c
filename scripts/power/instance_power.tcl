# Power of one activity window by instance

source [file join [file dirname [info script]] load.tcl]

# Write each instance's power, its clock pin's toggle density and the nets around it
set corner [sta::cmd_corner]
set stream [open $::env(INSTANCE_FILE) w]
set count 0
foreach inst [get_cells *] {
  set power [sta::instance_power $inst $corner]
  set clock_pin ""
  set clock_density ""
  set clock_net ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      set clock_pin [get_property $pin lib_pin_name]
      set clock_density [lindex [get_property $pin activity] 0]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set clock_net [get_full_name $net]
      }
    }
  }
  set output_net ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set output_net [get_full_name $net]
      break
    }
  }
  set sequential [expr {[get_property $inst is_sequential] ? 1 : 0}]
  puts $stream [join [list [get_full_name $inst] [get_property $inst ref_name] $sequential {*}$power \
    $clock_pin $clock_density $clock_net $output_net] "\t"]
  incr count
}
close $stream
puts "instance_power: $count instances"

# Walk the clock trees in the same session
source [file join [file dirname [info script]] clock_walk.tcl]
