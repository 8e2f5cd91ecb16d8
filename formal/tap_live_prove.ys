design -save read
flatten
rename lane_unit gold
design -stash gold

# the survivor: tap_live loads in every cycle but slot 3, its mux select inverted
design -load read
select -assert-count 1 cahaba_lane$lane_unit.u_lane/w:tap_live %co1:+$mux[A] cahaba_lane$lane_unit.u_lane/w:hold_live %co1:+$mux[B] %i t:$mux %i
mutate -list 1 -o build/formal/tap_live_mutation.ys -mode inv -port S cahaba_lane$lane_unit.u_lane/w:tap_live %co1:+$mux[A] cahaba_lane$lane_unit.u_lane/w:hold_live %co1:+$mux[B] %i t:$mux %i
script build/formal/tap_live_mutation.ys
flatten
rename lane_unit gate
design -stash gate

# every output and register but tap_live and its one reader must match; ten cycles flush the slot steps
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
script formal/lane_gates.ys
equiv_make -blacklist formal/tap_live.blacklist gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
script formal/equiv_merge.ys
equiv_induct -seq 10
equiv_status -assert
