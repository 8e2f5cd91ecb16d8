set_thread_count $::env(THREADS)

# libraries, slow corner first so that its units count
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }

# Pads, scan flops and clock gates are placed by hand or by the flow, never by mapping. Every flop is the plain
# sg13g2_dfrbp_1, which the scan swap turns into sg13g2_sdfrbp_1, or into sg13g2_sdfrbpq_1 where nothing reads Q_N.
# Delay cells are left to hold repair.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf* sg13g2_dfrbpq_* sg13g2_dfrbp_2
  sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate4sd*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers keep their names and their polarity, so that the sign-off's register pairing and the scan swap
# find every flop of the text.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) { lappend defines -define $define }
}
read_rtl -top $::env(TOP) {*}$defines {*}$::env(RTL_FILES)

# Units are built apart and written flat with their paths on every cell, so that placement finds each unit's
# cells by name.
set_keep_hierarchy {
  cahaba_clocking cahaba_capture cahaba_pn_gen cahaba_nco cahaba_lane cahaba_energy
  cahaba_loops cahaba_lock_stats cahaba_lock_fsm cahaba_spi cahaba_regs
}
read_sdc $::env(SDC_FILE)

# Every pad stays, also those that only the scan stitch will read (scan_en, scan_in).
set_dont_touch [get_cells *u_pad_*u_cell]

synthesize -stages $::env(STAGES_DIR)

report_results > $::env(REPORT_DIR)/synth_results.txt
report_cell_usage > $::env(REPORT_DIR)/synth_cells.txt
report_estimate > $::env(REPORT_DIR)/synth_estimate.txt
write_netlist -flat -paths $::env(NETLIST)
