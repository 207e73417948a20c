# A buffer at each signal pin
#
# The block's timing models see a port's net as one lumped load. Placement put the port
# buffers among their logic, up to 880 um from the pins, and gave scan_en none (it is under
# case analysis in the functional mode), so a driver at the chip's level saw up to 0.54 pF
# of wire behind the pin; there the models' port timing was 0.38 ns off the flat timing of
# the routed block (run 27). With a buffer beside each pin, the port's net is a few um long
# and the buffer drives the wire inside the block.

proc port_buffer_master {} {
  [ord::get_db] findMaster sg13g2_buf_4
}

# The point inside the core nearest a pin, for a cell of the given size
proc inside_pin {bterm width height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  list $x $y
}

# Move a pin to another net; a tree buffer keeps its dont_touch
proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  lassign $kept inst_kept old_kept net_kept
  $inst setDoNotTouch $inst_kept
  $old setDoNotTouch $old_kept
  $net setDoNotTouch $net_kept
}

# A buffer already between the pin and the logic, or a new one
proc pin_buffer {bterm index} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1} {
      set inst [[lindex $iterms 0] getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return [list $inst 0]
      }
    }
    set inst [odb::dbInst_create $block [port_buffer_master] port_buffer_$index]
    set inner [odb::dbNet_create $block port_net_$index]
    $inner setDoNotTouch [$net isDoNotTouch]
    foreach iterm $iterms {
      move_iterm $iterm $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
    return [list $inst 1]
  }
  set drivers {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $iterms] == 1 && [llength $drivers] == 1} {
    set inst [[lindex $drivers 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list $inst 0]
    }
  }
  set inst [odb::dbInst_create $block [port_buffer_master] port_buffer_$index]
  set inner [odb::dbNet_create $block port_net_$index]
  $inner setDoNotTouch [$net isDoNotTouch]
  foreach iterm $iterms {
    move_iterm $iterm $inner
  }
  [$inst findITerm A] connect $inner
  [$inst findITerm X] connect $net
  return [list $inst 1]
}

# Every signal pin but the clocks', whose trees start at the pin
proc buffer_pins {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set moved 0
  set added 0
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    if {[llength [$net getITerms]] == 0} {
      continue
    }
    lassign [pin_buffer $bterm $index] inst new
    incr index
    set master [$inst getMaster]
    lassign [inside_pin $bterm [$master getWidth] [$master getHeight]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    incr added $new
  }
  list $moved $added
}
