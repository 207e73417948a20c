# Floorplan and scan check

source flow/scan_common.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc report {name passed figure} {
  global failures
  if {$passed} {
    puts [format "PASS %-22s %s" $name $figure]
  } else {
    puts [format "FAIL %-22s %s" $name $figure]
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / $dbu}
}

# Read the flow's settings
set settings [dict create]
set stream [open $::env(FLOW_CONFIG)]
foreach line [split [read $stream] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
set outline [dict create]
set stream [open $::env(OUTLINE_REPORT)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 2} {
    dict set outline {*}$line
  }
}
close $stream

# Outline and utilization
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
set target_aspect [dict get $settings FLOORPLAN_ASPECT_RATIO]
report outline [expr {abs($aspect / $target_aspect - 1) < 0.01}] \
  [format "core %.2f x %.2f um, aspect %.3f (target %s)" $core_width $core_height $aspect $target_aspect]

# Die within the die plan of 7 mm2
set die [$block getDieArea]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]] / 1e6}]
report die_area [expr {$die_area <= 7.0}] [format "die %.3f mm2 (plan 7 mm2)" $die_area]

set macro_area 0.0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set planned [expr {100.0 * [dict get $outline synthesized_cell_area_um2] / $free_area}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
report utilization [expr {abs($planned - $target) <= 1.0}] \
  [format "synthesized cells %.1f%% of the area beside the macros (target %s%%), placed cells %.1f%%" \
    $planned $target [expr {100.0 * $cell_area / $free_area}]]

# Macro regions and orientations
set regions {
  N1 R0 {u_pay0 u_pay1 u_pay2}
  N2 MX {u_pay3 u_pay4 u_pay5}
  N3 R0 {u_pay6 u_pay7}
  CENTRE MX {u_rip u_tup1}
  CENTRE R0 {u_tup0}
  S3 MX {u_log0 u_log1 u_col0 u_col1}
  S2 R0 {u_lst2 u_lst3 u_deg2 u_deg3}
  S1 MX {u_lst0 u_lst1 u_deg0 u_deg1}
}
set wrong {}
set found 0
foreach {region orient wrappers} $regions {
  set bottom 1e12
  set top -1e12
  foreach wrapper $wrappers {
    set inst [$block findInst $wrapper.u_macro]
    if {$inst eq "NULL"} {
      lappend wrong "$wrapper missing"
      continue
    }
    incr found
    if {[$inst getOrient] ne $orient} {
      lappend wrong "$wrapper [$inst getOrient]"
    }
    set bottom [expr {min($bottom, [microns [[$inst getBBox] yMin]])}]
    set top [expr {max($top, [microns [[$inst getBBox] yMax]])}]
  }
  puts [format "     region %-6s %s  y %.1f to %.1f um" $region $orient $bottom $top]
  dict set spans $region [list $bottom $top]
}
report macro_orientation [expr {[llength $wrong] == 0 && $found == 23 && [llength $macros] == 23}] \
  "$found of 23 by the region table [join $wrong {, }]"
set north_channel [expr {[lindex [dict get $spans N1] 0] - [lindex [dict get $spans N2] 1]}]
set south_channel [expr {[lindex [dict get $spans S2] 0] - [lindex [dict get $spans S1] 1]}]
set centre_band [expr {[lindex [dict get $spans N3] 0] - [lindex [dict get $spans S3] 1]}]
set channel [dict get $settings CHANNEL_HEIGHT]
report channels [expr {$north_channel >= $channel && $south_channel >= $channel}] \
  [format "north %.1f um, south %.1f um (at least %s), centre band %.1f um" \
    $north_channel $south_channel $channel $centre_band]

# Keep-outs: a placement blockage over each macro and its halo, and no cell inside it
set halo [dict get $settings MACRO_KEEPOUT]
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend blockages [$blockage getBBox]
  }
}
set unguarded {}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - round($halo * $dbu) + 1}]
  set y1 [expr {[$box yMin] - round($halo * $dbu) + 1}]
  set x2 [expr {[$box xMax] + round($halo * $dbu) - 1}]
  set y2 [expr {[$box yMax] + round($halo * $dbu) - 1}]
  set covered 0
  foreach guard $blockages {
    if {[$guard xMin] <= $x1 && [$guard yMin] <= $y1 && [$guard xMax] >= $x2 && [$guard yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unguarded [$macro getName]
  }
  dict set keepout [$macro getName] [list $x1 $y1 $x2 $y2]
}
foreach cell $cells {
  set box [$cell getBBox]
  foreach {name area} $keepout {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
    }
  }
}
report keepouts [expr {[llength $unguarded] == 0 && $intruders == 0}] \
  "halo $halo um, [expr {23 - [llength $unguarded]}] of 23 guarded, $intruders cells inside [join $unguarded {, }]"

