# Holds the cells that hold repair added to the specification's limit of 8 % of the cell area.
# Usage: openroad -exit scripts/check_hold_area.tcl, with LEF_FILES and DEF set; it ends with status 1 on a fault.
# Hold repair names each of its cells hold<N>. Fill cells, pads and srams count as no cell area.
set max_share 8.0

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cells 0.0
set hold 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
  set cells [expr {$cells + [area $master]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold [expr {$hold + [area $master]}]
    incr count
  }
}
if {$cells == 0} {
  puts "check_hold_area: no cells"
  exit 1
}
set share [expr {100.0 * $hold / $cells}]
puts [format "hold cells: %d, %.0f of %.0f um2 (%.2f %%)" $count $hold $cells $share]
if {$share >= $max_share} {
  puts [format "fault: hold cells take %.2f %% of the cell area, not under %.1f %%" $share $max_share]
  exit 1
}
puts "check_hold_area: clean"
