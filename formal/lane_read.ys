read_slang --keep-hierarchy --top lane_unit rtl/cahaba_sine_table.sv rtl/cahaba_block_scaler.sv rtl/cahaba_sram.sv rtl/cahaba_clock_gate.sv tb/sg13g2_slgcp_1.v rtl/cahaba_lane.sv formal/lane_unit.sv formal/sram_stand_in.sv
hierarchy -top lane_unit
proc
memory
opt_clean
