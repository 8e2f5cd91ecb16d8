script formal/lane_read.ys
script formal/tap_live_prove.ys
