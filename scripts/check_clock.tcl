# Holds the clock tree of a layout to the specification: insertion delay from the clk pad to every flop and sram
# clock pin at most 3.5 ns, and their spread within 0.6 ns, both at the slow corner.
# Usage: openroad -exit scripts/check_clock.tcl, with LEF_FILES, LIB_SLOW, SDC_FUNC, PLATFORM_DIR, RCX_RULES and DEF set;
# it ends with status 1 on a fault. With SPEF set its parasitics are read, as the sign-off reads the open extractor's
# SPEF of the DEF; otherwise routed nets are extracted in the session, and the others estimated from placement.
set max_insertion 3.5
set max_skew 0.6

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set routed -1
} else {
  set routed 0
}
foreach net [[ord::get_db_block] getNets] {
  if {$routed < 0} break
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed > 0} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {$routed == 0} {
  estimate_parasitics -placement
}

# Arrivals are the late ones with the constraints' derate, so that the spread compares like with like.
set pins [all_registers -clock clk -clock_pins]
set names [lmap pin $pins { get_full_name $pin }]
foreach pin [get_pins -quiet */A_CLK] {
  if {[get_full_name $pin] ni $names} { lappend pins $pin }
}
if {![llength $pins]} {
  puts "check_clock: no clock pins on clk"
  exit 1
}
set latest {0.0 {}}
set earliest {1e9 {}}
set srams 0
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    puts "fault: [get_full_name $pin] has no clock arrival"
    exit 1
  }
  if {$arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  if {$arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
  if {[string match *A_CLK [get_full_name $pin]]} { incr srams }
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# each sram's arrival against the mean of the flops, for the hand-off note
set flop_total 0.0
set flop_count 0
foreach pin $pins {
  if {[string match *A_CLK [get_full_name $pin]]} continue
  set flop_total [expr {$flop_total + [get_property $pin arrival_max_rise]}]
  incr flop_count
}
set mean [expr {$flop_total / $flop_count}]
puts [format "flops: mean arrival %.3f ns" $mean]
foreach pin $pins {
  if {![string match *A_CLK [get_full_name $pin]]} continue
  set arrival [get_property $pin arrival_max_rise]
  puts [format "sram %s: %.3f ns, %.3f ns from the flops' mean" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
}
puts [format "clock pins: %d, %d of them on srams" [llength $pins] $srams]
puts [format "insertion %.3f ns at %s" {*}$latest]
puts [format "earliest %.3f ns at %s" {*}$earliest]
puts [format "skew %.3f ns" $skew]

set faults 0
if {[lindex $latest 0] > $max_insertion} {
  puts [format "fault: insertion delay %.3f ns is over %.1f ns" [lindex $latest 0] $max_insertion]
  incr faults
}
if {$skew > $max_skew} {
  puts [format "fault: skew %.3f ns is over %.1f ns" $skew $max_skew]
  incr faults
}
if {$faults} {
  puts "check_clock: $faults faults"
  exit 1
}
puts "check_clock: clean"
