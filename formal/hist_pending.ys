script formal/lane_read.ys
script formal/hist_pending_prove.ys
