foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

# The extraction takes each via's resistance from its cut layer in the technology LEF, and a cut layer without one
# would leave every via at zero ohms without a warning.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] == "CUT" && [$layer getResistance] <= 0} {
    puts "handoff_spef: cut layer [$layer getName] has no resistance"
    exit 1
  }
}

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
adjust_rc -cc_factor $::env(CAPACITANCE_SCALE) -gndc_factor $::env(CAPACITANCE_SCALE)
write_spef $::env(SPEF)
