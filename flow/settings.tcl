# design
set top cahaba
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set site_name CoreSite
set pad_pattern sg13g2_IOPad*
set signal_layers {Metal1 Metal5}
set supply_layers {TopMetal1 TopMetal2}
set lane_prefix {u_core.g_lane[%d].u_lane.}
set sram_names {u_sram_prompt.u_macro u_sram_error.u_macro}

# floorplan
set core_utilization 0.52
set core_aspect 1.5
# the released core, before any pad row's shift
set core_size {1338.24 2010.96}
set pad_ring_inset 140.0
set core_ring_space 50.0
set pad_corner sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70
set bond_pad_offset {5.0 -70.0}

# The cells' own grid is 0.48 um across and 0.42 um up, and the tracks of Metal1 to Metal5 keep to it.
set cell_track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cell_track_pitch {0.48 0.42}

# pads on each edge, west and east from south to north, north and south from west to east
set pads(west) {
  u_pad_iovdd_west
  g_adc[0].u_pad_adc_i g_adc[1].u_pad_adc_i g_adc[2].u_pad_adc_i g_adc[3].u_pad_adc_i g_adc[4].u_pad_adc_i
  g_adc[5].u_pad_adc_i g_adc[6].u_pad_adc_i g_adc[7].u_pad_adc_i g_adc[8].u_pad_adc_i g_adc[9].u_pad_adc_i
  u_pad_vdd_west u_pad_adc_clk u_pad_adc_valid u_pad_vss_west
  g_adc[0].u_pad_adc_q g_adc[1].u_pad_adc_q g_adc[2].u_pad_adc_q g_adc[3].u_pad_adc_q g_adc[4].u_pad_adc_q
  g_adc[5].u_pad_adc_q g_adc[6].u_pad_adc_q g_adc[7].u_pad_adc_q g_adc[8].u_pad_adc_q g_adc[9].u_pad_adc_q
  u_pad_iovss_west
}
set pads(east) {
  u_pad_iovss_east_0 u_pad_iovdd_east_0
  g_steer[0].u_pad_steer_data g_steer[1].u_pad_steer_data g_steer[2].u_pad_steer_data g_steer[3].u_pad_steer_data
  g_steer[4].u_pad_steer_data g_steer[5].u_pad_steer_data g_steer[6].u_pad_steer_data g_steer[7].u_pad_steer_data
  u_pad_vss_east u_pad_fwd_clk u_pad_steer_strobe u_pad_vdd_east
  g_steer[8].u_pad_steer_data g_steer[9].u_pad_steer_data g_steer[10].u_pad_steer_data g_steer[11].u_pad_steer_data
  g_steer[12].u_pad_steer_data g_steer[13].u_pad_steer_data g_steer[14].u_pad_steer_data g_steer[15].u_pad_steer_data
  u_pad_iovdd_east_1 u_pad_iovss_east_1
}
set pads(north) {
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
  u_pad_cmd_data u_pad_cmd_valid u_pad_cmd_enable u_pad_stat_lock u_pad_stat_false_lock u_pad_stat_bit_sync
  u_pad_iovdd_north u_pad_vdd_north u_pad_vss_north u_pad_iovss_north
}
set pads(south) {
  u_pad_scan_mode u_pad_scan_en g_scan[0].u_pad_scan_in u_pad_clk u_pad_rst_n g_scan[1].u_pad_scan_in
  g_scan[0].u_pad_scan_out g_scan[1].u_pad_scan_out
  u_pad_iovdd_south u_pad_vdd_south u_pad_vss_south u_pad_iovss_south
}

# The clock pad stays west of the sram column, because the south stack blocks buffering above the middle of that edge.
set clock_pad u_pad_clk
set clock_pad_max_core_x 640.0

# sram column
set sram_channel 120.0
set sram_pair_gap 20.0
set sram_halo 4.0

# Cells of no unit, and later buffers, need rows outside every region, so a corridor along the sram column stays free.
set free_corridor 40.0

# unit regions
set capture_strip_share 0.5
set control_band_share 0.4
set unit_regions {
  capture {u_core.u_capture. u_core.u_pn_gen. u_core.u_nco.}
  control {u_core.u_regs. u_core.u_lock_fsm.}
  gap {u_core.u_energy. u_core.u_loops. u_core.u_lock_stats.}
  spi {u_core.u_spi.}
}

# The spi logic takes the north-west corner of the top lane's strip, under its pads, because spi_cs_n resets it
# within the last few ns before a clock edge.
set spi_corner {300.0 120.0}

# scan
set scan_source_master sg13g2_dfrbp_1
set scan_master sg13g2_sdfrbp_1
# A flop whose Q_N nothing reads takes the scan twin that has Q alone, 5.4 um2 smaller. Every script that finds scan
# flops by their cell takes the list of both.
set scan_master_q sg13g2_sdfrbpq_1
set scan_source_unread_pin Q_N
set scan_masters [list $scan_master $scan_master_q]
set scan_enable_pad u_pad_scan_en
set scan_in_pad {g_scan[%d].u_pad_scan_in}
set scan_out_pad {g_scan[%d].u_pad_scan_out}
set scan_chains 2
set scan_band 40.0
set scan_chain_end_avoid {*.stage_1*}

