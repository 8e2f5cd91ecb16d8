source [file join [file dirname [info script]] setup.tcl]

detailed_placement
check_placement -verbose

run_hook place
save_stage place
save_netlist place