# Pin sides by prefix
set die [$block getDieArea]
set sides {in_* west core_clk west core_rst_n west out_* east reg_* north tap_* south scan_* south}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  incr counted
  if {$side ne $expected} {
    lappend misplaced "$name $side"
  }
}
report pin_sides [expr {[llength $misplaced] == 0 && $counted > 0}] \
  "[expr {$counted - [llength $misplaced]}] of $counted on their side [join [lrange $misplaced 0 9] {, }]"

# Macro clocks: A_CLK and A_BIST_CLK of each macro on one net
set split {}
foreach macro $macros {
  set clock [[$macro findITerm A_CLK] getNet]
  set bist_clock [[$macro findITerm A_BIST_CLK] getNet]
  if {$clock eq "NULL" || $clock ne $bist_clock} {
    lappend split [$macro getName]
  }
}
report macro_clocks [expr {[llength $split] == 0 && [llength $macros] == 23}] \
  "[expr {[llength $macros] - [llength $split]}] of [llength $macros] macros with A_CLK and A_BIST_CLK on one net [join $split {, }]"

# Follow a chain link from a net through buffers and inverters to the next scan element,
# with the number of inversions on the way
proc next_links {net} {
  set links {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend links [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend links [list flop $inst $parity]
      } elseif {$pin eq "D" && $master eq "sg13g2_dllrq_1"} {
        lappend links [list lockup $inst $parity]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf_|dlygate)} $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending [list $out $parity]
        }
      } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending [list $out [expr {1 - $parity}]]
        }
      }
    }
  }
  return $links
}

# Scan chains: trace each from its input port
set lengths {}
set broken {}
set missing_lockups 0
set lockup_count 0
set bad_ends {}
set tap_on_chain 0
set on_chain 0
set inversions 0
for {set chain 0} {$chain < 64} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    break
  }
  set net [$port getNet]
  set length 0
  set clock ""
  set lockup_pending 0
  set last ""
  set done 0
  while {!$done} {
    if {$net eq "NULL"} {
      lappend broken "$chain open"
      break
    }
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend broken "$chain fans to [llength $links] after $length"
      break
    }
    lassign [lindex $links 0] kind item parity
    incr inversions $parity
    switch $kind {
      port {
        set done 1
      }
      lockup {
        incr lockup_count
        set lockup_pending 1
        set net [[$item findITerm Q] getNet]
      }
      flop {
        set flop_clock [clock_source [$item findITerm CLK]]
        if {$flop_clock eq "tap_tck"} {
          incr tap_on_chain
        }
        if {$clock ne "" && $flop_clock ne $clock && !$lockup_pending} {
          incr missing_lockups
        }
        set lockup_pending 0
        set clock $flop_clock
        set last $item
        incr length
        set net [[$item findITerm Q] getNet]
      }
    }
    if {$length > 1000000} {
      lappend broken "$chain loops"
      break
    }
  }
  if {$last ne "" && [string match *stage1_q* [$last getName]]} {
    lappend bad_ends "$chain ends on [$last getName]"
  }
  lappend lengths $length
  incr on_chain $length
}
set chain_count [llength $lengths]
set target_chains [dict get $settings SCAN_CHAINS]
report chain_count [expr {$chain_count == $target_chains && [llength $broken] == 0}] \
  "$chain_count chains (target $target_chains) [join $broken {, }]"
if {$chain_count > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  report chain_lengths [expr {$spread <= 1.0 && $shortest > 0}] \
    [format "%d to %d flops, spread %.2f%% (at most 1%%)" $shortest $longest $spread]
}
set scan_flops [llength [scan_flops]]
report chain_cover [expr {$on_chain == $scan_flops && $tap_on_chain == 0}] \
  "$on_chain of $scan_flops scan flops on chains, $tap_on_chain TAP flops on chains, $inversions inverting links"
report lockups [expr {$missing_lockups == 0}] \
  "$lockup_count lockup latches, $missing_lockups clock changes without one"
report chain_ends [expr {[llength $bad_ends] == 0}] \
  "[expr {$chain_count - [llength $bad_ends]}] of $chain_count chains end off a synchronizer's first stage [join $bad_ends {, }]"

# Scan enable: a buffer tree, no net over the fanout of eight
set scan_enable [[$block findBTerm scan_en] getNet]
set widest 0
set pending [list $scan_enable]
set tree_buffers 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr loads -1
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      lappend pending [[$inst findITerm [expr {[string match *inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
report scan_enable_tree [expr {$widest <= 8 && $tree_buffers > 0}] \
  "$tree_buffers buffers, largest fanout $widest (at most 8)"

# Routing layers: signals on Metal1 to Metal5
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
set off_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} {
        lappend off_layers "[$bterm getName] $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    if {$layer ni $allowed} {
      lappend off_layers "[$net getName] $layer"
      break
    }
  }
}
report routing_layers [expr {$low in $allowed && $high in $allowed && [llength $off_layers] == 0}] \
  "flow routes $low to $high, [llength $off_layers] pins or wires off Metal1 to Metal5 [join [lrange $off_layers 0 4] {, }]"

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
exit 0
