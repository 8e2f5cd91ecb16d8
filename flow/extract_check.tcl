# The open extractor on a layout's DEF, as an independent reader of its wires: the SPEF that it writes shows
# whether every net's wires join up when read back from the DEF. Environment: LEF_FILES, DEF, RCX_RULES, SPEF.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
