design -save read
flatten
rename lane_unit gold
design -stash gold

# the survivor: lane 2's word_valid never reset
design -load read
cd cahaba_lane$lane_unit.u_lane
select -assert-count 1 c:$driver$word_valid t:$aldff %i w:word_valid %ci1 %i
connect -port $driver$word_valid ALOAD 1'b1
cd ..
flatten
rename lane_unit gate
design -stash gate

# every output and register but the lane's own word_valid must match, while the lane's output is taken only
# outside its reset; the window flushes the dump sequence
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
script formal/lane_gates.ys
equiv_make -blacklist formal/word_valid.blacklist gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 4
script formal/equiv_merge.ys
equiv_induct -seq 4
equiv_status -assert
