foreach name {LEF_FILES LIB_SLOW DEF SDC_FUNC SDC_SHIFT REPORT} {
  if {![info exists ::env($name)]} {
    puts "report_exceptions: $name is not set"
    exit 1
  }
}
set modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]

# Each mode is counted in a session of its own, because once two modes were read, set_mode did not move the
# constraints given later to the mode that it named.
if {![info exists ::env(EXCEPTIONS_MODE)]} {
  set rows {}
  set notes {}
  set totals {}
  dict for {mode sdc} $modes {
    set part [file rootname $::env(REPORT)].$mode
    set ::env(EXCEPTIONS_MODE) $mode
    set ::env(EXCEPTIONS_PART) $part
    file delete $part
    set status [catch {exec [info nameofexecutable] -no_splash -threads 4 -exit [info script] >& $part.log} message]
    if {$status || ![file exists $part]} {
      puts "report_exceptions: the count of $mode failed"
      if {[file exists $part.log]} { puts [exec tail -20 $part.log] }
      exit 1
    }
    set stream [open $part]
    set found {}
    foreach line [split [read -nonewline $stream] \n] {
      switch [lindex $line 0] {
        row { lappend found [lrange $line 1 end] }
        note { lappend notes "$mode: [lindex $line 1]" }
        total { dict set totals $mode [lrange $line 2 end] }
        default {
          puts "report_exceptions: $part holds a line that is not read: $line"
          exit 1
        }
      }
    }
    close $stream
    lappend rows {*}[lsort -dictionary -index 1 $found]
    if {![dict exists $totals $mode]} {
      puts "report_exceptions: no totals for $mode in $part"
      exit 1
    }
  }

  # report
  set lines {}
  lappend lines "Endpoints under each timing exception, written by scripts/report_exceptions.tcl from $::env(DEF)."
  lappend lines "A path exception counts the endpoints of the timed paths that it matches, with the mode's path exceptions"
  lappend lines "lifted or all applied. A constant counts those of the paths from the pins that it holds, and a disabled arc"
  lappend lines "those whose capturing clocks change when the arc is enabled, before the constants are set. Paths at the"
  lappend lines "slow corner."
  lappend lines ""
  lappend lines [format "%-5s %-36s %-20s %6s %9s  %s" mode constraint command checks endpoints example]
  set faults {}
  set sums {}
  foreach row $rows {
    lassign $row mode location command kind checks count example
    lappend lines [format "%-5s %-36s %-20s %6s %9d  %s" $mode $location $command $checks $count $example]
    if {$kind eq "path"} { dict incr sums $mode $count }
    if {$count == 0} { lappend faults "fault: $location $command covers no endpoint in $mode" }
  }
  lappend lines ""
  set all {0 0 0}
  dict for {mode figures} $totals {
    lassign $figures timed distinct
    set summed [expr {[dict exists $sums $mode] ? [dict get $sums $mode] : 0}]
    lappend lines [format "%-5s %6d timed endpoints, %6d under path exceptions summed over the lines, %6d distinct" \
      $mode $timed $summed $distinct]
    set all [lmap total $all figure [list $timed $summed $distinct] { expr {$total + $figure} }]
  }
  lappend lines [format "both  %6d timed endpoints, %6d under path exceptions summed over the lines, %6d distinct" {*}$all]
  if {[llength $notes]} {
    lappend lines ""
    lappend lines {*}$notes
  }

  set stream [open $::env(REPORT) w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  if {[llength $faults]} {
    puts [join $faults \n]
    puts "report_exceptions: [llength $faults] exceptions cover nothing"
    exit 1
  }
  puts "report_exceptions: every exception covers endpoints"
  exit 0
}

# one mode
set mode $::env(EXCEPTIONS_MODE)

# design
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_def $::env(DEF)

# Exceptions are recorded with their line while the constraints are read, and applied later in steps, so that
# each is counted with the others of its kind lifted.
set kinds {
  set_case_analysis case set_disable_timing disable set_false_path path set_multicycle_path path
  set_max_delay path set_min_delay path set_clock_groups other set_clock_sense other
}
set exceptions {}
dict for {command kind} $kinds {
  rename ::$command {}
  proc ::$command {args} [string map [list COMMAND $command KIND $kind] {
    lappend ::exceptions [dict create file [info script] line $::sta::include_line command COMMAND kind KIND \
      arguments $args]
  }]
}

# The timer walks the call frames for the constraint's line and fails on a frame whose command is not a plain
# list, so constraints and queries are run from lists.
proc apply_exception {exception {command ""}} {
  if {$command eq ""} { set command ::sta::[dict get $exception command] }
  set line [linsert [dict get $exception arguments] 0 $command]
  uplevel #0 $line
}

proc select {kind} {
  set found {}
  foreach exception $::exceptions {
    if {[dict get $exception kind] eq $kind} { lappend found $exception }
  }
  return $found
}

# endpoints of matching paths, with their capturing clocks
proc endpoints {query} {
  set found {}
  set command [concat find_timing_paths $query {-group_path_count 100000000 -endpoint_path_count 1}]
  set ends [uplevel #0 $command]
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set clock [$end target_clk]
    dict lappend found [get_full_name [$end pin]] [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
  }
  return $found
}

# a path exception as a query
proc path_query {exception} {
  set query {}
  set checks min_max
  set arguments [dict get $exception arguments]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -through - -rise_through - -fall_through - -to - -rise_to - -fall_to {
        lappend query $word [lindex $arguments [incr index]]
      }
      -setup { set checks max }
      -hold { set checks min }
      -comment { incr index }
    }
  }
  switch [dict get $exception command] {
    set_max_delay { set checks max }
    set_min_delay { set checks min }
  }
  if {![llength $query]} { error "[location $exception] names no -from, -through or -to" }
  return [list -path_delay $checks {*}$query]
}

