# Recovery and removal of the datapath reset in func mode, from its launching register through its mux and buffer
# tree to the flops, at one corner on the routed and extracted layout: the worst path of each and the slack over
# every endpoint of the tree.
# Environment: LEF_FILES, LIBS (the corner's Liberty), SDC_FUNC, DEF, SPEF, CORNER (a label) and REPORT.
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set launch [get_pins -quiet {u_core.u_clocking.datapath_run*/CLK}]
if {[llength $launch] != 1} {
  puts "report_reset_tree: [llength $launch] launching registers of the datapath reset"
  exit 1
}

set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER), mode func, datapath reset from [get_full_name $launch]"
foreach {delay check} {max recovery min removal} {
  set paths [find_timing_paths -from $launch -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set ends [lmap path $paths { if {[string match *RESET_B [get_full_name [get_property $path endpoint]]]} { set path } else continue }]
  if {![llength $ends]} {
    puts "report_reset_tree: no $check path from the launching register"
    close $out
    exit 1
  }
  set slacks [lsort -real [lmap path $ends { get_property $path slack }]]
  puts $out [format "%-9s %6d endpoints  worst slack %7.3f ns  median %7.3f ns" $check [llength $ends] \
    [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]
}
puts $out ""
close $out
report_checks -from $launch -path_delay max -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
report_checks -from $launch -path_delay min -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
