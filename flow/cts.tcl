source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

proc find_instance {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]]} { lappend found $inst }
  }
  return $found
}

# The srams come off the tree while it is built and are hung on it afterwards at their own arrival.
set srams [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]]
foreach sram $srams {
  [$sram findITerm $sram_clock_pin] disconnect
}

# root at the centre of the sinks
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + [$box xCenter]}]
  set sum_y [expr {$sum_y + [$box yCenter]}]
  incr sinks
}
set root_x [expr {round($sum_x / $sinks)}]
set root_y [expr {round($sum_y / $sinks)}]
puts [format "clock root at %.1f %.1f um, the centre of %d registers" [microns $root_x] [microns $root_y] $sinks]

# gates at the root, side by side on one row
set gates {}
foreach pattern $clock_root_gates { lappend gates {*}[find_instance $pattern] }
set gate_x [expr {$root_x - [dbu 10.0]}]
foreach gate $gates {
  $gate setLocation $gate_x $root_y
  $gate setPlacementStatus PLACED
  incr gate_x [[$gate getMaster] getWidth]
}
puts "clock root: [llength $gates] gates"

# trunk from the pad north, then east to the root
set pad NULL
foreach inst [$block getInsts] {
  if {[string first "$clock_pad." [plain_name $inst]] == 0 && [string match $pad_pattern [[$inst getMaster] getName]]} { set pad $inst }
}
set pad_term [$pad findITerm p2c]
set net [$pad_term getNet]
set pad_x [[$pad getBBox] xCenter]
set start_y [[$block getCoreArea] yMin]
set length [expr {abs($root_y - $start_y) + abs($root_x - $pad_x)}]
set steps [expr {max(1, int(ceil($length / [dbu $clock_trunk_step])))}]
set trunk {}
for {set step 0} {$step <= $steps} {incr step} {
  set along [expr {$length * $step / $steps}]
  set vertical [expr {abs($root_y - $start_y)}]
  if {$along <= $vertical} {
    set x $pad_x
    set y [expr {$start_y + ($root_y > $start_y ? $along : -$along)}]
  } else {
    set x [expr {$pad_x + ($root_x > $pad_x ? 1 : -1) * ($along - $vertical)}]
    set y $root_y
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell $clock_trunk_buffer -location [list [microns $x] [microns $y]] \
    -buffer_name clock_trunk_$step -net_name clock_trunk_$step]
  set inst [$block findInst [get_full_name $buffer]]
  lappend trunk $inst
  set net [[$inst findITerm X] getNet]
}
set root_net $net
puts "clock trunk: [llength $trunk] buffers over [format %.0f [microns $length]] um, root net [$root_net getName]"
detailed_placement
set_dont_touch [lmap inst $trunk { get_cells [$inst getName] }]

# The tree is built below the root, and the trunk stays as it was laid.
set trunk_nets [list [[[lindex $trunk 0] findITerm A] getNet] getName]]
foreach inst [lrange $trunk 0 end-1] { lappend trunk_nets [[[$inst findITerm X] getNet] getName] }
set_cts_config -skip_nets $trunk_nets
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clock clk -scenes func > $reports/cts_latency.txt
with_output_to_variable latest { report_clock_latency -clock clk -scenes func }
if {[regexp {([^ ]+/CLK)\s*\n-+\n} $latest -> latest_pin]} {
  report_checks -scenes func -path_delay max -from [get_pins $latest_pin] -format full_clock_expanded -digits 3 >> $reports/cts_latency.txt
}

