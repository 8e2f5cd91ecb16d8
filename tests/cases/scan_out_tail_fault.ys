# deliberate test case: the chain tail of scan_out[1] tied high, as if stitched to a flop that holds 1,
# so that the stuck pin shows at scan_out and the proof must fail
script formal/scan_out_read.ys
cd cahaba_clocking
connect -unset scan_tail
connect -set scan_tail 2'b11
cd ..
script formal/scan_out_prove.ys
