# Clock arrival at each sram's clock pin against its port registers: those that launch into its inputs and those
# that capture its read data, at one corner in func mode on the routed and extracted layout, then the spread of clk
# over its registers and sram clock pins together. Arrivals are the late ones, derate included.
# Environment: LEF_FILES, LIBS (the corner's Liberty), SDC_FUNC, DEF, SPEF, CORNER (a label) and REPORT.
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The srams are left out of the registers, because a tied input pin gives its own sram as the start of its fan-in.
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set clock_pin {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $sram_master} continue
  dict set clock_pin [get_full_name $cell] $pin
}

proc arrivals {cells} {
  global clock_pin
  set times {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $clock_pin $name]} continue
    lappend times [get_property [dict get $clock_pin $name] arrival_max_rise]
  }
  if {![llength $times]} { error "no register found" }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $times 0] $mean [lindex $times end] [llength $times]]
}

set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
if {![llength $srams]} {
  puts "report_sram_clock: no sram in the layout"
  exit 1
}
set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER), mode func, late clock arrivals in ns"
puts $out [format "%-46s %6s   %-27s   %-27s" "" "" "launching registers" "capturing registers"]
puts $out [format "%-46s %6s   %6s %6s %6s %5s   %6s %6s %6s %5s" sram clock first mean last count first mean last count]
foreach sram $srams {
  set name [get_full_name $sram]
  set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set inputs [lsearch -all -inline -not [lmap pin $inputs { get_full_name $pin }] */A_CLK]
  set outputs [lmap pin [get_pins $name/A_DOUT*] { get_full_name $pin }]
  set launch [arrivals [get_fanin -to $inputs -startpoints_only -only_cells]]
  set capture [arrivals [get_fanout -from $outputs -endpoints_only -only_cells]]
  puts $out [format "%-46s %6.3f   %6.3f %6.3f %6.3f %5d   %6.3f %6.3f %6.3f %5d" $name $arrival {*}$launch {*}$capture]
}

# the tree's spread over its registers and sram clock pins together
set register_times {}
set sram_times {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
    lappend sram_times $arrival
  } else {
    lappend register_times $arrival
  }
}
set register_times [lsort -real $register_times]
set sram_times [lsort -real $sram_times]
set earliest [expr {min([lindex $register_times 0], [lindex $sram_times 0])}]
set latest [expr {max([lindex $register_times end], [lindex $sram_times end])}]
puts $out ""
puts $out [format "clk registers: %d from %.3f to %.3f, spread %.3f" [llength $register_times] [lindex $register_times 0] \
  [lindex $register_times end] [expr {[lindex $register_times end] - [lindex $register_times 0]}]]
puts $out [format "clk sram clock pins: %d from %.3f to %.3f, the earliest %.3f ahead of the earliest register" \
  [llength $sram_times] [lindex $sram_times 0] [lindex $sram_times end] [expr {[lindex $register_times 0] - [lindex $sram_times 0]}]]
puts $out [format "clk spread over registers and sram clock pins: %.3f" [expr {$latest - $earliest}]]
close $out
puts "report_sram_clock: written to $::env(REPORT)"
