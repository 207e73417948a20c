# Floorplan outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell area and the macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core so that the cells fill at least the given share of the area beside the
# macros, rounding both sides down to the site and row grid
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_area [expr {$macro_area + $cell_area / $utilization}]
set site_width 0.48
set row_height 3.78
set core_width [expr {$site_width * floor(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * floor($core_area / $core_width / $row_height)}]

# Leave a margin for the pins
set margin $::env(FLOORPLAN_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the outline
set free_area [expr {$core_width * $core_height - $macro_area}]
set lines [list \
  [format "synthesized_cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_width_um %.2f" $core_width] \
  [format "core_height_um %.2f" $core_height] \
  [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]] \
  [format "die_width_um %.2f" $die_width] \
  [format "die_height_um %.2f" $die_height] \
  [format "aspect_ratio %.4f" [expr {$core_width / $core_height}]] \
  [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $free_area}]]]
set report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
foreach line $lines {
  puts "Floorplan: $line"
  puts $report $line
}
close $report
