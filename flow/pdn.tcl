# Power grid

# Connect cells and macros to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# Space the TopMetal1 pairs evenly from 28 um inside each edge of the core, so that a
# full strap of each net runs beside the macro rows at both ends. An offset that centred
# a VDD strap on each quarter left the westmost VSS strap as pieces beside the south
# rows, fed only along Metal1 rails, and the drop there was 2.2% on VSS (run 07). The
# feed points take the nearest strap of their net. The block is fed at five points a
# rail, so the straps are 26 um wide to spread the current: at the decode load the worst
# static drop of the clock-tree database was 39 mV with 2.2 um straps and 21 mV with
# 26 um. They bring TopMetal1 to 60% of the die, inside the kit's density window of 25%
# to 70%.
set strap_width 26.0
set strap_edge 28.0
set strap_pitch [expr {0.01 * round(100 * ($core_width - 2 * $strap_edge) / 35.5)}]
set strap_offset $strap_edge

# Standard-cell grid: Metal1 rails and TopMetal1 straps
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER
# Keep the rail vias two cuts wide: a via as wide as the strap would close Metal2 and
# Metal4 to signals across every rail under it
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2

# Macro grids: Metal5 pairs across the VDD! band (the lowest 38.8 um of the macro) and
# across the VDDARRAY! band, which reach the Metal4 supply pins. Metal5 is kept free
# elsewhere over the rows for the crossbar.
set vdd_band 38.825
set array_band 45.465
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set height [expr {[$master getHeight] / $dbu}]
  set array_height [expr {$height - $array_band}]
  set array_pairs [expr {max(1, int($array_height / 70))}]
  set array_pitch [expr {0.01 * round(100 * $array_height / $array_pairs)}]
  if {[$inst getOrient] eq "MX"} {
    set vdd_start [expr {0.01 * round(100 * ($height - $vdd_band))}]
    set array_start 0.0
  } else {
    set vdd_start 0.0
    set array_start $array_band
  }
  define_pdn_grid -name grid_$name -macro -instances $name -grid_over_boundary
  add_pdn_stripe -grid grid_$name -layer Metal5 -width 4.0 -spacing 6.0 -pitch 40.0 \
    -offset [expr {$vdd_start + 12.0}] -number_of_straps 1 -starts_with POWER
  add_pdn_stripe -grid grid_$name -layer Metal5 -width 4.0 -spacing 6.0 -pitch $array_pitch \
    -offset [expr {0.01 * round(100 * ($array_start + $array_pitch / 2 - 7.0))}] -number_of_straps $array_pairs -starts_with POWER
  add_pdn_connect -grid grid_$name -layers {Metal4 Metal5}
  add_pdn_connect -grid grid_$name -layers {Metal5 TopMetal1}
}
