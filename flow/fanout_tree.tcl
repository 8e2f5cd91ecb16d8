# planned trees for the static high-fanout nets

# Synthesis splits a large net with pairs of inverters. A pair whose first inverter drives nothing else is folded
# back, so that the tree sees every load at once.
proc fold_inverter_pairs {net} {
  global block
  set folded 0
  foreach term [net_loads $net] {
    set first [$term getInst]
    if {![string match sg13g2_inv_* [[$first getMaster] getName]]} continue
    set middle [[$first findITerm Y] getNet]
    set loads [net_loads $middle]
    if {[llength $loads] != 1} continue
    set second [[lindex $loads 0] getInst]
    if {![string match sg13g2_inv_* [[$second getMaster] getName]]} continue
    set outer [[$second findITerm Y] getNet]
    foreach load [net_loads $outer] {
      $load disconnect
      $load connect $net
    }
    odb::dbInst_destroy $first
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $outer
    incr folded
  }
  return $folded
}

proc build_tree {driver fanout buffer name} {
  global block
  set root [$driver getNet]
  set master [[ord::get_db] findMaster $buffer]
  set folded [fold_inverter_pairs $root]
  set items [lmap term [net_loads $root] { concat [term_location $term] [list $term] }]
  set loads [llength $items]
  set levels {}
  while {[llength $items] > $fanout} {
    set level {}
    foreach cluster [split_loads $items $fanout] {
      set index [llength $::tree_buffers]
      set net [odb::dbNet_create $block "${name}_tree_net_$index"]
      set inst [odb::dbInst_create $block $master "${name}_tree_$index"]
      [$inst findITerm X] connect $net
      set x 0
      set y 0
      foreach item $cluster {
        lassign $item load_x load_y term
        $term disconnect
        $term connect $net
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $cluster] - [$master getWidth] / 2}]
      set y [expr {$y / [llength $cluster] - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $root
      lappend ::tree_buffers $inst
      lappend level $inst
    }
    lappend levels $level
    set items [lmap inst $level { concat [term_location [$inst findITerm A]] [list [$inst findITerm A]] }]
  }

  # The driver sees one buffer beside it, inside the core, so that its own output drives none of the tree's long
  # wires. A pad's input cell had driven the top level over 3 mm at a slew of 1.75 ns.
  if {[llength $items] > 1} {
    set index [llength $::tree_buffers]
    set net [odb::dbNet_create $block "${name}_tree_net_$index"]
    set inst [odb::dbInst_create $block $master "${name}_tree_$index"]
    [$inst findITerm X] connect $net
    foreach item $items {
      set term [lindex $item 2]
      $term disconnect
      $term connect $net
    }
    set core [$block getCoreArea]
    lassign [term_location $driver] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $root
    lappend ::tree_buffers $inst
    lappend levels [list $inst]
  }
  puts "tree $name: $loads loads, $folded inverter pairs folded, [llength $levels] levels of [lmap level $levels { llength $level }] buffers"
  return $levels
}

# Each level is sized from the leaves up: a buffer grows one size at a time until its output slew at the slow
# corner is within tree_max_slew. A second pass sizes every level again behind its parents' new sizes.
proc size_tree {levels sizes max_slew} {
  set masters [lmap size $sizes { [ord::get_db] findMaster $size }]
  estimate_parasitics -placement
  foreach level [concat $levels $levels] {
    foreach inst $level { $inst swapMaster [lindex $masters 0] }
    set pending $level
    for {set step 1} {$step < [llength $masters] && [llength $pending]} {incr step} {
      set late {}
      foreach inst $pending {
        if {[get_property [get_pins [$inst getName]/X] slew_max] > $max_slew} {
          $inst swapMaster [lindex $masters $step]
          lappend late $inst
        }
      }
      set pending $late
    }
  }
  foreach size $sizes { set count($size) 0 }
  foreach level $levels { foreach inst $level { incr count([[$inst getMaster] getName]) } }
  puts "tree sizes: [lmap size $sizes { format "%s %d" $size $count($size) }]"
}

# Once placement repair has cured them, the trees are kept as they are: every buffer from the driver to the flops,
# and its nets, are marked dont_touch, so that timing repair does not take them apart for area.
proc keep_tree {driver} {
  set count 0
  set nets [list [$driver getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    $net setDoNotTouch 1
    foreach term [net_loads $net] {
      set inst [$term getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch 1
      incr count
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $count
}

# The scan enable is constant under the functional mode's case analysis, which leaves its net no slew, so the case
# is lifted while the trees are sized, and the mode's constraints are read again afterwards.
set_mode func
unset_case_analysis [get_ports $tree_case_ports]

set ::tree_buffers {}
set tree_roots {}
foreach {instance pin name} $tree_drivers {
  set driver NULL
  foreach inst [$block getInsts] {
    if {[plain_name $inst] eq $instance} { set driver [$inst findITerm $pin] }
  }
  if {$driver eq "NULL" || [$driver getNet] eq "NULL"} { error "tree: no driver $instance/$pin" }
  size_tree [build_tree $driver $tree_fanout [lindex $tree_sizes 0] $name] $tree_sizes $tree_max_slew
  lappend tree_roots $driver $name
}
read_sdc $::env(SDC_FUNC)

# the new buffers on the supplies
global_connect
