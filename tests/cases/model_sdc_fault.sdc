# deliberate test case: the model constraints with the adc bus's maximum input delay at 17 ns instead of the
# functional mode's 18 ns, and a command that the check does not read, so the check must fail on both
# The model carries no derate and no clock uncertainty, and the board's driver and load are left to its tables.
# The reader applies all of these at its own level.

# clocks
create_clock -name clk -period 7.299 [get_ports clk]
create_clock -name adc_clk -period 40.716 [get_ports adc_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# The model is written in functional mode, with the test pins held low and the dead test inputs of the clock muxes
# disabled as in that mode's constraints.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_disable_timing -from A1 -to X [get_cells {u_core.u_clocking.u_adc_clock_mux.u_cell u_core.u_clocking.u_spi_clock_mux.u_cell}]

# adc bus
set adc_inputs [get_ports {adc_valid adc_i[*] adc_q[*]}]
set_input_delay -clock adc_clk -max 17.0 $adc_inputs
set_input_delay -clock adc_clk -min 2.0 $adc_inputs

# spi, mode 0
set spi_period 50.0
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -max [expr {0.45 * $spi_period}] $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max [expr {0.45 * $spi_period}] [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# The forwarded clock is an output timed from clk, like the data that it forwards, so that the model gives both
# as arcs from clk and the board times its capture on fwd_clk from the two. A generated clock on the fwd_clk port
# would give that port two arcs related to itself instead. The output delays only mark these ports as timed, and
# the arcs do not depend on them.
set forwarded [get_ports {steer_data[*] steer_strobe cmd_data cmd_valid cmd_enable stat_lock stat_false_lock stat_bit_sync}]
set_output_delay -clock clk 0.0 [get_ports fwd_clk]
set_propagated_clock [all_clocks]
set_output_delay -clock clk 0.0 $forwarded

# test pins
set clk_period 7.299
set_input_delay -clock clk -max [expr {0.4 * $clk_period}] [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_mode scan_en scan_in[*]}]
set_output_delay -clock clk -max [expr {0.4 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# reset
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock crossings, bounded as in functional mode
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
