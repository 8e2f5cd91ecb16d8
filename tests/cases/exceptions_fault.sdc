create_clock -name clk -period 7.299 [get_ports clk]
create_clock -name adc_clk -period 40.716 [get_ports adc_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# Functional mode holds the test pins low.
set_input_delay -clock clk 0.0 [get_ports {scan_mode scan_en}]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# adc_clk into clk, bounded as in the functional mode
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]

# No register path joins the adc and spi domains, so this exception covers nothing.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks spi_sclk]
