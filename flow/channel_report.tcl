# Region density and channel tracks

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

proc span {wrappers edge} {
  set block [ord::get_db_block]
  set values {}
  foreach wrapper $wrappers {
    lappend values [[[$block findInst $wrapper.u_macro] getBBox] $edge]
  }
  if {$edge in {yMin xMin}} {
    return [tcl::mathfunc::min {*}$values]
  }
  tcl::mathfunc::max {*}$values
}

# Measure the bands of the region table from the placed macros
set bands [list \
  N1 [span {u_pay0 u_pay1 u_pay2} yMin] [$core yMax] \
  CN [span {u_pay3 u_pay4 u_pay5} yMax] [span {u_pay0 u_pay1 u_pay2} yMin] \
  N2_N3 [span {u_pay6 u_pay7} yMin] [span {u_pay3 u_pay4 u_pay5} yMax] \
  CENTRE [span {u_log0 u_log1} yMax] [span {u_pay6 u_pay7} yMin] \
  S2_S3 [span {u_lst2 u_lst3} yMin] [span {u_log0 u_log1} yMax] \
  CS [span {u_lst0 u_lst1} yMax] [span {u_lst2 u_lst3} yMin] \
  S1 [$core yMin] [span {u_lst0 u_lst1} yMax]]

# Sum cell and macro area in each band
foreach {band bottom top} $bands {
  dict set cells $band 0.0
  dict set macros $band 0.0
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  foreach {band bottom top} $bands {
    set low [expr {max([$box yMin], $bottom)}]
    set high [expr {min([$box yMax], $top)}]
    if {$high <= $low} {
      continue
    }
    set area [expr {double([$box dx]) * ($high - $low) / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set macros $band [expr {[dict get $macros $band] + $area}]
    } elseif {![$master isFiller]} {
      dict set cells $band [expr {[dict get $cells $band] + $area}]
    }
  }
}
puts "Region density (cells over the area beside the macros):"
foreach {band bottom top} $bands {
  set area [expr {[$core dx] * double($top - $bottom) / $dbu / $dbu}]
  set free [expr {$area - [dict get $macros $band]}]
  puts [format "  %-7s y %7.1f to %7.1f um  cells %9.0f um2  free %9.0f um2  density %5.1f%%" \
    $band [expr {$bottom / $dbu}] [expr {$top / $dbu}] [dict get $cells $band] $free \
    [expr {$free > 0 ? 100.0 * [dict get $cells $band] / $free : 0}]]
}

# Route globally and count the wires that cross each channel on its horizontal layers
global_route -allow_congestion -verbose
foreach {channel bottom top} [list \
    north [span {u_pay3 u_pay4 u_pay5} yMax] [span {u_pay0 u_pay1 u_pay2} yMin] \
    south [span {u_lst0 u_lst1} yMax] [span {u_lst2 u_lst3} yMin]] {
  foreach share {0.25 0.5 0.75} {
    set cut [expr {[$core xMin] + $share * [$core dx]}]
    foreach layer {Metal3 Metal5} {
      dict set used $layer 0
    }
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni {Metal3 Metal5}} {
          continue
        }
        set box [$guide getBox]
        if {[$box xMin] <= $cut && [$box xMax] > $cut && [$box yMax] > $bottom && [$box yMin] < $top} {
          dict incr used $layer
        }
      }
    }
    set tracks [expr {int(($top - $bottom) / $dbu / 0.42)}]
    foreach layer {Metal3 Metal5} {
      puts [format "Channel %-5s at %3.0f%% of the width, %s: %4d wires over %4d tracks, %5.1f%%" \
        $channel [expr {100 * $share}] $layer [dict get $used $layer] $tracks \
        [expr {100.0 * [dict get $used $layer] / $tracks}]]
    }
  }
}
