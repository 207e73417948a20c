# Macro clocks ahead of their registers

# The SRAMs ask 0.36 to 0.41 ns of hold at their data, mask and address pins at the fast
# corner, against a clock-to-output of about 0.15 ns of the registers that drive them
# from the strip. With each macro's gated branch balanced, every such pin needed a delay
# cell (run 12: 3,755 hold buffers, most of them at the macros' pin edges, where global
# routing then overflowed). The macro sits only a level or two below its clock gate, so
# it cannot be clocked much earlier: instead the macro's clock pins get a buffer of their
# own at the gate's output, and the rest of the gated branch a chain of buffers behind
# the gate, until the registers that drive the macro are clocked MACRO_CLOCK_LEAD ns after
# it at the fast corner, where hold binds. The read path gains the same time; its capture flops keep the
# macro's 2.3 ns clock-to-output at the fast corner for hold. A lead of 0 leaves the tree
# as built.
set block [ord::get_db_block]
set lead $::env(MACRO_CLOCK_LEAD)
if {$lead <= 0} {
  utl::info FLW 984 "Macro clocks: left as the tree built them."
  return
}
set dbu [$block getDbUnitsPerMicron]

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc is_clock_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}
# The rising arrival of core_clk at a pin in the fast scene, early (min) or late (max)
proc arrival_of {pin_name {which max}} {
  sta::with_output_to_variable text {
    report_arrival -scene fast -digits 4 [get_pins $pin_name]
  }
  if {![regexp {\(core_clk \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text match early late]} {
    utl::error FLW 986 "Macro clocks: no core_clk arrival at $pin_name."
  }
  expr {$which eq "min" ? $early : $late}
}

# The earliest clock of the registers that drive a macro's inputs, against which the
# macro's latest clock is held
proc driver_clock {macro} {
  set earliest {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [string match *CLK $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver_inst [$iterm getNet]]
    if {$driver ne "NULL" && [[$driver getMaster] isSequential] && [$driver findITerm CLK] ne "NULL"} {
      set arrival [arrival_of [$driver getName]/CLK min]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  return $earliest
}

estimate_parasitics -placement
set master_clock [[ord::get_db] findMaster sg13g2_buf_8]
set master_delay [[ord::get_db] findMaster sg13g2_buf_4]
set branches {}
# The macros first: the loop below destroys tree cells, which a list of every instance
# would still hold
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set net [[$macro findITerm A_CLK] getNet]
  set leaf $net
  if {$net ne [[$macro findITerm A_BIST_CLK] getNet]} {
    utl::error FLW 980 "Macro clocks: $name has A_CLK and A_BIST_CLK on different nets."
  }
  set before [arrival_of $name/A_CLK]
  # Up the branch to the clock gate's output
  set parity 0
  while {1} {
    set driver [net_driver_inst $net]
    if {$driver eq "NULL" || ![is_clock_repeater $driver]} {
      break
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "NULL" || $parity || ![[$driver getMaster] isSequential] && ![string match *lgcp* [[$driver getMaster] getName]]} {
    utl::warn FLW 981 "Macro clocks: $name is not behind a clock gate; left as built."
    continue
  }
  set gate $driver
  set top $net
  lassign [$gate getLocation] gx gy

  # The macro's own buffer at the gate
  set label [regsub -all {[^A-Za-z0-9]} [string map {.u_macro {}} $name] _]
  set buffer [odb::dbInst_create $block $master_clock macro_clock_$label]
  set own [odb::dbNet_create $block clknet_macro_$label]
  $own setSigType CLOCK
  [$buffer findITerm A] connect $top
  [$buffer findITerm X] connect $own
  $buffer setLocation $gx $gy
  $buffer setPlacementStatus PLACED
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$macro findITerm $pin]
    $iterm disconnect
    $iterm connect $own
  }
  # The tree cells that drove only the macro now drive nothing: take them out, up the
  # branch (run 16 kept 23 such leaf inverters, each a driver without a load)
  while {$leaf ne $top} {
    set leaf_loads 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        incr leaf_loads
      }
    }
    set driver [net_driver_inst $leaf]
    if {$leaf_loads > 0 || $driver eq "NULL" || ![is_clock_repeater $driver]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    set leaf $above
  }

  # The rest of the branch, which the delay stages will drive
  set loads {}
  foreach iterm [$top getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  dict set branches $name [list $macro $top $loads $gx $gy $label $before]
}
utl::info FLW 985 "Macro clocks: [dict size $branches] macros on buffers of their own at their gates."

# Delay the rest of each branch, in two passes: a first estimate at 0.06 ns a buffer (fast
# corner), then what is still short
set delays [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  dict for {name branch} $branches {
    lassign $branch macro top loads gx gy label before
    set macro_clock [arrival_of $name/A_CLK]
    set registers [driver_clock $macro]
    if {$registers eq ""} {
      continue
    }
    set short [expr {$macro_clock + $lead - $registers}]
    set count [expr {$short > 0 ? int(ceil($short / 0.06)) : 0}]
    set have [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0}]
    set count [expr {min($count, 16 - $have)}]
    for {set i 0} {$i < $count} {incr i} {
      # A new stage between the gate's output and the branch
      set index [expr {$have + $i}]
      set stage [odb::dbInst_create $block $master_delay macro_delay_${label}_$index]
      set out [odb::dbNet_create $block clknet_macro_delay_${label}_$index]
      $out setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
      }
      [$stage findITerm A] connect $top
      [$stage findITerm X] connect $out
      $stage setLocation $gx $gy
      $stage setPlacementStatus PLACED
      set loads [list [$stage findITerm A]]
    }
    dict set delays $name [expr {$have + $count}]
    dict set branches $name [list $macro $top $loads $gx $gy $label $before]
  }
  detailed_placement
}
estimate_parasitics -placement
dict for {name branch} $branches {
  lassign $branch macro top loads gx gy label before
  set registers [driver_clock $macro]
  utl::info FLW 982 [format "Macro clocks: %-16s clock %.3f ns (was %.3f), its registers from %s ns, %d delay buffers." \
    $name [arrival_of $name/A_CLK] $before [expr {$registers eq "" ? "-" : [format %.3f $registers]}] \
    [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0}]]
}

