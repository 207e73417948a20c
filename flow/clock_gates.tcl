# Unit clock gates at the clock root

# Move the decoder units' clock gates beside the core_clk pin, so that an idle unit's
# whole tree stops at the root. The enables come from flops and have the period less
# the insertion delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findBTerm core_clk]
set root_box [[lindex [$root getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {[$core xMin] + 20 * $dbu}]
set y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  if {![regexp {^u_fec_core\.u_[a-z]+_gate\.} [$inst getName]]} {
    continue
  }
  $inst setLocation $x [expr {$y + $moved * 4 * 3780}]
  $inst setPlacementStatus PLACED
  puts [format "Clock gates: %s beside the root" [$inst getName]]
  incr moved
}
if {$moved == 0} {
  utl::error FLW 950 "Clock gates: no unit clock gate found."
}

# Legalize them before the tree is built
detailed_placement

