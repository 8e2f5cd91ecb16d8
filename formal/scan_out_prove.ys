design -save read
flatten
rename cahaba_clocking gold
design -stash gold

# the survivor: pin A of the scan_out[1] gate stuck at 0
design -load read
cd cahaba_clocking
connect -port u_scan_out_1 A 1'b0
cd ..
flatten
rename cahaba_clocking gate
design -stash gate

# every output and register of the unit must match; the mutated pin itself is left out
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist formal/scan_out.blacklist gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
