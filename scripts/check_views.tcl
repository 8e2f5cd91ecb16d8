# Each view is read back in a session of its own, and a warning or error of its reader is a fault.
# Environment: VIEWS (the hand-off folder), TOP, CORNERS, LIBS_<corner> (the kit's Liberty of that corner), TECH_LEF,
# LAYOUT and STA (the commands that run a Tcl script in the layout tool and in the static timer), TIMEOUT (seconds)
# and WORK (a folder for the sessions' scripts, logs and reports).
set views $::env(VIEWS)
set top $::env(TOP)
set timeout $::env(TIMEOUT)
set work $::env(WORK)
file mkdir $work

set faults 0
proc fault {message} {
  global faults
  puts "fault: $message"
  incr faults
}

# Runs one session and returns the lines of its report, which the session writes to the file named by the
# variable report and closes with "end". The session's log is scanned for messages of either tool's format.
proc session {name command body} {
  global work timeout
  set script [file join $work $name.tcl]
  set log [file join $work $name.log]
  set report [file join $work $name.txt]
  file delete $report
  set out [open $script w]
  puts $out "set report [list $report]"
  puts $out $body
  close $out

  set status 0
  if {[catch { exec timeout $timeout {*}$command $script >& $log } message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
  }
  if {$status == 124} {
    fault "$name: no end after $timeout s"
  } elseif {$status != 0} {
    fault "$name: exit status $status ([file tail $log])"
  }

  if {[file exists $log]} {
    set in [open $log]
    set messages 0
    foreach line [split [read $in] \n] {
      if {[regexp {^\s*\[?(Warning|WARNING|Error|ERROR)\M} $line] && [incr messages] <= 10} { fault "$name: $line" }
    }
    close $in
    if {$messages > 10} { fault "$name: [expr {$messages - 10}] more warnings or errors" }
  } else {
    fault "$name: no log"
  }

  if {![file exists $report]} {
    fault "$name: no report"
    return {}
  }
  set in [open $report]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  if {[lindex $lines end] ne "end"} {
    fault "$name: the report ends early"
  }
  return [lrange $lines 0 end-1]
}

proc view {name} {
  global views
  set path [file join $views $name]
  if {![file exists $path]} { fault "missing view $name" }
  return $path
}

# Ports and directions, as a dictionary, from report lines "pin NAME DIRECTION". Buses are compared bit by bit.
proc ports {name lines} {
  set ports {}
  foreach line $lines {
    if {[regexp {^pin (\S+) (\S+)$} $line -> port direction]} {
      dict set ports $port $direction
    } else {
      fault "$name: unparsed report line '$line'"
    }
  }
  foreach port [dict keys $ports] {
    if {[llength [dict keys $ports "$port\\\[*"]]} { dict unset ports $port }
  }
  return $ports
}

proc compare {name ports reference reference_name} {
  foreach port [lsort [dict keys $reference]] {
    if {![dict exists $ports $port]} {
      fault "$name: no port $port, which $reference_name has"
    } elseif {[dict get $ports $port] ne [dict get $reference $port]} {
      fault "$name: port $port is [dict get $ports $port], in $reference_name [dict get $reference $port]"
    }
  }
  foreach port [lsort [dict keys $ports]] {
    if {![dict exists $reference $port]} { fault "$name: port $port, which $reference_name lacks" }
  }
}

# netlist with each corner's spef
set netlist [view $top.v]
set netlist_ports {}
foreach corner $::env(CORNERS) {
  set spef [view ${top}_$corner.spef]
  set lines [session spef_$corner $::env(STA) [string map [list @LIBS@ $::env(LIBS_$corner) @NETLIST@ $netlist \
    @TOP@ $top @SPEF@ $spef] {
    set out [open $report w]
    foreach lib {@LIBS@} { read_liberty $lib }
    read_verilog @NETLIST@
    link_design @TOP@
    foreach port [get_ports *] { puts $out "pin [get_full_name $port] [get_property $port direction]" }
    read_spef @SPEF@

    # A driver without parasitics is taken as having no wire only where its net has no load, or where it is a port
    # that runs straight into its pad cell, whose pad pin sits under the bond pad.
    # The net of an unconnected pin reads as NULL.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] \n]
    foreach line $lines {
      set name [string trim $line]
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $name -> count kind]} {
        puts $out "drivers $count $kind"
        continue
      }
      if {$name eq ""} continue
      if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      set loads {}
      if {[llength $net] && $net ne "NULL"} { set loads [get_pins -quiet -of_objects $net -filter "direction == input"] }
      set wired [lsearch -all -inline -not [lmap pin $loads {
        string cat [get_property [get_cells -of_objects $pin] ref_name] / [get_property $pin lib_pin_name]
      }] sg13g2_IOPad*/pad]
      if {[llength $wired]} { puts $out "unannotated $name [llength $loads]" }
    }
    puts $out end
    close $out
  }]]
  set ports {}
  set unannotated 0
  set drivers -1
  set partial -1
  foreach line $lines {
    if {[regexp {^unannotated (\S+) (\d+)$} $line -> driver loads]} {
      if {[incr unannotated] <= 10} { fault "spef_$corner: no parasitics for $driver, with $loads loads" }
    } elseif {[regexp {^drivers (\d+) unannotated$} $line -> count]} {
      set drivers $count
    } elseif {[regexp {^drivers (\d+) partially unannotated$} $line -> count]} {
      set partial $count
    } elseif {[string match "pin *" $line]} {
      lappend ports $line
    } else {
      fault "spef_$corner: unparsed report line '$line'"
    }
  }
  if {$unannotated > 10} { fault "spef_$corner: [expr {$unannotated - 10}] more drivers without parasitics" }
  if {$drivers < 0 || $partial < 0} {
    fault "spef_$corner: no count of drivers without parasitics"
  } else {
    puts "spef_$corner: $drivers drivers without parasitics, [expr {$drivers - $unannotated}] of them on nets without wire"
  }
  if {$partial > 0} { fault "spef_$corner: $partial drivers with parasitics on part of their net" }
  set ports [ports spef_$corner $ports]
  if {![dict size $netlist_ports]} {
    set netlist_ports $ports
    if {![dict size $ports]} { fault "the netlist has no port" }
  }
}

