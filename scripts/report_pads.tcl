# Pad list of the layout: each pad cell with its side, centre, cell, the port or supply that it carries, the
# port's direction and the cell's drive, in ring order (west edge south to north, north edge west to east, east
# edge north to south, south edge east to west). Usage: openroad -exit scripts/report_pads.tcl, with LEF_FILES,
# LIB_SLOW, DEF and REPORT set.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]

# Drive of each output cell. The io library gives drive_current in mA, although its current_unit is 1uA.
set drives [dict create]
foreach lib $::env(LIB_SLOW) {
  set handle [open $lib]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*drive_current\s*:\s*([0-9.]+)\s*;} $line -> current]} { dict set drives $cell $current }
  }
  close $handle
}

set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]

  # the port on the pad's own pin, or the supply that the cell carries
  set carried ""
  set direction supply
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      if {[[$term getMTerm] getName] eq "pad"} {
        set carried [$port getName]
        set direction [string tolower [$port getIoType]]
      }
    }
  }
  if {$carried eq ""} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} { set carried [$net getName]; break }
    }
    if {[string match *IOPadIOV* $master]} { set carried [expr {[string match *Vdd $master] ? "IOVDD" : "IOVSS"}] }
    if {[string match *IOPadV* $master]} { set carried [expr {[string match *Vdd $master] ? "VDD" : "VSS"}] }
  }

  set drive -
  if {[[$inst getMaster] getType] in {PAD_OUTPUT PAD_INOUT}} {
    if {![dict exists $drives $master]} {
      puts "report_pads: no drive_current for $master in LIB_SLOW"
      exit 1
    }
    set drive "[dict get $drives $master]mA"
  }

  switch $side {
    west { set key [list 0 $y] }
    north { set key [list 1 $x] }
    east { set key [list 2 [expr {-$y}]] }
    south { set key [list 3 [expr {-$x}]] }
  }
  lappend pads [list {*}$key $side $x $y $master [$inst getName] $carried $direction $drive]
}
if {[llength $pads] == 0} {
  puts "report_pads: no pad in the layout"
  exit 1
}

set out [open $::env(REPORT) w]
puts $out [format "%-4s %-6s %9s %9s  %-22s %-26s %-16s %-9s %s" \
  pad side x_um y_um cell instance carries direction drive]
set number 0
foreach pad [lsort -index 0 -integer [lsort -index 1 -integer $pads]] {
  lassign $pad group position side x y master name carried direction drive
  incr number
  puts $out [format "%-4d %-6s %9.1f %9.1f  %-22s %-26s %-16s %-9s %s" $number $side \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $master $name $carried $direction $drive]
}
close $out
puts "report_pads: $number pads written to $::env(REPORT)"
