# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} { error "stitch: $count scan flops" }

# Each chain takes an equal share of the flops, west to east. Within a chain the west half is walked north and
# the east half back south, in bands that alternate direction, so both ends of every chain lie near the south pads.
set band [dbu $scan_band]
proc band_order {flops band upward} {
  set keyed [lmap flop $flops {
    set row [expr {[lindex $flop 2] / $band}]
    set x [lindex $flop 1]
    list [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $flop
  }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $by_x $first $last]
  set half [expr {[llength $members] / 2}]
  set order [concat [band_order [lrange $members 0 [expr {$half - 1}]] $band 1] \
    [band_order [lrange $members $half end] $band 0]]
  set order [lmap flop $order { lindex $flop 0 }]

  # No chain may end on the first stage of a synchronizer: the flop before it takes the end instead.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match $scan_chain_end_avoid [plain_name [lindex $order $end]]]} { incr end -1 }
  if {$end < [llength $order] - 1} {
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  }
  set chain_order($chain) $order
}

proc output_net {inst pin} {
  global block
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name $inst]_$pin"]
    $term connect $net
  }
  return $net
}

proc pad_instance {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[string first "$pattern." [plain_name $inst]] == 0 && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "stitch: no pad $pattern"
}

# chains
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order $chain_order($chain)
  set data [output_net [pad_instance [format $scan_in_pad $chain]] p2c]
  foreach flop $order {
    [$flop findITerm SCD] connect $data
    set data [output_net $flop Q]
  }

  # The rtl ends each chain at an and gate with scan_mode, whose other input is tied low until now.
  set gate_net [[[pad_instance [format $scan_out_pad $chain]] findITerm c2p] getNet]
  set gate NULL
  foreach term [$gate_net getITerms] {
    if {[$term isOutputSignal]} { set gate [$term getInst] }
  }
  if {$gate eq "NULL"} { error "stitch: nothing drives scan output $chain" }
  set tail NULL
  foreach term [$gate getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach driver [[$term getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match *tielo* [[[$driver getInst] getMaster] getName]]} { set tail $term }
    }
  }
  if {$tail eq "NULL"} { error "stitch: the gate [plain_name $gate] of scan output $chain has no tied input" }
  set tie [$tail getNet]
  $tail disconnect
  $tail connect $data
  if {[llength [$tie getITerms]] == 1} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie
  }
  puts "stitch: chain $chain has [llength $order] flops, from [plain_name [lindex $order 0]] to [plain_name [lindex $order end]]"
}
