source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# units, as the plan counts them
set units {
  clocking u_core.u_clocking. 300
  capture u_core.u_capture. 500
  pn_gen u_core.u_pn_gen. 400
  nco u_core.u_nco. 500
  energy u_core.u_energy. 3500
  loops u_core.u_loops. 1200
  lock_stats u_core.u_lock_stats. 2000
  lock_fsm u_core.u_lock_fsm. 700
  spi u_core.u_spi. 0
  regs u_core.u_regs. 1200
}
set lanes 0
while {[$block findInst [format $lane_prefix $lanes][lindex $sram_names 0]] ne "NULL"} { incr lanes }
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend units lane_$lane [format $lane_prefix $lane] 5500
}

proc unit_of {name} {
  global units
  foreach {unit prefix estimate} $units {
    if {[string first $prefix $name] == 0} { return $unit }
  }
  return other
}

# cells by unit
foreach {unit prefix estimate} [concat $units {other {} 0}] {
  set cells($unit) 0
  set area($unit) 0.0
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {![string match CORE* [$master getType]]} continue
  set unit [unit_of [plain_name $inst]]
  incr cells($unit)
  set area($unit) [expr {$area($unit) + $size}]
  set cell_area [expr {$cell_area + $size}]
}
set out [open $reports/place_units.txt w]
puts $out [format "%-12s %8s %8s %12s" unit cells plan area_um2]
set total 0
foreach {unit prefix estimate} [concat $units {other {} 0}] {
  puts $out [format "%-12s %8d %8d %12.0f" $unit $cells($unit) $estimate $area($unit)]
  incr total $cells($unit)
}
puts $out [format "%-12s %8d" total $total]
close $out

# area
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set out [open $reports/place_area.txt w]
puts $out [format "core %.1f by %.1f um, %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
puts $out [format "cells %.0f um2, srams %.0f um2" $cell_area $macro_area]
puts $out [format "utilization %.1f %% (cells and srams over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "cell density %.1f %% (cells over the core outside the srams)" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $out

# timing at the slow corner, ideal clocks
set out [open $reports/place_timing.txt w]
foreach scene {func shift} {
  puts $out [format "%-6s setup wns %.3f ns, tns %.1f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
}
close $out

# worst late path into each unit
set out [open $reports/place_unit_paths.txt w]
foreach {unit prefix estimate} $units {
  set pins {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [plain_name $inst]] != 0 || ![[$inst getMaster] isSequential]} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] ni {CLK SCE SCD}} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$term getMTerm] getName]"]
      }
    }
  }
  if {![llength $pins]} continue
  foreach scene {func shift} {
    puts $out "## $unit, $scene"
    with_output_to_variable paths { report_checks -scenes $scene -path_delay max -to $pins -group_path_count 1 -fields {fanout cap slew} -digits 3 }
    puts $out $paths
  }
}
close $out

run_hook report

# summary, written last, so that its presence means a complete report
set out [open $::env(FLOW_BUILD)/place.rpt w]
foreach file {place_area place_timing place_units} {
  set in [open $reports/$file.txt]
  puts $out [read $in]
  close $in
}
close $out
