# Unit clock gates at the clock root

# Move the clock gates of the decoder units, the sequencer's counter and results, the
# intake's pin data, the skid buffer, the core registers and BIST beside the core_clk pin, so that an idle
# unit's whole tree stops at the root. The enables come from flops and have the period
# less the insertion delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findBTerm core_clk]
set root_box [[lindex [$root getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {[$core xMin] + 20 * $dbu}]
set y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]

set gates {
  u_fec_core.u_intake_gate u_fec_core.u_peel_gate u_fec_core.u_array_gate u_fec_core.u_payload_gate
  u_fec_core.u_output_gate u_fec_core.u_control_gate u_fec_core.u_intake.u_pin_gate u_fec_core.u_intake.u_skid_gate
  u_regs_gate u_bist_gate
}
set moved 0
foreach name $gates {
  set inst [$block findInst $name.u_cell]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "Clock gates: no cell $name.u_cell."
  }
  $inst setLocation $x [expr {$y + $moved * 4 * 3780}]
  $inst setPlacementStatus PLACED
  puts [format "Clock gates: %s beside the root" [$inst getName]]
  incr moved
}

# Legalize them before the tree is built
detailed_placement