# lef, in the layout tool
set lef [view $top.lef]
set lines [session lef $::env(LAYOUT) [string map [list @TECH@ $::env(TECH_LEF) @LEF@ $lef @TOP@ $top] {
  set out [open $report w]
  read_lef @TECH@
  read_lef @LEF@
  set master [[ord::get_db] findMaster @TOP@]
  if {$master ne "NULL"} {
    puts $out "macro [$master getName] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
    foreach term [$master getMTerms] {
      puts $out "pin [$term getName] [string tolower [$term getIoType]] [string tolower [$term getSigType]]"
    }
  }
  puts $out end
  close $out
}]]
set lef_ports {}
set supplies {}
set macro 0
foreach line $lines {
  if {[regexp {^macro (\S+) (\S+) (\S+)$} $line -> name width height]} {
    puts "lef: macro $name, $width x $height um"
    set macro 1
  } elseif {[regexp {^pin (\S+) (\S+) (power|ground)$} $line -> port direction]} {
    dict set supplies $port input
  } elseif {[regexp {^pin (\S+) (\S+) \S+$} $line -> port direction]} {
    lappend lef_ports "pin $port $direction"
  } else {
    fault "lef: unparsed report line '$line'"
  }
}
if {!$macro} { fault "lef: no macro $top" }
compare lef [ports lef $lef_ports] $netlist_ports netlist

# timing models, each alone in the static timer
foreach corner $::env(CORNERS) {
  set lib [view ${top}_$corner.lib]
  set lines [session lib_$corner $::env(STA) [string map [list @LIB@ $lib] {
    set out [open $report w]
    read_liberty @LIB@
    foreach cell [get_lib_cells -quiet */*] {
      puts $out "cell [get_full_name $cell]"
      foreach pin [get_lib_pins -of_objects $cell] { puts $out "pin [get_name $pin] [get_property $pin direction]" }
    }
    puts $out end
    close $out
  }]]
  set cells [lsearch -all -inline $lines "cell *"]
  if {$cells ne [list "cell ${top}_$corner/$top"]} { fault "lib_$corner: cells [lrange $cells 0 3], not ${top}_$corner/$top alone" }
  set model_ports [ports lib_$corner [lsearch -all -inline -not $lines "cell *"]]
  compare lib_$corner $model_ports [dict merge $netlist_ports $supplies] "netlist and lef supplies"
}

if {$faults} {
  puts "check_views: $faults faults"
  exit 1
}
puts "check_views: every view read back without a warning"
