# Hand-off views with three faults that the read-back check must find: the slow model's fwd_clk arc related to
# fwd_clk itself, as a generated clock on that port gave, the typical SPEF of another netlist, and the first pin of
# the LEF drawn on a layer that the technology lacks. The other views are links to the good ones.
# Usage: tclsh views_fault.tcl VIEWS FAULT_VIEWS TOP
lassign $argv views fault top
set views [file normalize $views]
set cases [file dirname [file normalize [info script]]]
file mkdir $fault

proc edit {name pattern from to} {
  global views fault
  set in [open [file join $views $name]]
  set text [read $in]
  close $in
  set start [string first $pattern $text]
  set at [string first $from $text $start]
  if {$start < 0 || $at < 0} {
    puts "views_fault: no '$from' after '$pattern' in $name"
    exit 1
  }
  set out [open [file join $fault $name] w]
  puts -nonewline $out [string replace $text $at [expr {$at + [string length $from] - 1}] $to]
  close $out
}

foreach path [glob -directory $views -types f *] {
  file link -symbolic [file join $fault [file tail $path]] $path
}

file delete [file join $fault ${top}_slow.lib]
edit ${top}_slow.lib {pin("fwd_clk")} {related_pin : "clk";} {related_pin : "fwd_clk";}

file delete [file join $fault ${top}_typ.spef]
file link -symbolic [file join $fault ${top}_typ.spef] [file join $cases split_net.spef]

file delete [file join $fault $top.lef]
edit $top.lef "  PIN " "LAYER Metal5 ;" "LAYER Metal9 ;"
