# fast corner, so that hold is repaired and reported where it binds
# The timer asks for a scene at each read once there are several, but each scene takes its own libraries by name.
foreach lib $::env(LIB_FAST) { read_liberty -corner func $lib }
define_scene func_fast -mode func -liberty $::env(LIB_FAST)
define_scene shift_fast -mode shift -liberty $::env(LIB_FAST)
set scenes {func shift func_fast shift_fast}
set_mode func

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Behind the tree every mode is read again with the tree in place and its clocks propagated.
proc propagate_clocks {} {
  set ::clock_tree_built 1
  foreach {mode file} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    set_mode $mode
    read_sdc $file
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} { propagate_clocks }

proc cell_area {{pattern *}} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [string match *SPACER* [$master getType]]} continue
    if {![string match $pattern [$inst getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc timing_summary {file} {
  global scenes
  set out [open $file w]
  foreach scene $scenes {
    puts $out [format "%-11s setup wns %7.3f ns tns %9.3f ns   hold wns %7.3f ns tns %9.3f ns" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $out
}
