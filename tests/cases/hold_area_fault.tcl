# A layout whose hold cells break the 8 % limit: delay cells named as hold repair names its own are added until
# they take a tenth of the cell area.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

set delay NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster sg13g2_dlygate4sd3_1] ne "NULL"} { set delay [$lib findMaster sg13g2_dlygate4sd3_1] }
}
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set size [expr {[ord::dbu_to_microns [$delay getWidth]] * [ord::dbu_to_microns [$delay getHeight]]}]
set count [expr {int(ceil(0.1 * $cells / $size))}]
set core [$block getCoreArea]
for {set index 0} {$index < $count} {incr index} {
  set cell [odb::dbInst_create $block $delay hold[expr {900000 + $index}]]
  $cell setLocation [$core xMin] [$core yMin]
  $cell setPlacementStatus PLACED
}

write_def $::env(FAULT_DEF)