# grid
set core_ring_width 10.0
# The ring's two 10 um lines run the core's length side by side, and the kit's rule TM2.bR keeps TopMetal2 lines
# wider than 5 um, over runs longer than 50 um, 5 um apart.
set core_ring_spacing 5.0
set core_ring_offset 8.0
set rail_width 0.44
set mesh_vertical {TopMetal1 6.0 90.0 20.0}
set mesh_horizontal {TopMetal2 8.0 90.0 20.0}
set sram_strap {Metal5 2.4 12.0 2.0}

# place
set place_density 0.60

# The datapath reset and the scan enable reach every flop and are static in each mode, so each gets a tree planned
# from its loads' places before placement repair sees them, at most tree_fanout loads a buffer. The core reset
# gets one too: built by repair as a chain of sixteen buffers, its recovery path set the derivative's worst setup.
set tree_drivers {
  u_core.u_clocking.u_datapath_reset_mux.u_cell X datapath_reset
  u_core.u_clocking.u_core_reset_mux.u_cell X core_reset
  u_pad_scan_en.u_cell p2c scan_en
}
set tree_case_ports {scan_en}
set tree_fanout 8
set tree_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_max_slew 0.8

# cts
# The trunk runs north from the clock pad through the western strip and then east to the root, with a buffer
# at every step. The lane and unit gates sit at the root, so that each gated branch starts where the free one does.
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_step 500.0
set clock_root_gates {
  {u_core.u_clocking.g_lane_gate\[*\].u_gate.u_cell}
  u_core.u_clocking.u_energy_gate.u_cell
  u_core.u_clocking.u_stats_gate.u_cell
  u_core.u_clocking.u_loops_gate.u_cell
}
set clock_leaf_fanout 8
set clock_max_skew 0.25

# Branches that the tree leaves later than the median register by more than this get their slowest buffer sized up.
set clock_late_margin 0.08
set clock_late_resizes 60
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The spi clock mux takes clk from as high up the tree as the spread of clk in shift mode allows, and spi_sclk
# through delay cells to a later arrival.
set clock_test_muxes {u_core.u_clocking.u_spi_clock_mux.u_cell}
set clock_test_skew 0.45
set clock_test_pin A1
set clock_functional_pin A0
set clock_mux_output X
set clock_balance_cell sg13g2_dlygate4sd3_1
# Hold repair sizes the spi inputs' delay at the fast corner, with its margin and in whole delay cells, which are
# 2.7 times slower at the slow corner, and the spi_mosi pad passes a falling edge there 0.7 ns slower than the
# spi_sclk pad passes a rising one. Matched to the test clock, the functional clock left spi_mosi 0.085 ns of setup
# in release 1.2. At 0.3 ns later it left 0.65 ns with four delay cells on spi_mosi, but 0.06 ns where a later test
# branch took six, so it is brought at least 0.6 ns later, about two delay cells.
set clock_balance_lead 0.6

# The tree builder picks its own buffer spacing. A set distance of 300 um or 600 um made the tree 0.6 or 0.2 ns later.

# Each sram clock pin is hung on the register tree ahead of its port registers. That eases the read path into the
# capture flops and hold into the macro, and stays far inside the read data's own hold margin. The lead is set as
# the placement's estimate reads it. Routing adds more to the registers' leaves than to the srams' nets, and with
# the lanes' bank gates a lead of 0.3 ns read 0.32 ns after routing and a spread of 0.55 ns over the registers and
# srams, so 0.15 ns is asked. A pin that the tree's levels leave more than sram_clock_tolerance ahead of its target
# gets a buffer of its own.
set sram_clock_lead 0.15
set sram_clock_tolerance 0.1
set sram_clock_buffer sg13g2_buf_2
set sram_clock_pin A_CLK
set sram_output_pattern A_DOUT*

set setup_margin 0.05
set hold_margin 0.1

# The layout's own extraction counts the metal of the srams' input pins, which the sign-off extraction leaves out,
# and so reads hold into the srams about 0.25 ns better. Hold repair takes an uncertainty of 0.3 ns at the sram
# clock pins, in place of the clock's 0.05 ns, to cover that.
set sram_hold_uncertainty 0.3

# route
# Metal1 holds the cells' pins and rails, so it keeps little for through routes. Metal2 and Metal3 are cut back so
# that the detailed router meets less crowding there.
set route_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Slew and load are repaired with a margin on the global routes. Nets that cross the sram column from a channel
# to the gap came out of detailed routing over 300 fF where the global routes had them well below, so long
# wires are cut as well. At 800 um a net of a 0.3 pF cell stays under its limit at twice its global route's
# length, and repeaters of buf_2 and buf_4 are near their spacing of least delay (doc/wire_rule.txt).
set design_margin 25
set design_max_wire 800
set design_dont_use {sg13g2_buf_1}

# Tie cells are shared by up to tie_fanout pins of one macro or unit whose places span at most tie_max_span.
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set tie_fanout 8
set tie_max_span 50.0
# Detailed routing goes ahead only while setup misses by less than this at global route, since extracted wires
# usually read better than the global routes.
set route_setup_floor -0.2
# The repair leaves the srams' data outputs as they are, whose pins' limit is the sram Liberty's 64 fF. The ECO
# stage reads each data output's net from the open extractor's nominal wires, adds the slow corner's 12% of wire
# capacitance, and puts a buffer beside a pin whose net comes within sram_output_margin percent of that limit.
set sram_output_max_cap 0.064
set slow_wire_factor 1.12
set sram_output_margin 5
set sram_output_buffer sg13g2_buf_4
set route_time_limit 5400
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
