script formal/scan_out_read.ys
script formal/scan_out_prove.ys
