# Port slacks of the loaded design

# Whether a path ends in a check or at a port. A bound with -from alone also ends paths at
# pins without a check, such as antenna diodes, which no timing model holds.
proc ends_in_check {pin} {
  if {[get_property $pin is_port]} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in {setup hold recovery removal}} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Worst slack of the paths from or to a port that end in a check, as timed and as a
# timing model can hold it, with the path's reconvergence credit on that second figure.
# The model holds the capture latency in its check arcs, so a bound that ignores it has
# it counted in. A port delay's reference pin lies inside the block, and flat timing
# credits the clock path that the pin shares with the path's own register (the 5% derates
# on the common part, 0.22 ns on reg_clk's delay line at the slow corner); the model
# holds the reference as a number at its clock pin and can earn no such credit, so the
# second figure is taken without it.
proc port_slack {port side} {
  set direction [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
  set sign [expr {$side eq "max" ? 1 : -1}]
  set worst none
  set counted none
  set counted_credit 0.0
  # Where a bound ignores the capture latency, the end that is worst with it counted in
  # need not be among the worst as timed (a reset reaches every register), so every end
  # is read
  set all_ends 200000
  foreach count [list 50 5000 $all_ends] {
    set ends [find_timing_paths $direction $port -path_delay $side -sort_by_slack \
      -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
    set latency_free 0
    foreach end $ends {
      if {![ends_in_check [get_property $end endpoint]]} {
        continue
      }
      set slack [expr {[get_property $end slack]}]
      set ignored 0.0
      if {[$end is_path_delay]} {
        set ignored [expr {1e9 * ([$end target_clk_arrival] - [$end target_clk_time] - [$end target_clk_delay])}]
        if {abs($ignored) > 0.0005} {
          set latency_free 1
        }
      }
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
      set credit [expr {1e9 * abs([$end check_crpr])}]
      set as_model [expr {$slack + $sign * $ignored - $credit}]
      if {$counted eq "none" || $as_model < $counted} {
        set counted $as_model
        set counted_credit $credit
      }
    }
    if {[llength $ends] >= $all_ends} {
      error "handoff: [get_full_name $port] has more than $all_ends ends, which are not all read"
    }
    if {$latency_free && [llength $ends] >= $count} {
      continue
    }
    if {$worst ne "none" || [llength $ends] < $count} {
      break
    }
  }
  if {$worst eq "none"} {
    return {none none none}
  }
  return [list [format %.4f $worst] [format %.4f $counted] [format %.4f $counted_credit]]
}

# Print setup and hold of every port but the clock sources
proc print_port_slacks {tag} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      puts "handoff: $tag port $name [port_slack $port max] [port_slack $port min]"
    }
  }
}