# Advance each gate by its chain. Behind the chain the macro's registers come after the
# rest of the core_clk registers too: in capture, where nearly every register is a port
# register, run 23's strip registers came up to 0.87 ns after the mean at the slow corner,
# against 0.6 ns. Each gate therefore takes its clock from higher up the tree, about the
# chain's delay earlier at the slow corner, through an even number of inverters, so that
# its registers come back to the mean and the macro stays ahead of them.
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The net for a gate among the given net and those that repeaters of the same kind as its
# own drive from the same net: the nearest one with room below the fanout limit, unless a
# full one lies more than 250 um nearer, whose repeater is then copied for the gate; NULL
# if none
proc nearest_net {net gate} {
  set driver [net_driver_inst $net]
  if {$driver eq "NULL" || ![is_clock_repeater $driver]} {
    return NULL
  }
  set kind [string match sg13g2_inv_* [[$driver getMaster] getName]]
  set parent [[$driver findITerm A] getNet]
  lassign [$gate getLocation] gx gy
  set nearest NULL
  set nearest_distance -1
  set closest NULL
  set closest_distance -1
  foreach iterm [$parent getITerms] {
    set other [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_clock_repeater $other]} {
      continue
    }
    if {[string match sg13g2_inv_* [[$other getMaster] getName]] != $kind} {
      continue
    }
    set output NULL
    foreach other_iterm [$other getITerms] {
      if {[$other_iterm isOutputSignal]} {
        set output [$other_iterm getNet]
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$closest_distance < 0 || $distance < $closest_distance} {
      set closest $output
      set closest_distance $distance
    }
    if {[input_loads $output] >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $output
      set nearest_distance $distance
    }
  }
  set reach [expr {250 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$closest ne "NULL" && $closest ne $nearest && ($nearest eq "NULL" || $nearest_distance - $closest_distance > $reach)} {
    set copy [clone_driver $closest]
    if {$copy ne "NULL"} {
      return $copy
    }
  }
  return $nearest
}

# A copy of a full net's repeater, beside it and driven from the same net, with a net of
# its own for the gates that find no room; NULL where the driving net is full as well
proc clone_driver {net} {
  set block [ord::get_db_block]
  set driver [net_driver_inst $net]
  if {$driver eq "NULL" || ![is_clock_repeater $driver]} {
    return NULL
  }
  set parent [[$driver findITerm A] getNet]
  if {[input_loads $parent] >= $::env(CTS_CLUSTER_SIZE)} {
    return NULL
  }
  set index [incr ::macro_clock_clones]
  set clone [odb::dbInst_create $block [$driver getMaster] macro_clock_clone_$index]
  set output [odb::dbNet_create $block clknet_macro_clone_$index]
  $output setSigType CLOCK
  [$clone findITerm A] connect $parent
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $output
    }
  }
  lassign [$driver getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return $output
}
set ::macro_clock_clones 0

