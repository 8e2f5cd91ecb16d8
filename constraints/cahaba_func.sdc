# clocks
create_clock -name clk -period 7.299 [get_ports clk]
create_clock -name adc_clk -period 40.716 [get_ports adc_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# The divider register on clk drives the fwd_clk pad, so the board sees clk divided by 4 at that pin.
create_generated_clock -name fwd_clk -source [get_ports clk] -divide_by 4 [get_ports fwd_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode holds the test pins low, which keeps the clock muxes on their functional clocks, the clock gates
# on their enables and the flops off their scan inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer carries clk through the test inputs of the clock muxes in spite of the case analysis, which would put
# two clocks on every adc and spi flop. Those inputs are dead in this mode, so their arcs are disabled.
set_disable_timing -from A1 -to X [get_cells {u_core.u_clocking.u_adc_clock_mux.u_cell u_core.u_clocking.u_spi_clock_mux.u_cell}]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# adc bus
set adc_inputs [get_ports {adc_valid adc_i[*] adc_q[*]}]
set_input_delay -clock adc_clk -max 18.0 $adc_inputs
set_input_delay -clock adc_clk -min 2.0 $adc_inputs

# spi, mode 0
set spi_period 50.0
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -max [expr {0.45 * $spi_period}] $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max [expr {0.45 * $spi_period}] [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# forwarded outputs
set forwarded [get_ports {steer_data[*] steer_strobe cmd_data cmd_valid cmd_enable stat_lock stat_false_lock stat_bit_sync}]
set_output_delay -clock fwd_clk -max 12.0 $forwarded
set_output_delay -clock fwd_clk -min 0.0 $forwarded

# The output registers load on the divider's phase, one core cycle after each rising edge of fwd_clk.
# Data launched there has three core cycles to the next rising edge and changes again one core cycle after it.
set_multicycle_path -setup 3 -start -from [get_clocks clk] -to $forwarded
set_multicycle_path -hold 3 -start -from [get_clocks clk] -to $forwarded

# test pins
set clk_period 7.299
set_input_delay -clock clk -max [expr {0.4 * $clk_period}] [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_mode scan_en scan_in[*]}]
set_output_delay -clock clk -max [expr {0.4 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# The reset pin is asynchronous. It clears every domain at once and is released through each domain's own synchronizer,
# or directly in the spi logic, so only its spread across the die is bounded. Its input delay only marks it as timed.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# adc_clk and clk are asynchronous. Fifo pointers cross in Gray code through synchronizers and the fifo words are read
# only behind them, so each crossing is bounded to one core cycle to keep a pointer's bits within one sample of each other.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# spi_sclk and clk are asynchronous. A finished frame is held while its request toggle is synchronized into clk, and
# readback words are held for the spi shifter, so these crossings are bounded to one core cycle as well.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
