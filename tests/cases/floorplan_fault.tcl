# A placed layout with four faults that the floorplan check must find: the upper sram of lane 1 is mirrored
# like the lower one, a scan chain is cut at the scan input of one flop, a Q-only flop is taken out of its chain, and
# the core's north edge is 38 um lower, as where a pad row moves in and takes the edge with it.
source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

set cut NULL
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq {u_core.g_lane[1].u_lane.u_sram_error.u_macro}} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
  if {$cut eq "NULL" && [[$inst getMaster] getName] eq $scan_master} {
    [$inst findITerm SCD] disconnect
    set cut $inst
  }
}

# Q-only flop out of its chain
proc scan_flop {inst} {
  global scan_masters
  expr {[[$inst getMaster] getName] in $scan_masters}
}
set skipped NULL
foreach inst [$block getInsts] {
  if {$inst eq $cut || [[$inst getMaster] getName] ne $scan_master_q} continue
  set data [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$data eq "NULL" || $output eq "NULL"} continue

  # Its predecessor and its successor must hang on its own scan nets directly, without buffers between.
  set predecessor NULL
  foreach term [$data getITerms] {
    if {[$term isOutputSignal] && [scan_flop [$term getInst]] && [[$term getMTerm] getName] eq "Q"} { set predecessor [$term getInst] }
  }
  set successors {}
  foreach term [$output getITerms] {
    if {[[$term getMTerm] getName] eq "SCD" && [scan_flop [$term getInst]]} { lappend successors $term }
  }
  if {$predecessor eq "NULL" || $predecessor eq $cut || [llength $successors] != 1} continue
  set successor [lindex $successors 0]
  if {[$successor getInst] eq $cut} continue

  $successor disconnect
  $successor connect $data
  [$inst findITerm SCD] disconnect
  set skipped $inst
  break
}
if {$skipped eq "NULL"} { error "floorplan_fault: no $scan_master_q flop between two scan flops" }
puts "floorplan_fault: [string map {\\ {}} [$skipped getName]] taken out of its chain"

# core rows within 38 um of the north edge
set dbu [$block getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]
set rows_cut 0
foreach row [$block getRows] {
  if {[[$row getSite] getClass] ne "CORE"} continue
  if {[[$row getBBox] yMax] > $core_top - 38 * $dbu} {
    odb::dbRow_destroy $row
    incr rows_cut
  }
}
if {$rows_cut == 0} { error "floorplan_fault: no core row near the north edge" }
puts "floorplan_fault: $rows_cut core rows cut at the north edge"

write_def $::env(FAULT_DEF)
