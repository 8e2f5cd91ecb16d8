# One corner a session, since with several loaded the faster views take the slow corner's delays.
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY) $::env(LIB)
