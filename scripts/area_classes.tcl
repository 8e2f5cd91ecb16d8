# standard-cell area of a layout by class, from its DEF
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow settings.tcl]

proc class_of {name master} {
  global scan_masters scan_source_master tie_cells
  if {$master in $scan_masters} { return "scan flop $master" }
  if {$master eq $scan_source_master} { return "plain flop" }
  if {$master in $tie_cells} { return "tie" }
  if {[string match *_tree_* $name]} { return "planned tree" }
  foreach prefix {fanout load_slew max_cap max_length rebuffer split remap hold clkbuf clock} {
    if {[string match $prefix* $name]} { return "$prefix" }
  }
  return "design logic"
}

set total 0.0
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [string match *SPACER* [$master getType]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set class [class_of [string map {\\ {}} [$inst getName]] [$master getName]]
  dict incr counts $class
  if {![dict exists $areas $class]} { dict set areas $class 0.0 }
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  set total [expr {$total + $area}]
}

puts [format "%-28s %8s %12s" class cells "area um2"]
foreach class [lsort [dict keys $areas]] {
  puts [format "%-28s %8d %12.0f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts [format "%-28s %8s %12.0f" total "" $total]
