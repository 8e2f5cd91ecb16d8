# Holds a routed layout to the floorplan's area budget: cells and srams over the core at most 60 %, and every row
# closed by fill cells. The budget is the 52 % that sized the outlines and the 8 points that the tree and repairs
# add. The outlines are kept as released since release 1.3. On the cores as built the floorplan starts at 51.9 %
# (three lanes) and 55.4 % (four, whose core is narrower than its outline to stay 3:2: a miss of the 52 %).
# Usage: openroad -exit scripts/check_utilization.tcl, with LEF_FILES and DEF set; it ends with status 1 on a fault.
set max_utilization 60.0

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
set fill 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    set fill [expr {$fill + [area $master]}]
  } elseif {[$master isBlock] || [string match CORE* [$master getType]]} {
    set used [expr {$used + [area $master]}]
  }
}

# row area where cells may stand, outside the placement blockages
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [$box dx]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set keep_out [$blockage getBBox]
    set x0 [expr {max([$box xMin], [$keep_out xMin])}]
    set x1 [expr {min([$box xMax], [$keep_out xMax])}]
    if {$x1 > $x0 && [$keep_out yMin] < [$box yMax] && [$keep_out yMax] > [$box yMin]} { incr width [expr {$x0 - $x1}] }
  }
  set rows [expr {$rows + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [$box dy]]}]
}
set row_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} { set row_cells [expr {$row_cells + [area $master]}] }
}

set utilization [expr {100.0 * $used / $core_area}]
set open [expr {$rows - $row_cells}]
puts [format "utilization %.1f %% (%.0f um2 of cells and srams over %.0f um2 of core)" $utilization $used $core_area]
puts [format "rows %.0f um2, fill %.0f um2, open %.1f um2" $rows $fill $open]
set faults 0
if {$utilization > $max_utilization} {
  puts [format "fault: utilization %.1f %% is over %.1f %%" $utilization $max_utilization]
  incr faults
}
# A few sites at the edges of the blockages may stay open.
if {$open > 10.0} {
  puts [format "fault: %.1f um2 of the rows hold no cell" $open]
  incr faults
}
if {$faults} {
  puts "check_utilization: $faults faults"
  exit 1
}
puts "check_utilization: clean"
