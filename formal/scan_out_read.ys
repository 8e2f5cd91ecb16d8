read_slang --keep-hierarchy --top cahaba_clocking -G LANES=3 rtl/cahaba_sync.sv rtl/cahaba_clock_gate.sv rtl/cahaba_clock_mux.sv rtl/cahaba_reset_mux.sv rtl/cahaba_clocking.sv build/formal/cells/sg13g2_stdcell.v tb/sg13g2_slgcp_1.v
hierarchy -top cahaba_clocking
proc
