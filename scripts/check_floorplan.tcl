# Holds a placed layout and the flow's settings to the floorplan and scan targets of the specification.
# Usage: openroad -exit scripts/check_floorplan.tcl, with LEF_FILES and DEF set; it ends with status 1 on a fault.
source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }

# targets: 52 % at the floorplan, with room for the buffers that placement adds
set target_utilization {0.50 0.60}
set target_aspect 1.5
set target_signal_layers {Metal1 Metal5}
set target_supply_layers {TopMetal1 TopMetal2}
set target_channel 120.0
set target_chains 2
set target_clock_core_x 640.0
set target_pad_count 76

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "fault: $text"
}
proc plain_name {object} { string map {\\ {}} [$object getName] }

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] { set by_name([plain_name $inst]) $inst }
proc find_inst {name} {
  global by_name
  expr {[info exists by_name($name)] ? $by_name($name) : "NULL"}
}
proc microns {value} { global dbu; expr {double($value) / $dbu} }

# settings
if {$signal_layers ne $target_signal_layers} { fault "signals are set to $signal_layers, not $target_signal_layers" }
if {$supply_layers ne $target_supply_layers} { fault "supplies are set to $supply_layers, not $target_supply_layers" }
if {$sram_channel != $target_channel} { fault "the sram channel is set to $sram_channel um, not $target_channel" }
if {$scan_chains != $target_chains} { fault "$scan_chains scan chains are set, not $target_chains" }
if {$core_aspect != $target_aspect} { fault "the core aspect is set to $core_aspect, not $target_aspect" }

# core and utilization
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
if {abs($core_height / $core_width - $target_aspect) > 0.01} {
  fault [format "core is %.1f by %.1f um, %.3f to 1, not %s to 1" \
    $core_width $core_height [expr {$core_height / $core_width}] $target_aspect]
}
set area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} { lappend srams $inst }
  if {[$master isBlock] || [string match CORE* [$master getType]]} {
    if {[string match *FILL* [$master getType]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {$area / ($core_width * $core_height)}]
lassign $target_utilization low high
if {$utilization < $low || $utilization > $high} { fault [format "utilization is %.1f %%" [expr {100 * $utilization}]] }
puts [format "utilization %.1f %%, core %.1f by %.1f um" [expr {100 * $utilization}] $core_width $core_height]

# pads: each on its edge, in the listed order, apart from its neighbours
set die [$block getDieArea]
set pad_count 0
foreach inst [$block getInsts] {
  if {[string match $pad_pattern [[$inst getMaster] getName]]} { incr pad_count }
}
if {$pad_count != $target_pad_count} { fault "$pad_count pads, not $target_pad_count" }
foreach edge {west east north south} {
  set last {}
  foreach wrapper $pads($edge) {
    set inst NULL
    foreach candidate [$block getInsts] {
      if {[string first "$wrapper." [plain_name $candidate]] == 0 && [string match $pad_pattern [[$candidate getMaster] getName]]} {
        set inst $candidate
      }
    }
    if {$inst eq "NULL"} {
      fault "pad $wrapper is missing"
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      west { set side [expr {[$box xMax] <= $core_x}]; set place [$box yMin]; set low_end [$box yMin]; set high_end [$box yMax] }
      east { set side [expr {[$box xMin] >= [$core xMax]}]; set place [$box yMin]; set low_end [$box yMin]; set high_end [$box yMax] }
      north { set side [expr {[$box yMin] >= [$core yMax]}]; set place [$box xMin]; set low_end [$box xMin]; set high_end [$box xMax] }
      south { set side [expr {[$box yMax] <= $core_y}]; set place [$box xMin]; set low_end [$box xMin]; set high_end [$box xMax] }
    }
    if {!$side} { fault "pad $wrapper is not on the $edge edge" }
    if {$last ne ""} {
      if {$low_end < $last} { fault "pad $wrapper is out of order on the $edge edge" }
      if {$low_end == $last} { fault "pad $wrapper abuts its neighbour with no filler" }
    }
    set last $high_end
    if {$wrapper eq $clock_pad} {
      set clock_x [microns [expr {([$box xMin] + [$box xMax]) / 2 - $core_x}]]
      if {$clock_x > $target_clock_core_x} { fault "the clock pad is at core x $clock_x um" }
    }
  }
}

# sram column: flush east, lower sram of each pair mirrored, one channel between the pin edges
set lanes [expr {[llength $srams] / 2}]
if {$lanes < 3 || [llength $srams] != 2 * $lanes} { fault "[llength $srams] srams" }
lassign $sram_names lower_name upper_name
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lower [find_inst [format $lane_prefix $lane]$lower_name]
  set upper [find_inst [format $lane_prefix $lane]$upper_name]
  if {$lower eq "NULL" || $upper eq "NULL"} {
    fault "lane $lane lacks its srams"
    continue
  }
  foreach inst [list $lower $upper] orient {MX R0} {
    if {[$inst getOrient] ne $orient} { fault "[plain_name $inst] is [$inst getOrient], not $orient" }
    if {[[$inst getBBox] xMax] != [$core xMax]} { fault "[plain_name $inst] is not flush with the east core edge" }
  }
  set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {abs($channel - $target_channel) > 0.01} { fault "lane $lane has a channel of $channel um" }
  set bottom($lane) [[$lower getBBox] yMin]
}
set south_lanes [expr {($lanes + 1) / 2}]
for {set lane 1} {$lane < $lanes} {incr lane} {
  set below [expr {$lane - 1}]
  if {[info exists bottom($lane)] && [info exists bottom($below)] && $bottom($lane) <= $bottom($below)} {
    fault "lane $lane does not lie north of lane $below"
  }
}
if {[info exists bottom(0)] && $bottom(0) != $core_y} { fault "the south stack is not flush with the south core edge" }

# keep-outs: no cell on an sram or in its halo, and none in the gaps between the backs of two pairs
set halo [expr {round($sram_halo * $dbu)}]
set keep_outs {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [plain_name $inst]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "the gap between pairs"]
}
set intruders 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1 owner
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 10} { fault "[plain_name $inst] lies in the keep-out of $owner" }
    }
  }
}
if {$intruders > 10} { fault "[expr {$intruders - 10}] more cells in keep-outs" }

