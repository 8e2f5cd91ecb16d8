# deliberate test case: the register file takes the read data in every cycle, as it does with scan_mode
# high, so the word that a write leaves in the capture flops shows and the proof must fail
read_slang --keep-hierarchy --top lane_unit -G HIST_ALWAYS=1 rtl/cahaba_sine_table.sv rtl/cahaba_block_scaler.sv rtl/cahaba_sram.sv rtl/cahaba_clock_gate.sv tb/sg13g2_slgcp_1.v rtl/cahaba_lane.sv formal/lane_unit.sv formal/sram_stand_in.sv
hierarchy -top lane_unit
proc
memory
opt_clean
script formal/sram_read_prove.ys
