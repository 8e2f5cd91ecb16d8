# With scan_mode tied low each bank gate passes clk exactly on the edges at which its latched enable is set,
# so every flop behind a gate is rewritten to take clk with that enable. The equivalence passes model one
# clock and would otherwise load the banks on every edge.
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
select -assert-none t:$*ff* %ci1:+[CLK] w:* %i w:clk %d
