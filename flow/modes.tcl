# Timing modes as scenes

# Read every mode's constraints and time each at both corners, so that a repair in one
# mode sees the bounds of the others. A hold buffer for capture then cannot break the
# functional 8 ns bound on the same crossing path. The first named mode replaces the
# constraints that the stage loaded, and define_corners already made the scenes slow
# and fast, which therefore time func.
set ::timing_modes {func shift capture mbist tap}
foreach mode $::timing_modes {
  read_sdc -mode $mode $::env(DESIGN_HOME)/constraints/$mode.sdc
  set_mode $mode
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
if {![info exists ::mode_corners]} {
  set ::mode_corners {slow fast}
}
set ::timing_scenes {slow fast}
foreach mode [lrange $::timing_modes 1 end] {
  foreach corner $::mode_corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend ::timing_scenes ${mode}_$corner
  }
}
set_scene slow

# Report the worst setup and hold slack of each scene in ns
proc report_scene_slacks {title} {
  foreach scene $::timing_scenes {
    set handle [sta::find_scene $scene]
    puts [format "Scenes: %-8s %-14s setup %8.3f hold %8.3f" $title $scene \
      [expr {1e9 * [sta::worst_slack_scene $handle max]}] [expr {1e9 * [sta::worst_slack_scene $handle min]}]]
  }
}
