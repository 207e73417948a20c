# Clock trees from the ports: buffers, inverters and gates, with depth, gate above and driver
set block [ord::get_db_block]
set out [open $::env(WALK_FILE) w]
foreach port {core_clk reg_clk tap_tck} {
  set net [[$block findBTerm $port] getNet]
  set queue [list [list $net 0 free $port]]
  while {[llength $queue] > 0} {
    set item [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $item net depth gate parent
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        puts $out "$name\t$port\tbuffer\t$depth\t$gate\t$parent"
        foreach o [$inst getITerms] {
          if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
            lappend queue [list [$o getNet] [expr {$depth + 1}] $gate $name]
          }
        }
      } elseif {[regexp {^sg13g2_slgcp} $master] && $pin eq "CLK"} {
        puts $out "$name\t$port\tgate\t$depth\t$gate\t$parent"
        foreach o [$inst getITerms] {
          if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
            lappend queue [list [$o getNet] [expr {$depth + 1}] $name $name]
          }
        }
      } else {
        puts $out "$name\t$port\tsink:$pin\t$depth\t$gate\t$parent"
      }
    }
  }
}
close $out
puts "clock_walk: done"
