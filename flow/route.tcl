set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# The layout is routed along the saved global routes, and only if these are close to timing.
estimate_parasitics -global_routing
set worst [worst_slack -max -scene func]
if {$worst < $route_setup_floor} {
  error [format "setup misses by %.3f ns at global route, beyond %.3f ns: no detailed route" $worst $route_setup_floor]
}

lassign $signal_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit
check_antennas

run_hook route
save_stage route

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
timing_summary $reports/route_timing.txt
set out [open $reports/route_paths.txt w]
foreach scene $scenes {
  foreach delay {max min} {
    puts $out "## $scene, $delay"
    with_output_to_variable paths { report_checks -scenes $scene -path_delay $delay -group_path_count 5 -fields {fanout cap slew} -digits 3 }
    puts $out $paths
  }
}
close $out
run_hook route_timing
