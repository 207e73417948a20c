# Clock tree balance

# In shift and capture the tester drives core_clk and reg_clk from one source, and the
# register port's crossing paths are timed within that clock. Give the reg_clk tree the
# insertion delay of the core_clk registers it talks to, by a chain of buffers ahead of
# its root, so that hold there needs no buffers on paths that func bounds at 8 ns.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 960 "Clock balance: no clock pins to measure."
  }
  expr {$sum / $count}
}

# Find the core_clk registers on either side of the register port's crossing paths
set core_flops [dict create]
foreach inst [get_cells [all_registers -clock core_clk]] {
  dict set core_flops [get_full_name $inst] 1
}
set partners [dict create]
set reached [get_fanout -from [all_registers -clock reg_clk -output_pins] -endpoints_only -only_cells]
set feeding [get_fanin -to [all_registers -clock reg_clk -data_pins] -startpoints_only -only_cells]
foreach inst [concat $reached $feeding] {
  set name [get_full_name $inst]
  if {[dict exists $core_flops $name]} {
    dict set partners $name $inst
  }
}
set partner_clocks {}
foreach inst [dict values $partners] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      lappend partner_clocks $pin
    }
  }
}
set reg_clocks [all_registers -clock reg_clk -clock_pins]
set target [mean_arrival $partner_clocks]
set latency [mean_arrival $reg_clocks]
utl::info FLW 961 [format "Clock balance: %d core_clk partners at %.3f ns, reg_clk at %.3f ns." \
  [dict size $partners] $target $latency]

# Add buffers ahead of the reg_clk root until its registers reach the partners' mean
set port_net [[$block findBTerm reg_clk] getNet]
set root [lindex [$port_net getITerms] 0]
lassign [[$root getInst] getLocation] root_x root_y
set added 0
while {$latency < $target - 0.03 && $added < 40} {
  insert_buffer -net [$port_net getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  incr added
  estimate_parasitics -placement
  set latency [mean_arrival $reg_clocks]
}
utl::info FLW 962 [format "Clock balance: %d buffers ahead of the reg_clk root, reg_clk now at %.3f ns." \
  $added $latency]