# The lanes' bank gates and the srams' clock pins leave some branches of the tree well behind the rest. The slowest
# stage on the way to the latest register is sized up, one step at a time, until the latest register comes within
# clock_late_margin of the median arrival or no stage can grow. It runs before the srams are hung and again after.
proc clock_driver {term} {
  foreach pin [[$term getNet] getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} { return $pin }
  }
  return NULL
}
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals [list $arrival $pin] }
  }
  lsort -real -index 0 $arrivals
}
proc size_late_branches {file} {
  global block clock_late_margin clock_late_resizes clock_sizes
  set_mode func
  set arrivals [register_arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
  set out [open $file w]
  puts $out [format "median %.3f ns, latest %.3f ns" $median [lindex $arrivals end 0]]
  set sized 0
  while {$sized < $clock_late_resizes} {
    lassign [lindex $arrivals end] latest pin
    if {$latest - $median <= $clock_late_margin} break
    set term [$block findITerm [get_full_name $pin]]
    set slowest NULL
    set slowest_delay 0.0
    while {1} {
      set driver [clock_driver $term]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input [$inst findITerm A]
      if {$input eq "NULL" || [string match clock_trunk_* [$inst getName]]} break
      set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      set next [lsearch -exact $clock_sizes $master]
      if {$next >= 0 && $next < [llength $clock_sizes] - 1 && $delay > $slowest_delay} {
        set slowest $inst
        set slowest_delay $delay
      }
      set term $input
    }
    if {$slowest eq "NULL"} break
    set master [[$slowest getMaster] getName]
    set bigger [lindex $clock_sizes [expr {[lsearch -exact $clock_sizes $master] + 1}]]
    $slowest swapMaster [[ord::get_db] findMaster $bigger]
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    puts $out [format "%-40s %s to %s (%.3f ns), latest now %.3f ns" [$slowest getName] $master $bigger $slowest_delay \
      [lindex $arrivals end 0]]
    incr sized
  }
  puts $out [format "%d cells sized, latest %.3f ns" $sized [lindex $arrivals end 0]]
  close $out
}
size_late_branches $reports/cts_late_branches.txt

# Each sram goes onto the net of its port registers' tree whose arrival comes closest to the planned lead,
# walking up from the leaf of the first capture register.
proc clock_arrival {term} {
  get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise
}
proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { return $term }
  }
  return NULL
}
set out [open $reports/cts_sram_clocks.txt w]
puts $out [format "%-48s %9s %9s %9s %6s" sram registers target sram levels]
foreach sram $srams {
  set captures {}
  foreach term [$sram getITerms] {
    if {![string match $sram_output_pattern [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load getIoType] eq "INPUT" && [$master isSequential] && ![$master isBlock]} { lappend captures [$load getInst] }
    }
  }
  if {![llength $captures]} { error "[plain_name $sram]: no capture registers" }
  set total 0.0
  foreach flop $captures { set total [expr {$total + [clock_arrival [$flop findITerm CLK]]}] }
  set registers [expr {$total / [llength $captures]}]
  set target [expr {$registers - $sram_clock_lead}]

  set term [[lindex $captures 0] findITerm CLK]
  set net [$term getNet]
  set levels 0
  set sram_term [$sram findITerm $sram_clock_pin]
  set best NULL
  while {$net ne $root_net} {
    set driver [driver_term $net]
    if {$driver eq "NULL"} break
    set input NULL
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} { set input $pin }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
    incr levels
    if {[$net getITermCount] > $clock_leaf_fanout} continue
    $sram_term connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $sram_term]
    if {$best eq "NULL" || abs($arrival - $target) < abs([lindex $best 1] - $target)} { set best [list $net $arrival $levels] }
    $sram_term disconnect
    if {$arrival < $target} break
  }
  lassign $best net arrival levels
  $sram_term connect $net

  # The levels of the tree lie 0.2 to 0.3 ns apart, so a pin can land well ahead of its target. Such a pin gets a
  # buffer of its own in front of it, kept only where that brings the pin nearer the target.
  set buffered 0
  if {$target - $arrival > $sram_clock_tolerance} {
    set name [string map {. _ \\ {} [ _ ] _} [plain_name $sram]]
    set box [$sram getBBox]
    set pin [get_pins [$sram getName]/$sram_clock_pin]
    set location [list [microns [[$sram_term getBBox] xMin]] [microns [[$sram_term getBBox] yMin]]]
    insert_buffer -load_pins [list $pin] -buffer_cell $sram_clock_buffer -location $location \
      -buffer_name sram_clock_$name -net_name sram_clock_$name
    estimate_parasitics -placement
    set delayed [clock_arrival $sram_term]
    if {abs($delayed - $target) < abs($arrival - $target)} {
      set arrival $delayed
      set buffered 1
    } else {
      set buffer [$block findInst sram_clock_$name]
      $sram_term disconnect
      foreach term [$buffer getITerms] { $term disconnect }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy [$block findNet sram_clock_$name]
      $sram_term connect $net
      estimate_parasitics -placement
    }
  }
  puts $out [format "%-48s %9.3f %9.3f %9.3f %6d %s" [plain_name $sram] $registers $target $arrival $levels \
    [expr {$buffered ? "buffered" : ""}]]
}
close $out

