# A layout with a clock fault that the clock check must find: one flop takes its clock through a chain of
# eight delay cells, which puts it far behind the tree.
source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

set delay NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster sg13g2_dlygate4sd3_1] ne "NULL"} { set delay [$lib findMaster sg13g2_dlygate4sd3_1] }
}
set flop NULL
foreach inst [$block getInsts] {
  if {[string match {u_core.u_lock_fsm.*} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] getName] in $scan_masters} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} { error "clock_fault: no scan flop in u_core.u_lock_fsm" }
set clock [$flop findITerm CLK]
set net [$clock getNet]
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set cell [odb::dbInst_create $block $delay clock_fault_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_fault_net_$stage]
  [$cell findITerm X] connect $net
  foreach term [$cell getITerms] {
    if {[$term getSigType] eq "POWER"} { $term connect [$block findNet VDD] }
    if {[$term getSigType] eq "GROUND"} { $term connect [$block findNet VSS] }
  }
}
$clock disconnect
$clock connect $net

write_def $::env(FAULT_DEF)