proc slow_arrival {pin_name} {
  sta::with_output_to_variable text {
    report_arrival -scene slow -digits 4 [get_pins $pin_name]
  }
  if {![regexp {\(core_clk \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text match early late]} {
    return ""
  }
  return $late
}
estimate_parasitics -placement
set advanced 0
set fed {}
dict for {name branch} $branches {
  lassign $branch macro top loads gx gy label before
  if {![dict exists $delays $name] || [dict get $delays $name] == 0} {
    continue
  }
  set gate [net_driver_inst $top]
  set chain_end [slow_arrival macro_delay_${label}_0/X]
  set gate_out [slow_arrival [$gate getName]/GCLK]
  set gate_clock [slow_arrival [$gate getName]/CLK]
  if {$chain_end eq "" || $gate_out eq "" || $gate_clock eq ""} {
    utl::warn FLW 987 "Macro clocks: no slow arrival along the chain of $name; its gate stays."
    continue
  }
  set target [expr {$gate_clock - ($chain_end - $gate_out)}]

  # Up the tree to the earliest net of the same polarity that is not before the target
  set clock_iterm [$gate findITerm CLK]
  set leaf [$clock_iterm getNet]
  set current $leaf
  set parity 0
  set best NULL
  set best_arrival $gate_clock
  while {1} {
    set driver [net_driver_inst $current]
    if {$driver eq "NULL" || ![is_clock_repeater $driver]} {
      break
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set above [[$driver findITerm A] getNet]
    if {$parity == 0} {
      set arrival [slow_arrival [$driver getName]/A]
      if {$arrival eq "" || $arrival < $target} {
        break
      }
      # Take a net of this level near the gate, the ancestor or a sibling of the same
      # polarity that the same kind of repeater drives from the same net, so that the gate
      # gets its whole advance on a short wire. A wire across the die slows the far gates'
      # clocks by its slew, and their registers then break the port skew bound in capture.
      # A full net takes no gate, since the fanout limit binds, and taking the next net
      # down instead gives up the advance.
      set candidate [nearest_net $above $gate]
      if {$candidate eq "NULL" && [input_loads $above] < $::env(CTS_CLUSTER_SIZE)} {
        set candidate $above
      }
      if {$candidate eq "NULL"} {
        set candidate [clone_driver $above]
      }
      if {$candidate ne "NULL"} {
        set best $candidate
        set best_arrival $arrival
      }
    }
    set current $above
  }
  if {$best eq "NULL"} {
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  lappend fed $best
  incr advanced
  utl::info FLW 988 [format "Macro clocks: %-16s gate clocked %.3f ns earlier at the slow corner (chain %.3f ns)." \
    $name [expr {$gate_clock - $best_arrival}] [expr {$chain_end - $gate_out}]]

  # Take out the repeaters that now drive nothing
  while {$leaf ne $best} {
    set leaf_loads 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        incr leaf_loads
      }
    }
    set driver [net_driver_inst $leaf]
    if {$leaf_loads > 0 || $driver eq "NULL" || ![is_clock_repeater $driver]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    set leaf $above
  }
}
# Strengthen the repeaters above each moved gate. The tree sized them for the load they
# had: on run 34 a buf_1 took three gates and their wire, 0.20 pF, and put 1.1 ns into the
# degree macros' branches (port skew 1.28 ns in capture).
set strengthened 0
foreach net [lsort -unique $fed] {
  while {1} {
    set driver [net_driver_inst $net]
    if {$driver eq "NULL" || ![is_clock_repeater $driver]} {
      break
    }
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$driver getMaster] getName] match kind drive] && $drive < 8} {
      $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
      incr strengthened
    }
    set net [[$driver findITerm A] getNet]
  }
}
utl::info FLW 989 "Macro clocks: $advanced gates clocked earlier by their chains, $::macro_clock_clones repeaters copied for room, $strengthened repeaters above them strengthened."
estimate_parasitics -placement
dict for {name branch} $branches {
  lassign $branch macro top loads gx gy label before
  set registers [driver_clock $macro]
  utl::info FLW 990 [format "Macro clocks: %-16s clock %.3f ns at the fast corner, its registers from %s ns." \
    $name [arrival_of $name/A_CLK] [expr {$registers eq "" ? "-" : [format %.3f $registers]}]]
}
