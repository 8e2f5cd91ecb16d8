set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Each port is drawn on the Metal5 of its bond pad, whose metal runs from Metal2 to TopMetal2, so that no signal
# shape stands above the signal layers.
set port_layer [$tech findLayer [lindex $signal_layers 1]]
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {SIGNAL CLOCK}} continue
  foreach pin [$port getBPins] {
    set boxes [lmap box [$pin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    foreach box $boxes { odb::dbBox_create $pin $port_layer {*}$box }
    $pin setPlacementStatus $status
  }
}

# Plain fillers close the rows. Decap cells are left out, because they break the kit's rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Metal fill in the core, in shapes down to the rules' least width, because the kit's own fill finds too little room
# between the routes and leaves the core under 25 % on Metal2 to Metal5. Metal5 gets less, as the straps over the
# srams already bring it near its 60 % limit.
density_fill -rules [file join [file dirname [info script]] fill.json]

run_hook final
save_stage final
write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers {*}$filler_cells] $::env(FLOW_BUILD)/final.v

# timing on extracted wires, written after the database because extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/final.spef
timing_summary $reports/final_timing.txt
set out [open $reports/final_paths.txt w]
foreach scene $scenes {
  foreach delay {max min} {
    puts $out "## $scene, $delay"
    with_output_to_variable paths { report_checks -scenes $scene -path_delay $delay -group_path_count 3 -fields {fanout cap slew} -digits 3 }
    puts $out $paths
  }
}
close $out
report_clock_latency -clock clk -scenes func > $reports/final_clock.txt
report_clock_skew -clock clk -scenes func >> $reports/final_clock.txt
set out [open $reports/final_area.txt w]
puts $out [format "cells %.0f um2, hold buffers %.0f um2" [cell_area] [cell_area hold*]]
close $out
