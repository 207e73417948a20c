# Macros, supplies and wires of a routed layout

proc figure {key value} {
  puts "routed: $key $value"
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [box_of [$block getCoreArea]]

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "routed: [llength $macros] macros, manufacturing grid [expr {$grid / $dbu}] um"
if {![llength $macros]} {
  error "routed: the layout has no macro"
}

# Check each macro's status, orientation, grid and place in the core. A quarter turn
# would run the macro's own metal across the router's preferred directions.
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [box_of [$inst getBBox]]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults "orientation [$inst getOrient]"
  }
  foreach value $box {
    if {$value % $grid} {
      lappend faults "edge at [expr {$value / $dbu}] um off the grid"
      break
    }
  }
  if {[lindex $box 0] < [lindex $core 0] || [lindex $box 1] < [lindex $core 1] ||
      [lindex $box 2] > [lindex $core 2] || [lindex $box 3] > [lindex $core 3]} {
    lappend faults "outside the core"
  }
  if {[llength $faults]} {
    incr illegal
    puts "routed: macro $name [join $faults {, }]"
  }
}

# Check the macros pairwise for overlap; edges that touch are allowed
set count [llength $macros]
for {set first 0} {$first < $count} {incr first} {
  set inst [lindex $macros $first]
  for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
    set other [lindex $macros $second]
    if {[overlaps [box_of [$inst getBBox]] [box_of [$other getBBox]]]} {
      incr illegal
      puts "routed: macro [$inst getName] overlaps [$other getName]"
    }
  }
}
figure illegal_macros $illegal

# Check that every supply pin is on a supply net of its own kind
set unconnected 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set fault "on no net"
    } elseif {[$net getSigType] ne $kind} {
      set fault "on [$net getName], a [$net getSigType] net"
    } else {
      continue
    }
    incr unconnected
    if {$unconnected <= 20} {
      puts "routed: supply pin [$inst getName]/[[$iterm getMTerm] getName] $fault"
    }
  }
}

# Collect each supply net's Metal1 rails and the vias that land on a macro's pin layer
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
set pin_layers {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      foreach {layer rect} [join [$iterm getGeometries]] {
        dict set pin_layers [$layer getName] 1
      }
    }
  }
}
set rails [dict create]
set landings [dict create]
foreach net $supply_nets {
  set name [$net getName]
  set shapes 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr shapes
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
        if {[dict exists $pin_layers $layer]} {
          dict lappend landings "$name $layer" [box_of $sbox]
        }
      } elseif {[[$sbox getTechLayer] getRoutingLevel] == 1} {
        dict lappend rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [list $name [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set pins 0
  foreach iterm [$net getITerms] {
    incr pins
    break
  }
  if {$pins && !$shapes} {
    incr unconnected
    puts "routed: supply net $name has pins and no special wiring"
  }
}

puts "routed: $supply_pins supply pins on [llength $supply_nets] supply nets"

# Check that the grid's vias land on each macro supply pin
set macro_pins 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr macro_pins
    set net_name [[$iterm getNet] getName]
    set reached 0
    foreach {layer rect} [join [$iterm getGeometries]] {
      set key "$net_name [$layer getName]"
      if {![dict exists $landings $key]} {
        continue
      }
      foreach landing [dict get $landings $key] {
        if {[overlaps $landing [box_of $rect]]} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      incr unconnected
      puts "routed: supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
    }
  }
}

puts "routed: $macro_pins macro supply pins checked for grid vias"

# Check that each row has a rail of one supply at its foot and of the other at its head
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [box_of [$row getBBox]]
  set ends {}
  foreach y [list [lindex $box 1] [lindex $box 3]] {
    set found ""
    if {[dict exists $rails $y]} {
      foreach net [lsort -unique [lmap rail [dict get $rails $y] {lindex $rail 0}]] {
        set reach [lindex $box 0]
        foreach rail [lsort -integer -index 1 [dict get $rails $y]] {
          if {[lindex $rail 0] eq $net && [lindex $rail 1] <= $reach} {
            set reach [expr {max($reach, [lindex $rail 2])}]
          }
        }
        if {$reach >= [lindex $box 2]} {
          set found $net
        }
      }
    }
    lappend ends $found
  }
  if {"" in $ends || [lindex $ends 0] eq [lindex $ends 1]} {
    incr unconnected
    if {$unconnected <= 40} {
      puts "routed: row [$row getName] rails [join [lmap end $ends {expr {$end eq "" ? "none" : $end}}] { and }]"
    }
  }
}
puts "routed: $rows rows checked for rails"
figure unconnected_supplies $unconnected

# Find signal nets with two or more pins and no wire
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} {
    continue
  }
  incr unrouted
  if {$unrouted <= 20} {
    puts "routed: net [$net getName] has no wire"
  }
}
puts "routed: $signal_nets signal nets"
figure unrouted_nets $unrouted
