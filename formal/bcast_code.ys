script formal/bcast_code_read.ys
script formal/bcast_code_prove.ys
design -reset
script formal/lane_read.ys
script formal/bcast_code_lane.ys
