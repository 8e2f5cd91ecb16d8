# One corner a session, since with several loaded the faster views take the slow corner's delays.
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)

# The board's driver and load are left out of the model, whose tables are indexed by them instead.
set in [open $::env(SDC)]
set lines [split [read $in] \n]
close $in
set sdc [file join [file dirname $::env(LIB)] model.sdc]
set out [open $sdc w]
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_load)\M} $line]} continue
  puts $out $line
}
close $out
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY) $::env(LIB)
