# deliberate test case: the model leaves the early chip as the true register holds it, as if the survivor
# changed nothing, so the NCO proof must fail at code_seen
read_slang --keep-hierarchy --top nco_unit -G LANES=3 -G MODEL=0 rtl/cahaba_nco.sv formal/code_flip.sv formal/nco_unit.sv
hierarchy -top nco_unit
proc
opt_clean
flatten
rename nco_unit gold
design -stash gold
script formal/bcast_code_prove.ys
