# Placed timing of one mode

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(MODE_SDC)
source [file join [file dirname [info script]] set_rc.tcl]

# Time on placement estimates, with the constraints' on-chip variation and ideal clocks
estimate_parasitics -placement

puts "Mode $::env(MODE)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3
