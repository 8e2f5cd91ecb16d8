# tie sharing after the last electrical repair

proc tie_unit {term} {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} { return [plain_name $inst] }
  set name [plain_name $inst]
  string range $name 0 [string last . $name]
}

proc span {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Clusters of at most tie_fanout pins are cut in two along their longer side until each spans at most tie_max_span.
proc tie_clusters {items} {
  global tie_fanout tie_max_span
  set clusters {}
  foreach cluster [split_loads $items $tie_fanout] {
    if {[llength $cluster] > 1 && [span $cluster] > [dbu $tie_max_span]} {
      set half [expr {([llength $cluster] + 1) / 2}]
      set clusters [concat $clusters [tie_clusters [lrange [lsort -integer -index 0 $cluster] 0 [expr {$half - 1}]]] \
        [tie_clusters [lrange [lsort -integer -index 0 $cluster] $half end]]]
    } else {
      lappend clusters $cluster
    }
  }
  return $clusters
}

set ties_before 0
array unset groups
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $tie_cells} continue
  incr ties_before
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [net_loads [$term getNet]] {
      lappend groups([list $master [tie_unit $load]]) [concat [term_location $load] [list $load $inst]]
    }
  }
}

set kept {}
foreach key [array names groups] {
  foreach cluster [tie_clusters $groups($key)] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 0 }]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / [llength $cluster]}]
    set best ""
    foreach item $cluster {
      set tie [lindex $item 3]
      lassign [term_location [lindex [$tie getITerms] 0]] tie_x tie_y
      set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {$best eq "" || $distance < $best} { set best $distance; set keep $tie }
    }
    set net [lindex [lmap term [$keep getITerms] { if {[$term isOutputSignal]} { $term getNet } else continue }] 0]
    foreach item $cluster {
      set term [lindex $item 2]
      if {[$term getNet] eq $net} continue
      $term disconnect
      $term connect $net
    }
  }
}

set ties_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_cells} continue
  set net [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { $term getNet } else continue }] 0]
  if {$net eq "NULL" || [llength [net_loads $net]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  } else {
    incr ties_after
  }
}
puts "ties: $ties_before before sharing, $ties_after after"
