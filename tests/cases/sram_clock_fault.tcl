# A layout in which only an sram clock pin widens the clock spread: the clock pin of one sram is moved from its
# leaf of the tree to the net that the clock pad drives, so it arrives well ahead of every register, while the
# registers keep their arrivals.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

set root NULL
foreach term [[[$block findBTerm clk] getNet] getITerms] {
  set output [[$term getInst] findITerm p2c]
  if {$output ne "NULL"} { set root [$output getNet] }
}
if {$root eq "NULL"} { error "sram_clock_fault: no pad drives the clock" }

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} { lappend srams [$inst getName] }
}
if {![llength $srams]} { error "sram_clock_fault: no sram in the layout" }
set sram [$block findInst [lindex [lsort $srams] 0]]

set clock [$sram findITerm A_CLK]
$clock disconnect
$clock connect $root
puts "sram_clock_fault: [$sram getName] clocked from [$root getName]"

write_def $::env(FAULT_DEF)
