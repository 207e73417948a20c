# Buffer trees for high-fanout nets

# Order pins along a serpentine of horizontal stripes of equal count
proc serpentine_order {iterms stripe_count} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set points [lsort -integer -index 2 $points]
  set total [llength $points]
  set ordered {}
  for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
    set first [expr {$stripe * $total / $stripe_count}]
    set last [expr {($stripe + 1) * $total / $stripe_count - 1}]
    set row [lsort -integer -index 1 [lrange $points $first $last]]
    if {$stripe % 2} {
      set row [lreverse $row]
    }
    foreach point $row {
      lappend ordered [lindex $point 0]
    }
  }
  return $ordered
}

# Build a tree bottom up: eight loads a buffer, in the given order, each buffer at the
# centre of its loads, up to a root of eight or fewer on the net itself. Mark the tree
# dont_touch, since timing repair otherwise merges its branches past the fanout limit.
proc build_buffer_tree {net loads prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set level 0
  set tree {}
  while {[llength $loads] > 8} {
    set next {}
    for {set start 0} {$start < [llength $loads]} {incr start 8} {
      set group [lrange $loads $start [expr {$start + 7}]]
      set name "${prefix}_${level}_[expr {$start / 8}]"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm X] connect $branch
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $branch
      lappend next [$buffer findITerm A]
    }
    utl::info FLW 930 "Tree $prefix: level $level has [llength $next] buffers."
    set loads $next
    incr level
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach {buffer branch} $tree {
    $buffer setDoNotTouch 1
    $branch setDoNotTouch 1
  }
}

# Split a list of {item x y} points into groups of eight at most by halving the longer
# side again and again, so that each group is compact. The first half takes a whole
# number of groups, so that only the last group of all is short.
proc bisect_groups {points} {
  set count [llength $points]
  if {$count <= 8} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set groups [expr {($count + 7) / 8}]
  set split [expr {8 * (($groups + 1) / 2)}]
  concat [bisect_groups [lrange $points 0 [expr {$split - 1}]]] \
    [bisect_groups [lrange $points $split end]]
}

# The buffer that drives a group: stronger for a wider spread of its loads
proc tree_master {span_um} {
  if {$span_um < 250} {
    set name sg13g2_buf_4
  } elseif {$span_um < 700} {
    set name sg13g2_buf_8
  } else {
    set name sg13g2_buf_16
  }
  [ord::get_db] findMaster $name
}

# Build a tree from placed loads: groups of eight by bisection, each buffer at the load
# nearest its group's centre (a legal place near it), level by level up to the net.
proc build_placed_tree {net loads prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }

  # The net keeps its other loads (scan_en also drives the clock gates and the macro
  # enables), so its top level takes what the fanout limit of eight leaves
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr others
    }
  }
  set top_limit [expr {max(2, 8 - $others)}]
  set level 0
  set tree {}
  while {[llength $points] > $top_limit} {
    set next {}
    set index 0
    foreach group [bisect_groups $points] {
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      set best {}
      set best_distance -1
      foreach point $group {
        set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best $point
        }
      }
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block [tree_master $span] $name]
      set branch [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm X] connect $branch
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [lindex $best 1] [lindex $best 2]
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $branch
      lappend next [list [$buffer findITerm A] [lindex $best 1] [lindex $best 2]]
      incr index
    }
    utl::info FLW 932 "Tree $prefix: level $level has [llength $next] buffers."
    set points $next
    incr level
  }
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach {buffer branch} $tree {
    $buffer setDoNotTouch 1
    $branch setDoNotTouch 1
  }
  return [expr {[llength $tree] / 2}]
}

# Split {item x y} points into k groups of near equal count by halving the longer side
proc bisect_k {points k} {
  if {$k <= 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set first [expr {($k + 1) / 2}]
  set split [expr {[llength $points] * $first / $k}]
  concat [bisect_k [lrange $points 0 [expr {$split - 1}]] $first] \
    [bisect_k [lrange $points $split end] [expr {$k - $first}]]
}

# Take out a tree built before placement (its cells named prefix_*) and build it again
# from where its loads now stand. Placement moves the loads after the first tree was
# drawn, so its groups spread over the die: run 11's reset tree had leaf nets of 0.5 pF
# and a 6 ns slew. Repair may have split the net above the tree into several, each the
# same signal: the loads are then shared out among them by place.
proc rebuild_buffer_tree {prefix} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}_*" [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set buffers [$inst getName] $inst
    }
  }
  if {![dict size $buffers]} {
    utl::error FLW 933 "Tree $prefix: no buffers to rebuild."
  }
  set roots {}
  set loads {}
  foreach inst [dict values $buffers] {
    set input [[$inst findITerm A] getNet]
    set driver NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![dict exists $buffers [$driver getName]]} {
      dict set roots [$input getName] [list $input $driver]
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $buffers [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
  }
  foreach inst [dict values $buffers] {
    set branch [[$inst findITerm X] getNet]
    $inst setDoNotTouch 0
    $branch setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
  }
  foreach inst [dict values $buffers] {
    set branch [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $branch
  }
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  # Give each net above the tree the group of loads nearest its driver
  set groups [bisect_k $points [dict size $roots]]
  set count 0
  set index 0
  foreach {name root} $roots {
    lassign $root net driver
    set best -1
    set best_distance -1
    if {$driver ne "NULL"} {
      lassign [$driver getLocation] dx dy
    }
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set group [lindex $groups $g]
      if {![llength $group]} {
        continue
      }
      set distance 0
      if {$driver ne "NULL"} {
        set point [lindex $group [expr {[llength $group] / 2}]]
        set distance [expr {abs([lindex $point 1] - $dx) + abs([lindex $point 2] - $dy)}]
      }
      if {$best < 0 || $distance < $best_distance} {
        set best $g
        set best_distance $distance
      }
    }
    if {$best < 0} {
      continue
    }
    set group [lindex $groups $best]
    lset groups $best {}
    incr count [build_placed_tree $net [lmap point $group {lindex $point 0}] ${prefix}_p$index]
    incr index
  }
  utl::info FLW 935 "Tree $prefix: [dict size $buffers] buffers replaced by $count over [llength $loads] loads from [dict size $roots] nets."
}

# Rebuild every reset and scan-enable tree that the netlist holds
proc rebuild_buffer_trees {} {
  set prefixes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(reset_tree_.*|scan_en_tree)_[0-9]+_[0-9]+$} [$inst getName] -> prefix]} {
      dict set prefixes $prefix 1
    }
  }
  foreach prefix [dict keys $prefixes] {
    rebuild_buffer_tree $prefix
  }
  return [dict size $prefixes]
}