# The builder hangs a test clock mux on a leaf like a register, so the domain behind it adds its own branch on top
# of the full insertion in scan mode: its registers come late, and every input port into the domain needs as much
# hold delay again. Taken from the root, the domain comes as early, and the spread of clk in shift mode is lost.
# The mux's test input goes to the highest net up the tree on which the domain's registers still arrive within
# clock_test_skew of the other registers of clk. While the nets are compared, the mux's functional arc is disabled,
# so that each register's arrival is that of clk.
proc clock_range {pins} {
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}
set out [open $reports/cts_test_clocks.txt w]
puts $out [format "%-44s %6s %9s %9s %9s %9s" mux levels domain_min domain_max others spread]
foreach name $clock_test_muxes {
  set mux [$block findInst $name]
  set mux_term [$mux findITerm $clock_test_pin]
  set_mode func
  set functional_clock [get_property [get_pins $name/$clock_functional_pin] clocks]
  set domain [all_registers -clock $functional_clock -clock_pins]
  set domain_names [lmap pin $domain { get_full_name $pin }]
  set others {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_full_name $pin] ni $domain_names && ![string match */$sram_clock_pin [get_full_name $pin]]} { lappend others $pin }
  }
  set_disable_timing -from $clock_functional_pin -to $clock_mux_output [get_cells $name]
  lassign [clock_range $others] others_min others_max

  set net [$mux_term getNet]
  set levels 0
  set candidates {}
  while {1} {
    if {$levels == 0 || [$net getITermCount] <= $clock_leaf_fanout} {
      $mux_term disconnect
      $mux_term connect $net
      estimate_parasitics -placement
      lassign [clock_range $domain] domain_min domain_max
      set spread [expr {max($domain_max, $others_max) - min($domain_min, $others_min)}]
      lappend candidates [list $net $levels $spread]
      puts $out [format "%-44s %6d %9.3f %9.3f %9.3f %9.3f" $name $levels $domain_min $domain_max $others_max $spread]
    }
    if {$net eq $root_net} break
    set driver [driver_term $net]
    if {$driver eq "NULL"} break
    set input NULL
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} { set input $pin }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
    incr levels
  }

  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {[lindex $candidate 2] <= $clock_test_skew} { set best $candidate }
  }
  if {[lindex $best 2] > $clock_test_skew} {
    foreach candidate $candidates {
      if {[lindex $candidate 2] < [lindex $best 2]} { set best $candidate }
    }
  }
  lassign $best net levels spread
  $mux_term disconnect
  $mux_term connect $net
  estimate_parasitics -placement
  set_mode func
  unset_disable_timing -from $clock_functional_pin -to $clock_mux_output [get_cells $name]
  puts $out [format "%-44s chosen %d levels up, spread %.3f ns" $name $levels $spread]
}

# Scan mode times the ports from the ideal edge of clk, so hold repair delays each input by about the domain's
# insertion in that mode. Delay cells ahead of the functional input bring the functional clock later than that,
# which gives the same inputs that much more setup room. Spi data changes on the falling edge, so the later sample
# costs hold nothing in functional mode.
puts $out [format "\n%-44s %9s %9s %6s" mux test functional cells]
foreach name $clock_test_muxes {
  set test_pin [get_pins $name/$clock_test_pin]
  set functional_pin [get_pins $name/$clock_functional_pin]
  set term [[$block findInst $name] findITerm $clock_functional_pin]
  set cells {}
  while {[get_property $functional_pin arrival_max_rise] - [get_property $test_pin arrival_max_rise] < $clock_balance_lead} {
    set box [[$term getInst] getBBox]
    lappend cells [insert_buffer -net [[$term getNet] getName] -buffer_cell $clock_balance_cell \
      -location [list [microns [$box xMin]] [microns [$box yMin]]]]
    estimate_parasitics -placement
  }
  foreach buffer $cells { set_dont_touch $buffer }
  puts $out [format "%-44s %9.3f %9.3f %6d" $name [get_property $test_pin arrival_max_rise] \
    [get_property $functional_pin arrival_max_rise] [llength $cells]]
}
close $out
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk -scenes func >> $reports/cts_latency.txt

size_late_branches $reports/cts_late_branches_srams.txt
detailed_placement
estimate_parasitics -placement

# timing behind the tree
propagate_clocks
estimate_parasitics -placement
timing_summary $reports/cts_before_repair.txt
repair_timing -setup -setup_margin $setup_margin
set sram_clocks [get_pins [lmap sram $srams { string cat [$sram getName] / $sram_clock_pin }]]
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clocks
}
set_mode func
set before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $before_hold}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_summary $reports/cts_timing.txt
set out [open $reports/cts_area.txt w]
puts $out [format "cells %.0f um2, hold repair %.0f um2 (%.2f %%)" [cell_area] $hold_area [expr {100.0 * $hold_area / [cell_area]}]]
close $out
report_clock_latency -clock clk -scenes func >> $reports/cts_latency.txt

run_hook cts
save_stage cts
save_netlist cts
