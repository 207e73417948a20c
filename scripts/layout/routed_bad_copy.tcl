# Bad copy of a routed database

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set kind $::env(BAD_KIND)

proc first_macro {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  error "routed_bad_copy: no macro"
}

switch $kind {
  macro_overlap {
    # Move one macro halfway over another
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    set moved [lindex $macros 0]
    set under [lindex $macros 1]
    set location [$under getLocation]
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {[lindex $location 0] + [[$under getMaster] getWidth] / 2}] [lindex $location 1]
    $moved setPlacementStatus LOCKED
    puts "routed_bad_copy: [$moved getName] moved over [$under getName]"
  }
  macro_off_grid {
    # Move one macro by a thousandth of a micron
    set moved [first_macro $block]
    set location [$moved getLocation]
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {[lindex $location 0] + 1}] [lindex $location 1]
    $moved setPlacementStatus LOCKED
    puts "routed_bad_copy: [$moved getName] moved 1 database unit east"
  }
  wire_removed {
    # Destroy the wire of the first routed net with two pins or more
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        odb::dbWire_destroy [$net getWire]
        puts "routed_bad_copy: wire of [$net getName] destroyed"
        break
      }
    }
  }
  supply_pin_open {
    # Take one standard cell's power pin off its net
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set iterm [$inst findITerm VDD]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        puts "routed_bad_copy: [$inst getName]/VDD disconnected"
        break
      }
    }
  }
  supply_unwired {
    # Destroy every special wire of the ground net
    set net [$block findNet VSS]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    puts "routed_bad_copy: special wiring of VSS destroyed"
  }
  default {
    error "routed_bad_copy: unknown kind $kind"
  }
}
write_db $::env(BAD_ODB_FILE)
