design -save read
flatten
rename lane_unit gold
design -stash gold

# the survivor: lane 2's hist_pending never reset
design -load read
cd cahaba_lane$lane_unit.u_lane
select -assert-count 1 c:$driver$hist_pending t:$aldff %i w:hist_pending %ci1 %i
connect -port $driver$hist_pending ALOAD 1'b1
cd ..
flatten
rename lane_unit gate
design -stash gate

# every output and register but hist_pending and the issue that it gates must match; the window lets a
# pending request issue past a dump write and prefetch
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
script formal/lane_gates.ys
equiv_make -blacklist formal/hist_pending.blacklist gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 4
script formal/equiv_merge.ys
equiv_induct -seq 24 w:u_lane.port_enable* w:u_lane.hist_* %u w:u_lane.u_sram_*.enable* %u w:u_lane.u_sram_*.u_macro.A_MEN* %u %ci*
equiv_status -assert