# routing layers: supply wires only on the rails, the sram straps and the mesh, and no signal wire above the signal layers
set supply_wire_layers [list [lindex $signal_layers 0] [lindex $sram_strap 0] {*}$supply_layers]
set top_level [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $supply_wire_layers} { fault "[$net getName] has a supply wire on $layer"; break }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level && [$net getWireLength $layer] > 0} {
        fault "[$net getName] is routed on [$layer getName]"
      }
    }
  }
}

# scan chains: each from its scan_in pad through scan data pins to the gate of its scan_out pad
proc pad_of {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[string first "$pattern." [plain_name $inst]] == 0 && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return $inst }
  }
  return NULL
}
# the input pins that a net reaches, through the buffers that repair put on it
proc reached_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
        }
      } else {
        lappend pins $term
      }
    }
  }
  return $pins
}

# Flops are found by their pins, clock and Q, so that a flop of any cell is counted, not only the scan masters.
set flops {}
set scan_flops {}
set other_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
  lappend flops $inst
  if {[$master getName] in $scan_masters} {
    lappend scan_flops $inst
  } else {
    incr other_flops
  }
}
if {$other_flops} { fault "$other_flops flops were not swapped for scan flops" }
set flop_count [llength $flops]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pad [pad_of [format $scan_in_pad $chain]]
  set out [pad_of [format $scan_out_pad $chain]]
  if {$pad eq "NULL" || $out eq "NULL"} {
    fault "chain $chain has no scan pads"
    continue
  }
  set end_net [[$out findITerm c2p] getNet]
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set last NULL
  set reaches 0
  while {$net ne "NULL"} {
    set next NULL
    foreach term [reached_pins $net] {
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SCD" && [[$inst getMaster] getName] in $scan_masters} { set next $inst }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] eq $end_net} { set reaches 1 }
      }
    }
    if {$next eq "NULL"} break
    set reaches 0
    incr length
    if {$length > $flop_count} { fault "chain $chain loops"; break }
    set last $next
    set chained($next) 1
    set net [[$next findITerm Q] getNet]
  }
  if {$last eq "NULL"} {
    fault "chain $chain holds no flop"
    continue
  }
  if {!$reaches} { fault "chain $chain ends at [plain_name $last], which does not reach its scan output" }
  if {[string match $scan_chain_end_avoid [plain_name $last]]} { fault "chain $chain ends on the synchronizer stage [plain_name $last]" }
  lappend lengths $length
  puts "chain $chain: $length flops, ending at [plain_name $last]"
}
if {[llength $lengths] == $target_chains} {
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { fault "chains of unequal length: $lengths" }
}

# every flop in a chain, and every scan input driven
set unchained {}
foreach inst $flops {
  if {![info exists chained($inst)]} { lappend unchained $inst }
}
if {[llength $unchained]} {
  set first [lindex $unchained 0]
  fault "[llength $unchained] of $flop_count flops lie in no chain, the first [plain_name $first] ([[$first getMaster] getName])"
}
proc driven {net} {
  if {$net eq "NULL"} { return 0 }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return 1 }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}
set undriven 0
foreach inst $scan_flops {
  foreach pin {SCD SCE} {
    if {[driven [[$inst findITerm $pin] getNet]]} continue
    if {[incr undriven] <= 10} { fault "[plain_name $inst] ([[$inst getMaster] getName]) has no driver on $pin" }
  }
}
if {$undriven > 10} { fault "[expr {$undriven - 10}] more scan inputs without a driver" }
puts "scan: [llength $scan_flops] scan flops of $flop_count flops, [expr {$flop_count - [llength $unchained]}] in the chains"

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: clean"
