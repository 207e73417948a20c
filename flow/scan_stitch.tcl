# Scan chain stitching

source $::env(DESIGN_HOME)/flow/scan_common.tcl
source $::env(DESIGN_HOME)/flow/buffer_tree.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Collect the scan flops with their clock and place
set flops {}
foreach inst [scan_flops] {
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [clock_source [$inst findITerm CLK]]]
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 920 "Scan: only $total scan flops for $chain_count chains."
}

# Order them along a serpentine of horizontal stripes, four stripes a chain
set stripe_count [expr {4 * $chain_count}]
set by_height [lsort -integer -index 2 $flops]
set order {}
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set first [expr {$stripe * $total / $stripe_count}]
  set last [expr {($stripe + 1) * $total / $stripe_count - 1}]
  set row [lsort -integer -index 1 [lrange $by_height $first $last]]
  if {$stripe % 2} {
    set row [lreverse $row]
  }
  lappend order {*}$row
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Insert a lockup latch that holds the data for half a cycle of the launching clock
proc insert_lockup {chain index data_net launch} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_${chain}_$index"]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_${chain}_$index"]
  set high [odb::dbNet_create $block "scan_lockup_high_${chain}_$index"]
  set out [odb::dbNet_create $block "scan_lockup_q_${chain}_$index"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm Q] connect $out
  place_beside $latch $launch
  place_beside $tie $launch
  return $out
}

# Take a port off its constant driver
proc free_port {bterm} {
  set old [$bterm getNet]
  if {$old eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$old getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$old getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  odb::dbNet_destroy $old
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
}

# Stitch each chain, core_clk flops first and reg_clk flops after, so that a chain
# changes clock at most once
set sync_first_stage "*stage1_q*"
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

# Scan definition for the hand-off, in the DEF SCANCHAINS form, the chains in stitch order
set scandef [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME).scandef w]
puts $scandef "VERSION 5.8 ;"
puts $scandef "DIVIDERCHAR \"/\" ;"
puts $scandef "BUSBITCHARS \"\[\]\" ;"
puts $scandef "DESIGN $::env(DESIGN_NAME) ;"
puts $scandef "SCANCHAINS $chain_count ;"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $order $first $last]
  set core_members [lsearch -all -inline -index 3 -exact $members core_clk]
  set other_members [lsearch -all -inline -index 3 -not -exact $members core_clk]
  set members [concat $core_members $other_members]

  # Move a synchronizer's first stage away from the chain's end
  set end_index [expr {[llength $members] - 1}]
  for {set index $end_index} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $members $index 0] getName]]} {
      break
    }
  }
  if {$index >= 0 && $index != $end_index} {
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set data_net [$scan_in getNet]
  if {$data_net eq "NULL"} {
    set data_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $data_net
  }
  set previous ""
  set previous_clock ""
  set chain_lockups 0
  puts $scandef "  - chain_$chain"
  puts $scandef "    + START PIN scan_in\[$chain\]"
  puts $scandef "    + ORDERED"
  foreach member $members {
    lassign $member inst x y clock
    if {$previous ne "" && $clock ne $previous_clock} {
      set data_net [insert_lockup $chain $chain_lockups $data_net $previous]
      puts $scandef "      scan_lockup_${chain}_$chain_lockups ( IN D ) ( OUT Q )"
      incr chain_lockups
    }
    puts $scandef "      [string map {\[ \\\[ \] \\\]} [$inst getName]] ( IN SCD ) ( OUT Q )"
    [$inst findITerm SCD] connect $data_net
    set data_net [output_net $inst Q]
    set previous $inst
    set previous_clock $clock
  }
  puts $scandef "    + STOP PIN scan_out\[$chain\] ;"
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  free_port $scan_out
  $scan_out connect $data_net
  incr lockups $chain_lockups
  set line [format "chain %2d length %5d lockups %d first %s last %s" $chain [llength $members] \
    $chain_lockups [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  puts "Scan: $line"
  puts $report $line
}
close $report
puts $scandef "END SCANCHAINS"
puts $scandef "END DESIGN"
close $scandef
utl::info FLW 921 "Scan: $total flops on $chain_count chains, $lockups lockup latches."

# Give scan_en a buffer tree over the flops in placement order. Its other loads, the
# clock gates' test enables, stay on a net of their own that repair buffers once the
# gates stand where the clock trees need them; a fixed tree gave them the last leaves,
# each spread over the die.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach member $order {
  lappend loads [[lindex $member 0] findITerm SCE]
}
set side_net [odb::dbNet_create $block scan_en_gates]
set side_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_en_gates_buffer]
[$side_buffer findITerm A] connect $scan_enable
[$side_buffer findITerm X] connect $side_net
set side_count 0
foreach iterm [$scan_enable getITerms] {
  if {$iterm eq [$side_buffer findITerm A]} {
    continue
  }
  if {[[$iterm getMTerm] getName] ne "SCE" || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $side_net
    incr side_count
  }
}
$side_buffer setLocation [expr {[[$block getCoreArea] xMin] + 50 * [$block getDbUnitsPerMicron]}] [[$block getCoreArea] yMin]
$side_buffer setPlacementStatus PLACED
utl::info FLW 922 "Scan: $side_count other scan_en loads on their own net."
build_buffer_tree $scan_enable $loads scan_en_tree

# Connect the supplies of the new cells
global_connect
