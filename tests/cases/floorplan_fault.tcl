# A placed layout with two faults that the floorplan check must find: the upper sram of lane 1 is mirrored
# like the lower one, and a scan chain is cut at the scan input of one flop.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

set cut 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq {u_core.g_lane[1].u_lane.u_sram_error.u_macro}} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
  if {!$cut && [[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
    [$inst findITerm SCD] disconnect
    set cut 1
  }
}

write_def $::env(FAULT_DEF)
