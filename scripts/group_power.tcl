# Power by group of a placed layout with its clock tree, at the typical corner, from the workload's full-load
# window (LOAD_SAIF under SAIF_SCOPE), with wires estimated from the placement. The groups follow instance names,
# so release 1.2's rings and release 1.3's banks read side by side. Exit status 1 on a fault.
# Environment: LEF_FILES, LIB_TYPICAL, DEF, SDC_FUNC, PLATFORM_DIR, SAIF_SCOPE, LOAD_SAIF, REPORT.
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_TYPICAL) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_saif -scope $::env(SAIF_SCOPE) $::env(LOAD_SAIF)

sta::redirect_string_begin
report_power -digits 4
set summary [sta::redirect_string_end]
sta::redirect_string_begin
report_power -instances [get_cells *] -digits 6
set table [sta::redirect_string_end]

# groups, first match wins
set groups {
  {accumulators {*.u_lane.ring\[*} {*.u_lane.bank\[*}}
  {phases {*.u_lane.offset_phase\[*} {*.u_lane.phase_bank\[*}}
  {bank_gates {*.u_lane.g_bank*} {*.u_lane.g_phase_bank*}}
  {lane_flops}
  {lane_logic {u_core.g_lane*}}
  {clock_tree {clkbuf*} {clock_trunk*} {sram_clock_*}}
  {pads {u_pad_*} {g_*.u_pad_*}}
  {srams}
  {other_flops}
  {other_logic {*}}
}
set total 0.0
set count {}
set sum {}
foreach line [split $table \n] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} continue
  set power [lindex $line 3]
  set name [string map {\\ {}} [lindex $line 4]]
  set cell [get_cells -quiet [lindex $line 4]]
  if {$cell eq ""} {
    puts "group_power: no cell [lindex $line 4]"
    exit 1
  }
  set master [get_property $cell ref_name]
  set flop [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]}]
  set group ""
  if {[string match RM_IHPSG13* $master]} { set group srams }
  foreach entry $groups {
    if {$group ne ""} break
    set label [lindex $entry 0]
    if {$label eq "lane_flops" && $flop && [string match u_core.g_lane* $name]} { set group $label }
    if {$label eq "other_flops" && $flop} { set group $label }
    foreach pattern [lrange $entry 1 end] {
      if {[string match $pattern $name]} { set group $label; break }
    }
  }
  dict incr count $group
  dict set sum $group [expr {[dict exists $sum $group] ? [dict get $sum $group] + $power : $power}]
  set total [expr {$total + $power}]
}
if {![dict size $count]} {
  puts "group_power: report_power gave no instances"
  exit 1
}

set out [open $::env(REPORT) w]
puts $out $summary
puts $out [format "%-14s %8s %10s" group cells mW]
foreach entry $groups {
  set label [lindex $entry 0]
  if {![dict exists $count $label]} { set n 0; set mw 0.0 } else { set n [dict get $count $label]; set mw [expr {1e3 * [dict get $sum $label]}] }
  puts $out [format "%-14s %8d %10.2f" $label $n $mw]
}
puts $out [format "%-14s %8d %10.2f" total [tcl::mathop::+ {*}[dict values $count]] [expr {1e3 * $total}]]
close $out
