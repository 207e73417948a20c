# Wire and via resistance

# The platform's wire values for estimates, then each via cut at the resistance of the
# technology LEF. The platform sets every cut to 2 ohms where the kit's LEF gives 20, and
# the sign-off's extraction takes the LEF's value: on run 17's routed nets over 50 fF the
# router's extraction read a median 2.4 times less resistance than the sign-off's, and the
# same once the cuts had 20 ohms.
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
source $platform_dir/setRC.tcl

# Read the cut resistances of the technology LEF
if {[info exists ::env(TECH_LEF)]} {
  set tech_lef $::env(TECH_LEF)
} else {
  set tech_lef $platform_dir/lef/sg13g2_tech.lef
}
set lef [open $tech_lef]
set layer ""
set cut_ohms [dict create]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cut_ohms $layer $ohms
  }
}
close $lef

# Set the cuts between routing layers on the technology, in ohms, which estimates and
# extraction both read
set count 0
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {![dict exists $cut_ohms $via]} {
    error "set_rc: no resistance for $via in $tech_lef"
  }
  [[ord::get_db_tech] findLayer $via] setResistance [dict get $cut_ohms $via]
  incr count
}
puts "set_rc: $count via layers at the technology LEF's resistance"

# Forecast estimates from the extraction rules, where the router offers it
if {[info exists ::env(ESTIMATE_TCL)] && $::env(ESTIMATE_TCL) ne ""} {
  source $::env(ESTIMATE_TCL)
}
