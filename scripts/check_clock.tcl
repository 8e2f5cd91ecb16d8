# Holds each clock tree in one mode at one corner to the specification: insertion delay from the pad to every
# register and sram clock pin at most 3.5 ns, and the spread of those arrivals, registers and sram clock pins
# together, within 0.6 ns. Arrivals are the late ones, derate included.
# Environment: LEF_FILES, LIBS, SDC, DEF, MODE and CORNER (labels), and SPEF, which is read for every corner as the
# sign-off reads it; without SPEF routed nets are extracted in the session (RCX_RULES). Exit status 1 on a fault.
set max_insertion 3.5
set max_spread 0.6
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

# earliest and latest arrival over a list of clock pins, each as {time pin}
proc extremes {clock pins} {
  set earliest {1e9 {}}
  set latest {-1e9 {}}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      fault "[get_full_name $pin] has no arrival of $clock"
      continue
    }
    if {$arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  }
  list $earliest $latest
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

  set label [format "%-6s %-5s %-8s" $mode $corner $clock]
  lassign [extremes $clock $registers] earliest latest
  puts [format "%s registers %5d earliest %6.3f latest %6.3f spread %6.3f" $label [llength $registers] \
    [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]

  # The sram pins are planned ahead of the registers, so their lead on the earliest register is reported.
  if {[llength $srams]} {
    lassign [extremes $clock $srams] sram_earliest sram_latest
    puts [format "%s srams     %5d earliest %6.3f latest %6.3f ahead  %6.3f" $label [llength $srams] \
      [lindex $sram_earliest 0] [lindex $sram_latest 0] [expr {[lindex $earliest 0] - [lindex $sram_earliest 0]}]]
    foreach pair [list $sram_earliest $sram_latest] {
      if {[lindex $pair 0] < [lindex $earliest 0]} { set earliest $pair }
      if {[lindex $pair 0] > [lindex $latest 0]} { set latest $pair }
    }
  } else {
    puts [format "%s srams     %5d" $label 0]
  }

  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%s together  %5d earliest %6.3f latest %6.3f spread %6.3f insertion %6.3f" $label \
    [expr {[llength $registers] + [llength $srams]}] [lindex $earliest 0] [lindex $latest 0] $spread [lindex $latest 0]]
  puts [format "       latest at %s" [lindex $latest 1]]
  puts [format "       earliest at %s" [lindex $earliest 1]]
  foreach pin $srams {
    puts [format "       sram %s %6.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  if {[lindex $latest 0] > $max_insertion} { fault [format "%s insertion %.3f ns is over %.1f ns" $clock [lindex $latest 0] $max_insertion] }
  if {$spread > $max_spread} {
    fault [format "%s spread %.3f ns over registers and sram clock pins is over %.1f ns" $clock $spread $max_spread]
  }
}

if {$faults} {
  puts "check_clock: $mode $corner: $faults faults"
  exit 1
}
puts "check_clock: $mode $corner: clean"
