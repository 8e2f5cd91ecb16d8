# Holds standard-cell power in the workload's idle window to at most 15 % of that in its full-load window, at
# the typical corner, from each window's activity of every pin (LOAD_SAIF, IDLE_SAIF under SAIF_SCOPE). The idle
# window must have every lane parked and the loops frozen, as the rtl run of the workload records them (MODES_LOG,
# with the windows in FIGURES). Pads and srams are not standard cells and are left out. Exit status 1 on a fault.
set max_idle_percent [expr {[info exists ::env(MAX_IDLE_PERCENT)] ? $::env(MAX_IDLE_PERCENT) : 15.0}]
set min_annotated_percent 95.0

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_TYPICAL) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc window_power {saif} {
  read_saif -scope $::env(SAIF_SCOPE) $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  sta::redirect_string_begin
  report_power -digits 4
  set text [sta::redirect_string_end]
  set channel [open [file rootname $saif].power.txt w]
  puts $channel $annotation$text
  close $channel

  # share of pins annotated from the window
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> left]} {
    puts "check_power: no annotation counts for $saif"
    exit 1
  }

  # power groups: internal, switching, leakage and total in watts
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      puts "check_power: report_power for $saif has no $group line"
      exit 1
    }
    dict set groups $group $total
  }
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  list $cells [expr {100.0 * $annotated / ($annotated + $left)}] $groups
}

lassign [window_power $::env(LOAD_SAIF)] load load_annotated load_groups
lassign [window_power $::env(IDLE_SAIF)] idle idle_annotated idle_groups

puts [format "%-14s %12s %12s" "group (mW)" load idle]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  puts [format "%-14s %12.3f %12.3f" $group [expr {1e3 * [dict get $load_groups $group]}] [expr {1e3 * [dict get $idle_groups $group]}]]
}
puts [format "%-14s %12.3f %12.3f" "cells" [expr {1e3 * $load}] [expr {1e3 * $idle}]]
puts [format "%-14s %11.1f%% %11.1f%%" "pins annotated" $load_annotated $idle_annotated]

set faults 0
proc fault {message} {
  global faults
  puts "fault: $message"
  incr faults
}

# idle window against the park mask and loop freeze in force at its end
set figures {}
set channel [open $::env(FIGURES)]
foreach line [split [read $channel] \n] {
  if {[regexp {^FIGURE (\S+) (\S+)} $line -> name value]} { dict set figures $name $value }
}
close $channel
foreach name {idle_start_ns idle_end_ns} {
  if {![dict exists $figures $name]} {
    puts "check_power: $::env(FIGURES) gives no $name"
    exit 1
  }
}
set idle_start [dict get $figures idle_start_ns]
set idle_end [dict get $figures idle_end_ns]
set state {}
set channel [open $::env(MODES_LOG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^power_idle: (\S+) ns lanes (\d+) parked (\S+) frozen (\S+)$} $line -> time lanes parked frozen] && $time <= $idle_end} {
    set state [list $time $lanes $parked $frozen]
  }
}
close $channel
if {![llength $state]} {
  puts "check_power: $::env(MODES_LOG) records no park mask before $idle_end ns"
  exit 1
}
lassign $state since lanes parked frozen
puts [format "idle window %.1f to %.1f ns: lanes %s parked of %d, loops frozen %s, since %.1f ns" $idle_start $idle_end $parked $lanes $frozen $since]

# The park reaches the core a few cycles after the write that starts the window.
set max_settle_ns 100.0
if {$parked ne [string repeat 1 $lanes]} { fault "lanes $parked of $lanes are parked in the idle window, not all" }
if {$frozen ne "1"} { fault "the loops are not frozen in the idle window (freeze $frozen)" }
if {$since > $idle_start + $max_settle_ns} {
  fault [format "the idle modes settle %.1f ns into the idle window, over %.0f ns" [expr {$since - $idle_start}] $max_settle_ns]
}

foreach {name share} [list load $load_annotated idle $idle_annotated] {
  if {$share < $min_annotated_percent} {
    fault [format "the %s window gives the activity of %.1f %% of the pins, under %.0f %%" $name $share $min_annotated_percent]
  }
}
if {$load <= 0.0} {
  puts "fault: no standard-cell power at full load"
  exit 1
}
set idle_percent [expr {100.0 * $idle / $load}]
puts [format "idle %.3f mW is %.1f %% of full load %.3f mW (limit %.1f %%)" [expr {1e3 * $idle}] $idle_percent [expr {1e3 * $load}] $max_idle_percent]
if {$idle_percent > $max_idle_percent} {
  fault [format "idle standard-cell power is %.1f %% of full load, over %.1f %%" $idle_percent $max_idle_percent]
}
if {$faults} {
  puts "check_power: $faults faults"
  exit 1
}
puts "check_power: clean"
