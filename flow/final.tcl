set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Plain fillers close the rows. Decap cells are left out, because they break the kit's rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose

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
