# Port flops at the macro pins and the block's edges

# Keep each macro's read-data capture flops and its address, data, mask and enable
# flops in a strip in front of its pin edge. The read leaves about 0.7 ns for wire and
# skew after the macro's clock-to-output, which a flop placed among its readers misses,
# and a write flop placed among its sources drives the whole way to the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[$block getCoreArea] yMin]
set depth [expr {$row_height * $::env(CAPTURE_STRIP_ROWS)}]

# Round a height to the nearest row boundary on the given side
proc row_edge {y side row_origin row_height} {
  set rows [expr {double($y - $row_origin) / $row_height}]
  set rows [expr {$side eq "up" ? ceil($rows) : floor($rows)}]
  expr {$row_origin + $row_height * int($rows)}
}

set total 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set flops {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      set other_pin [[$other getMTerm] getName]
      if {[string match A_DOUT* $pin] && $other_pin eq "D"} {
        lappend flops $inst
      }
      if {[regexp {^A_(ADDR|DIN|BM|WEN|MEN|REN)} $pin] && $other_pin eq "Q"} {
        lappend flops $inst
      }
    }
  }
  # The registers on the macro's gated clock, and its clock gate, go with them, so that
  # the gated branch stays at the macro. In run 11 one enable flop left in the open drew
  # the branch 450 um away and back, and the branch arrived 2 ns after the mean.
  set clock_net [[$macro findITerm A_CLK] getNet]
  if {$clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $macro} {
        continue
      }
      if {[$iterm isOutputSignal] || [[$inst getMaster] isSequential]} {
        lappend flops $inst
      }
    }
  }
  set flops [lsort -unique $flops]
  if {![llength $flops]} {
    continue
  }

  # Strip below the macro where its pins face south, above it where they face north
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set bottom [row_edge [expr {[$box yMax] + $halo}] up $row_origin $row_height]
    set top [expr {$bottom + $depth}]
  } else {
    set top [row_edge [expr {[$box yMin] - $halo}] down $row_origin $row_height]
    set bottom [expr {$top - $depth}]
  }
  set name "capture_[regsub -all {[^A-Za-z0-9]} [$macro getName] _]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  incr total [llength $flops]
}
utl::info FLW 940 "Capture: $total flops kept in front of their macros' pins."

# Keep the flops at the symbol ports in strips along the west and east edges, across the
# band between the inner macro rows that holds the pins. An output flop placed among the
# payload macros left 2.5 mm of wire to its pin, against 4.2 ns of the period.
set core [$block getCoreArea]
set band_bottom [[[$block findInst u_log0.u_macro] getBBox] yMax]
set band_top [[[$block findInst u_pay6.u_macro] getBBox] yMin]
set width [expr {round($::env(PORT_STRIP_WIDTH) * $dbu)}]
proc flops_behind {iterm depth} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    if {[[$iterm getMTerm] getName] eq "D"} {
      return [list $inst]
    }
    return {}
  }
  if {$depth == 0} {
    return {}
  }
  set flops {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend flops {*}[flops_behind $load [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

# Find the flops at a group of ports: an output's driver, or the flops that an input
# reaches through the load-enable gates in front of them
proc port_flops {pattern} {
  set flops {}
  foreach port [get_ports $pattern] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {[[$inst getMaster] isSequential]} {
          lappend flops $inst
        }
      } else {
        lappend flops {*}[flops_behind $iterm 2]
      }
    }
  }
  lsort -unique $flops
}
foreach {name pattern left right} [list \
  input_ports {in_*} [$core xMin] [expr {[$core xMin] + $width}] \
  output_ports {out_*} [expr {[$core xMax] - $width}] [$core xMax]] {
  set flops [port_flops $pattern]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $band_bottom $right $band_top
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  utl::info FLW 941 "Ports: [llength $flops] flops at the $pattern ports kept in a strip at the edge."
}
