script formal/lane_read.ys
script formal/sram_read_prove.ys
