# design
set top cahaba4

# floorplan
# The spi band and the lane bands are sized for this share of their cells' area, the global placement's density.
set band_density 0.6

# place
# The register file's configuration words reach the gap and the capture strip from the north band, over 1 mm, so
# long wires get buffers already at placement.
set place_max_wire 400
