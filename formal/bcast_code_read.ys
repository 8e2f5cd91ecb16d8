# the model: the true register, with the early chip inverted wherever code_flip is high
read_slang --keep-hierarchy --top nco_unit -G LANES=3 -G MODEL=1 rtl/cahaba_nco.sv formal/code_flip.sv formal/nco_unit.sv
hierarchy -top nco_unit
proc
opt_clean
flatten
rename nco_unit gold
design -stash gold
