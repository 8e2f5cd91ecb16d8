# clocks
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]

# These clocks reach no flop while the test clock muxes select clk. They are kept so that the ports stay clocks in this mode too.
create_clock -name adc_clk -period 40.716 [get_ports adc_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift holds both test pins high. The clock muxes then put every flop on clk, the clock gates pass their clocks,
# the internal resets follow rst_n and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The timer carries adc_clk and spi_sclk through the functional inputs of the clock muxes in spite of the case
# analysis. Those inputs are dead in this mode, so their arcs are disabled and every flop has clk alone.
set_disable_timing -from A0 -to X [get_cells {u_core.u_clocking.u_adc_clock_mux.u_cell u_core.u_clocking.u_spi_clock_mux.u_cell}]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ports
set inputs [get_ports {adc_valid adc_i[*] adc_q[*] spi_cs_n spi_mosi scan_mode scan_en scan_in[*]}]
set_input_delay -clock clk -max [expr {0.4 * $clk_period}] $inputs
set_input_delay -clock clk -min 0.0 $inputs
set_output_delay -clock clk -max [expr {0.4 * $clk_period}] [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# The reset pin is asynchronous and reaches every flop directly in this mode, so only its spread across the die is bounded.
# Its input delay only marks it as timed.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay [expr {0.4 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
