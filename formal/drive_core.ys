# The statistics take word_valid only into registers on their own reset, which is the lanes' reset, so a
# value that a lane leaves on word_valid while it is held is never taken.
proc
select -assert-count 1 cahaba_core/c:u_lock_stats %ci1:+[rst_n] cahaba_core/w:datapath_rst_n %i
select -assert-none cahaba_core/c:u_lock_stats cahaba_core/c:g_lane[*].u_lane %u %ci1:+[rst_n] cahaba_core/w:* %i cahaba_core/w:datapath_rst_n %d
cd cahaba_lock_stats$cahaba_core.u_lock_stats
select -assert-min 1 w:word_valid %co*:-$aldff %co1 t:$aldff %i
select -assert-none w:word_valid %co*:-$aldff %co1 t:$aldff %i %ci1:+$aldff[ALOAD] w:* %i w:rst_n %d
select -assert-none w:word_valid %co*:-$aldff t:$*ff* t:$*lat* %u t:$aldff %d %i
select -assert-none w:word_valid %co*:-$aldff o:* %i
cd ..

# the units past the lanes' inputs are cut, so that their outputs are free at every step
cd cahaba_core
delete c:g_lane[*].u_lane c:u_energy c:u_loops c:u_lock_stats c:u_lock_fsm c:u_spi c:u_capture c:u_pn_gen
cd ..
proc
flatten
expose cahaba_core/w:lane_clk cahaba_core/w:datapath_rst_n cahaba_core/w:take cahaba_core/w:bcast_valid cahaba_core/w:lane_clear cahaba_core/w:hist_request
setundef -undriven -anyseq
opt_clean
read_verilog -formal -sv lane_rules.sv code_flip.sv drive_unit.sv
