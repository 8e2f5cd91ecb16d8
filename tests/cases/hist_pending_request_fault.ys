# deliberate test case: a history request may reach the lane while it is held in reset, which the register
# file never sends, so the survivor leaves a request pending after the reset and the proof must fail
read_slang --keep-hierarchy --top lane_unit -G REQUEST_RULE=0 rtl/cahaba_sine_table.sv rtl/cahaba_block_scaler.sv rtl/cahaba_sram.sv rtl/cahaba_clock_gate.sv tb/sg13g2_slgcp_1.v rtl/cahaba_lane.sv formal/lane_unit.sv formal/sram_stand_in.sv
hierarchy -top lane_unit
proc
memory
opt_clean
script formal/hist_pending_prove.ys
