script formal/lane_read.ys
script formal/word_valid_prove.ys
