# Macro placement by region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set gap $::env(MACRO_ROW_GAP)
set channel $::env(CHANNEL_HEIGHT)
set halo $::env(MACRO_KEEPOUT)

proc macro_size {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "Macro $name is missing from the netlist."
  }
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value origin pitch} {
  expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}
}

# Place one row from west to east; bottoms align, or tops where the row hangs from above
proc place_row {region wrappers orient x y align} {
  set block [ord::get_db_block]
  set core_left [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
  foreach wrapper $wrappers {
    set name $wrapper.u_macro
    lassign [macro_size $name] width height
    set bottom $y
    if {$align eq "top"} {
      set bottom [expr {$y - $height}]
    }
    set left [snap $x $core_left 0.48]
    place_macro -macro_name $name -location [list $left $bottom] -orientation $orient
    [$block findInst $name] setPlacementStatus LOCKED
    puts [format "Macros: %-8s %-16s %-2s at %.2f %.2f" $region $name $orient $left $bottom]
    set x [expr {$x + $width + $::env(MACRO_ROW_GAP)}]
  }
}

# Measure the rows and centre them across the core
lassign [macro_size u_pay0.u_macro] large_width large_height
lassign [macro_size u_deg0.u_macro] small_width small_height
set row_of_three [expr {3 * $large_width + 2 * $gap}]
set row_of_four [expr {2 * $large_width + 2 * $small_width + 3 * $gap}]
set north_x [expr {$core_left + ($core_right - $core_left - $row_of_three) / 2}]
set south_x [expr {$core_left + ($core_right - $core_left - $row_of_four) / 2}]

# North group: N1 at the edge, the north channel, N2 and N3 back to back
set n1_bottom [snap [expr {$core_top - $large_height}] $core_bottom $row_height]
set n2_bottom [snap [expr {$n1_bottom - $channel - $large_height}] $core_bottom $row_height]
set n3_bottom [expr {$n2_bottom - $large_height}]
place_row N1 {u_pay0 u_pay1 u_pay2} R0 $north_x $n1_bottom bottom
place_row N2 {u_pay3 u_pay4 u_pay5} MX $north_x $n2_bottom bottom
place_row N3 {u_pay6 u_pay7} R0 $north_x $n3_bottom bottom

# South group: S1 at the edge, the south channel, S2 and S3 back to back
set s1_bottom $core_bottom
set s2_bottom [snap [expr {$s1_bottom + $large_height + $channel + $row_height}] $core_bottom $row_height]
place_row S1 {u_lst0 u_lst1 u_deg0 u_deg1} MX $south_x $s1_bottom bottom
place_row S2 {u_lst2 u_lst3 u_deg2 u_deg3} R0 $south_x $s2_bottom bottom

# Stack S3 on the backs of S2, the small macros on the small ones
set s3_large_bottom [expr {$s2_bottom + $large_height}]
set s3_small_bottom [expr {$s2_bottom + $small_height}]
place_row S3 {u_log0 u_log1} MX $south_x $s3_large_bottom bottom
place_row S3 {u_col0 u_col1} MX [expr {$south_x + 2 * ($large_width + $gap)}] $s3_small_bottom bottom

# Centre band, west end: RIP faces N3 across a channel, TUP0 back to back with it, TUP1 faces TUP0
set rip_top [expr {$n3_bottom - $channel}]
place_row CENTRE {u_rip} MX $north_x $rip_top top
set tup0_top [expr {$rip_top - $small_height}]
place_row CENTRE {u_tup0} R0 $north_x $tup0_top top
set tup1_top [expr {$tup0_top - $small_height - $gap - $gap / 2}]
place_row CENTRE {u_tup1} MX $north_x $tup1_top top

# Keep cells off a halo around each macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# Keep the gaps inside each row free of cells, for the buses that cross it
proc block_row_gaps {wrappers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach west [lrange $wrappers 0 end-1] east [lrange $wrappers 1 end] {
    set west_box [[$block findInst $west.u_macro] getBBox]
    set east_box [[$block findInst $east.u_macro] getBBox]
    set bottom [expr {max([$west_box yMin], [$east_box yMin]) / double($dbu)}]
    set top [expr {min([$west_box yMax], [$east_box yMax]) / double($dbu)}]
    create_blockage -region [list [expr {[$west_box xMax] / double($dbu)}] $bottom \
      [expr {[$east_box xMin] / double($dbu)}] $top]
  }
}
block_row_gaps {u_pay0 u_pay1 u_pay2}
block_row_gaps {u_pay3 u_pay4 u_pay5}
block_row_gaps {u_pay6 u_pay7}
block_row_gaps {u_lst0 u_lst1 u_deg0 u_deg1}
block_row_gaps {u_lst2 u_lst3 u_deg2 u_deg3}
block_row_gaps {u_log0 u_log1}
block_row_gaps {u_col0 u_col1}
