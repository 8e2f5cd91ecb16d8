design -save read
flatten
rename lane_unit gold
design -stash gold

# the survivor: A_REN of lane 1's prompt memory held high, so that a write also reads the word written
design -load read
cd cahaba_sram$lane_unit.u_lane.u_sram_prompt
select -assert-count 1 c:u_macro
connect -port u_macro A_REN 1'b1
cd ..
flatten
rename lane_unit gate
design -stash gate

# every output and register but the read path from that memory must match; the window of 26 cycles
# flushes the slot steps and the dump sequence of any start state
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
script formal/lane_gates.ys
equiv_make -blacklist formal/sram_read.blacklist gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
script formal/equiv_merge.ys
equiv_induct -seq 26
equiv_status -assert
