set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# The open extractor's parasitics of the final DEF, at each corner's capacitance, as the sign-off reads them. The
# layout tool's own extraction is not used here, because it counts each of the six layers of a bond pad's pin as a
# plate of its own and puts about 1.6 pF on every port net.
set spef(func) $::env(SPEF_SLOW)
set spef(shift) $::env(SPEF_SLOW)
set spef(func_fast) $::env(SPEF_FAST)
set spef(shift_fast) $::env(SPEF_FAST)
foreach scene $scenes { read_spef -corner $scene $spef($scene) }

# The files must hold every routed net. Nets without wires are left to their pin loads, which is right only for the
# ports' nets, where the pad cell meets its bond pad by abutment.
set faults 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getITerms]] > 1 && ![llength [$net getBTerms]]} {
    puts "fault: net [plain_name $net] has no wires and is no port's net"
    incr faults
  }
}
foreach file [lsort -unique [list $::env(SPEF_SLOW) $::env(SPEF_FAST)]] {
  set in [open $file]
  set count [regexp -all -line {^\*D_NET } [read $in]]
  close $in
  if {$count != $routed} {
    puts "fault: $file holds $count nets and the layout has $routed routed nets"
    incr faults
  }
}
if {$faults} { exit 1 }

timing_summary $reports/final_report_timing.txt

set out [open $reports/final_report_paths.txt w]
foreach scene $scenes {
  foreach delay {max min} {
    puts $out "## $scene, $delay"
    with_output_to_variable paths { report_checks -scenes $scene -path_delay $delay -group_path_count 3 -fields {fanout cap slew} -digits 3 }
    puts $out $paths
  }
}
close $out

report_clock_latency -clock clk -scenes func > $reports/final_report_clock.txt
report_clock_skew -clock clk -scenes func >> $reports/final_report_clock.txt

# worst path from or to each port, setup at the slow corner and hold at the fast one, in func mode
proc port_path {port direction delay scene} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach path [find_timing_paths $side $port -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set end [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      set worst [list $slack [get_full_name $end]]
    }
  }
  if {$worst eq ""} { return {- -} }
  list [format %.3f [lindex $worst 0]] [lindex $worst 1]
}

set out [open $reports/final_report_ports.txt w]
puts $out [format "%-16s %-9s %8s %8s   %s" port direction setup hold "other end of the setup and hold paths"]
foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
  set named [lmap port $ports { list [get_full_name $port] $port }]
  foreach entry [lsort -dictionary -index 0 $named] {
    lassign $entry name port
    lassign [port_path $port $direction max func] setup setup_end
    lassign [port_path $port $direction min func_fast] hold hold_end
    puts $out [format "%-16s %-9s %8s %8s   %s, %s" $name $direction $setup $hold $setup_end $hold_end]
  }
}
close $out

# summary, written last, so that its presence means a complete report
set out [open $::env(FLOW_BUILD)/final.rpt w]
foreach file {final_report_timing final_report_ports} {
  set in [open $reports/$file.txt]
  puts $out [read $in]
  close $in
}
close $out
