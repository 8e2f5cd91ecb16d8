# Clock arrival at each sram's clock pin against its port registers: those that launch into its inputs and those
# that capture its read data, at the slow corner in func mode on the routed and extracted layout.
# Usage: openroad -exit scripts/report_sram_clock.tcl, with LEF_FILES, LIB_SLOW, SDC_FUNC, SPEF, DEF and REPORT set.
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set clock_pin {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}

proc mean_arrival {cells} {
  global clock_pin
  set total 0.0
  set count 0
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $clock_pin $name]} continue
    set total [expr {$total + [get_property [dict get $clock_pin $name] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} { error "no register found" }
  return [list [expr {$total / $count}] $count]
}

set out [open $::env(REPORT) w]
puts $out [format "%-46s %8s %16s %16s" sram clock "launch mean (n)" "capture mean (n)"]
set srams [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
if {![llength $srams]} {
  puts "report_sram_clock: no sram in the layout"
  exit 1
}
foreach sram $srams {
  set name [get_full_name $sram]
  set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set inputs [lsearch -all -inline -not [lmap pin $inputs { get_full_name $pin }] */A_CLK]
  set outputs [lmap pin [get_pins $name/A_DOUT*] { get_full_name $pin }]
  set launch [mean_arrival [get_fanin -to $inputs -startpoints_only -only_cells]]
  set capture [mean_arrival [get_fanout -from $outputs -endpoints_only -only_cells]]
  puts $out [format "%-46s %8.3f %9.3f (%4d) %9.3f (%4d)" $name $arrival {*}$launch {*}$capture]
}
close $out
puts "report_sram_clock: written to $::env(REPORT)"
