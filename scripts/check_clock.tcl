# Holds the clock trees of a layout to the specification in one mode at one corner: for each clock, insertion delay
# from its pad to every register clock pin at most 3.5 ns and the spread of those arrivals within 0.6 ns. SRAM clock
# pins are left out of the spread; each must arrive no later than the latest register of its clock and at most
# 0.5 ns ahead of the earliest. Arrivals are the late ones, derate included.
# Environment: LEF_FILES, LIBS, SDC, DEF, MODE and CORNER (labels), and SPEF, which is read for every corner as the
# sign-off reads it; without SPEF routed nets are extracted in the session (RCX_RULES). Exit status 1 on a fault.
set max_insertion 3.5
set max_spread 0.6
set max_sram_lead 0.5
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# clocks that reach registers in this mode
set expected {clk adc_clk spi_sclk}
if {$mode eq "shift"} { set expected {clk} }

set faults 0
proc fault {message} {
  global faults mode corner
  puts "fault: $mode $corner $message"
  incr faults
}

set defined [lsort [lmap clock [all_clocks] { get_property $clock name }]]
foreach clock $expected {
  if {$clock ni $defined} { fault "$clock is not defined" }
}

foreach clock $defined {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match */A_CLK [get_full_name $pin]]} { lappend srams $pin } else { lappend registers $pin }
  }
  if {![llength $registers]} {
    if {$clock in $expected} {
      fault "$clock reaches no register"
    } else {
      puts [format "%-6s %-5s %-8s registers 0" $mode $corner $clock]
    }
    continue
  }
  if {$clock ni $expected} { fault "$clock reaches [llength $registers] registers" }

  set earliest {1e9 {}}
  set latest {-1e9 {}}
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      fault "[get_full_name $pin] has no arrival of $clock"
      continue
    }
    if {$arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  }
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%-6s %-5s %-8s registers %5d insertion %6.3f earliest %6.3f spread %6.3f srams %d" $mode $corner $clock \
    [llength $registers] [lindex $latest 0] [lindex $earliest 0] $spread [llength $srams]]
  puts [format "       latest at %s" [lindex $latest 1]]
  puts [format "       earliest at %s" [lindex $earliest 1]]
  if {[lindex $latest 0] > $max_insertion} { fault [format "%s insertion %.3f ns is over %.1f ns" $clock [lindex $latest 0] $max_insertion] }
  if {$spread > $max_spread} { fault [format "%s spread %.3f ns is over %.1f ns" $clock $spread $max_spread] }

  foreach pin $srams {
    set arrival [get_property $pin arrival_max_rise]
    set lead [expr {[lindex $earliest 0] - $arrival}]
    puts [format "       sram %s %6.3f, %6.3f ahead of the earliest register" [get_full_name $pin] $arrival $lead]
    if {$arrival > [lindex $latest 0]} { fault [format "%s arrives %.3f ns after the latest register" [get_full_name $pin] [expr {-$lead}]] }
    if {$lead > $max_sram_lead} { fault [format "%s arrives %.3f ns ahead of the earliest register" [get_full_name $pin] $lead] }
  }
}

if {$faults} {
  puts "check_clock: $mode $corner: $faults faults"
  exit 1
}
puts "check_clock: $mode $corner: clean"
