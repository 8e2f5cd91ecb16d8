# A routed layout with an area fault that the utilization check must find: the fill cells are taken out of the
# rows, so the rows are left open.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
}

write_def $::env(FAULT_DEF)