proc location {exception} {
  return "[dict get $exception file]:[dict get $exception line]"
}

# endpoints whose clocks change with the arc enabled
proc clock_changes {exception} {
  apply_exception $exception unset_disable_timing
  set open [endpoints {-path_delay min_max}]
  apply_exception $exception
  set closed [endpoints {-path_delay min_max}]
  set changed {}
  foreach pin [lsort -unique [concat [dict keys $open] [dict keys $closed]]] {
    set before [expr {[dict exists $open $pin] ? [lsort -unique [dict get $open $pin]] : {}}]
    set after [expr {[dict exists $closed $pin] ? [lsort -unique [dict get $closed $pin]] : {}}]
    if {$before ne $after} { dict set changed $pin $before }
  }
  return $changed
}

proc row {exception checks found} {
  set example [expr {[dict size $found] ? [lindex [lsort [dict keys $found]] 0] : "-"}]
  set kind [dict get $exception kind]
  return [list row $::mode [location $exception] [dict get $exception command] $kind $checks [dict size $found] $example]
}

set output {}
set status [catch {
  read_sdc [dict get $modes $mode]
  set_propagated_clock [all_clocks]
  foreach exception [select other] {
    error "[location $exception]: [dict get $exception command] is not counted by this report"
  }

  # Disabled arcs are counted before the constants are set, which may cut the same arcs.
  foreach exception [select disable] { apply_exception $exception }
  foreach exception [select disable] {
    lappend output [row $exception "" [clock_changes $exception]]
  }

  # constants
  foreach exception [select case] {
    set pins [lindex [dict get $exception arguments] end]
    lappend output [row $exception "" [endpoints [list -through $pins -path_delay min_max]]]
  }
  foreach exception [select case] { apply_exception $exception }
  foreach exception [select disable] {
    set changed [dict size [clock_changes $exception]]
    lappend output [list note "[location $exception] changes $changed endpoints once the constants are set"]
  }

  # Path exceptions are counted on the paths that each takes over with none of them applied, and on those that it
  # times once all are applied, where a delay bound also reaches pins that no check ends at.
  set found {}
  foreach exception [select path] { lappend found [endpoints [path_query $exception]] }
  foreach exception [select path] { apply_exception $exception }
  set covered {}
  foreach exception [select path] before $found {
    set query [path_query $exception]
    set after [endpoints $query]
    set all [dict merge $before $after]
    lappend output [row $exception [lindex $query 1] $all]
    foreach pin [dict keys $all] { dict set covered $pin 1 }
  }
  set timed [dict size [endpoints {-path_delay min_max}]]
  if {$timed == 0} { error "no timed endpoint in $mode" }
  lappend output [list total $mode $timed [dict size $covered]]
} message]
if {$status} {
  puts "report_exceptions: $message"
  exit 1
}
set stream [open $::env(EXCEPTIONS_PART) w]
puts $stream [join $output \n]
close $stream
