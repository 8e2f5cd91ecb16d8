source [file join [file dirname [info script]] settings.tcl]
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# the south stack and the strip west of it, where the channels open
set left {}
set bottom {}
set right {}
set top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend left [$box xMin]
  lappend bottom [$box yMin]
  lappend right [$box xMax]
  lappend top [$box yMax]
}
set srams [llength $left]
set south [lrange [lsort -integer $top] 0 [expr {2 * (($srams / 2 + 1) / 2) - 1}]]
set margin [ord::microns_to_dbu 150.0]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$left] - $margin}] [expr {[tcl::mathfunc::min {*}$bottom] - $margin / 5}] \
  [expr {[tcl::mathfunc::max {*}$right] + $margin / 2}] [expr {[lindex $south end] + $margin / 5}]] { ord::dbu_to_microns $value }]

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(HEATMAP)]} {
  gui::set_heatmap RUDY ShowLegend 1
  lappend options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
}
save_image -area $area -width 1600 {*}$options $::env(IMAGE)
