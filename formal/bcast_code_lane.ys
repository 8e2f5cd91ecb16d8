design -save read
flatten
rename lane_unit gold
design -stash gold

# the survivor as a lane sees it: the early chip inverted wherever code_flip is high, except at the edges where
# formal/drive.sby proves it true
design -load read
cd lane_unit
select -assert-count 1 c:u_lane
connect -port u_lane bcast_code code_survivor
cd ..
flatten
rename lane_unit gate
design -stash gate

# every output and register but the fan-out copy of the code must match
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
script formal/lane_gates.ys
equiv_make -blacklist formal/bcast_code_lane.blacklist gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 4
script formal/equiv_merge.ys
equiv_induct -seq 4
equiv_status -assert
