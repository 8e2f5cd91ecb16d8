# design
set top cahaba4

# floorplan
# the released core, before the north pad row's shift
set core_size {1514.4 2271.78}

# The spi band and the lane bands are sized for this share of their cells' area, the global placement's density.
set band_density 0.6
# The lanes' banks and their selections make each lane about 15% larger than at release 1.2, in the same outline.
# Their bands are packed closer, so that the middle band keeps its room for capture and the gap's units.
set lane_band_density 0.7

# The die is 261 um taller than the three-lane chip's, so the north row of lead tips lies nearer the north bond pads
# than the package's angle rule allows for the edge's end pads (doc/package.rst, "Lead frame fit of the
# derivative"). The north pad row sits 38 um further in, with its corners and the core's north edge, and the end
# pads of the north and west edges sit 1 um from their corners: the wires of pads 27, 40 and 26 then leave their
# pads at 40.6 degrees or more, against the assumed 40. The core's west and east edges move in 13.92 um each, which
# keeps it at 3:2.
set pad_row_shift {north 38}
set pad_end_gaps {north {1 1} west {1 1}}

# place
# The register file's configuration words reach the gap and the capture strip from the north band, over 1 mm, so
# long wires get buffers already at placement, at the same length as at global route.
set place_max_wire 800
# The weakest buffer is left out of that repair: on the long configuration wires into the south stack's lanes it
# drove up to 0.2 pF at a 1.2 ns slew, on the derivative's worst setup path.
set place_dont_use {sg13g2_buf_1}

