set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $::env(FLOW_BUILD)/global_route.guide -congestion_report_file $reports/global_route_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
timing_summary $reports/global_route_before_repair.txt

# repair on the global routes
global_route -start_incremental
# Buffers of the smallest drive are left out of this repair, because the detailed router takes some of their nets
# round the srams at several times the global route's length, past the 300 fF that such a buffer may drive.
set_dont_use $design_dont_use
repair_design -slew_margin $design_margin -cap_margin $design_margin -max_wire_length $design_max_wire
unset_dont_use $design_dont_use
repair_timing -setup -setup_margin $setup_margin
set before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $before_hold}]
detailed_placement
global_route -end_incremental

# The end of the incremental route takes nets round its overflow, and a net rerouted so can come out several times
# longer than the repair saw it. A second round repairs those on their new routes.
estimate_parasitics -global_routing
timing_summary $reports/global_route_rerouted.txt
global_route -start_incremental
set_dont_use $design_dont_use
repair_design -slew_margin $design_margin -cap_margin $design_margin -max_wire_length $design_max_wire
unset_dont_use $design_dont_use
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental

# Repair gives each tied pin its own tie cell. Once no repair follows, pins of one macro or unit share them again.
global_route -start_incremental
source [file join [file dirname [info script]] share_ties.tcl]
global_route -end_incremental

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
timing_summary $reports/global_route_timing.txt
set out [open $reports/global_route_area.txt w]
puts $out [format "cells %.0f um2, hold repair here %.0f um2" [cell_area] $hold_area]
close $out

run_hook global_route
save_stage global_route

