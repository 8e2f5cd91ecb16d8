# the survivor: bcast_code[2] inverted at the register's output, which also feeds its hold path
read_slang --keep-hierarchy --top nco_unit -G LANES=3 rtl/cahaba_nco.sv formal/code_flip.sv formal/nco_unit.sv
hierarchy -top nco_unit
proc
opt_clean
select -assert-count 1 cahaba_nco$nco_unit.u_nco/w:bcast_code %ci1 t:$aldff %i
mutate -list 1 -o build/formal/bcast_code_mutation.ys -mode inv -port Q -portbit 2 cahaba_nco$nco_unit.u_nco/w:bcast_code %ci1 t:$aldff %i
script build/formal/bcast_code_mutation.ys
flatten
rename nco_unit gate
design -stash gate

# every output and register of the NCO but the code register itself must match, code_seen included
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist formal/bcast_code.blacklist gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
