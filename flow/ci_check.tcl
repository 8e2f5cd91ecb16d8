source [file join [file dirname [info script]] setup.tcl]

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "fault: $text"
}

# unconstrained endpoints and the rest of the timing setup, mode by mode
# The pin of a generated clock is where that clock starts, not a data endpoint, so it is left out of the findings.
foreach scene {func shift} {
  set_mode $scene
  set clock_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_pins [get_full_name $source] }
  }
  with_output_to_variable found { check_setup -verbose }
  set lines {}
  foreach line [split $found \n] {
    if {[string trim $line] eq "" || ([string match {  *} $line] && [string trim $line] in $clock_pins)} continue
    lappend lines $line
  }
  foreach line $lines {
    if {[string match {  *} $line]} { fault "timing setup of $scene: [join $lines { }]"; break }
  }
}

# Every query of the constraints must find something: each mode is read again with queries that fail when empty.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {![llength $found]} { fault "constraint matches nothing: QUERY $args" }
    return $found
  }]
}
foreach {mode file} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
  if {[catch {read_sdc -mode ${mode}_queries $file} message]} { fault "constraints of $mode: $message" }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename plain_$query $query
}

# macros
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad]} continue
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$name is not fixed in place" }
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fault "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} { fault "$name is turned [$inst getOrient]" }
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "$name lies outside the die"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} { fault "$name is off the manufacturing grid" }
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "[plain_name $first] overlaps [plain_name $second]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [$term getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL"} {
      fault "[plain_name $inst]/[[$term getMTerm] getName] is on no supply"
    } elseif {[$net getSigType] ne $type} {
      fault "[plain_name $inst]/[[$term getMTerm] getName] is on [$net getName], a net of another kind"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fault "grid of $net: $message" }
}

if {[llength $faults]} {
  puts "ci check: [llength $faults] faults"
  exit 1
}
puts "ci check: clean"
