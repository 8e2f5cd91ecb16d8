# Cahaba-LKD, the specification's limits for the level cahaba4 (the four-lane derivative, flat chip with its pad ring)
kind = "block"
kit = "ihp-sg13g2"
cells = 86000                      # ceiling: twice the 43,005 cells of the first four-lane synthesis

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # supplies on TopMetal1 and TopMetal2

[decks]
density = true                     # the chip is filled

# corners: setup at slow with maximum RC and OCV, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks: the first entry that matches binds, so each names its modes
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.299                  # 137 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["fwd_clk"]
modes = ["func"]
period_ns = 29.197                 # core clock divided by 4
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 29.197
uncertainty_ns = [0.05, 0.2]
optional = true                    # only if the SDC needs an internal divided clock

[[timing.clock]]
name = ["fwd_clk", "clk_div4"]
modes = ["shift"]
period_ns = 160.0
uncertainty_ns = [0.05, 0.2]
optional = true                    # only if the shift SDC keeps the divided clocks

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "shift"]
period_ns = 40.716                 # 24.56 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "shift"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 0.2]

# ports in functional mode
[[timing.port]]
name = ["adc_i*", "adc_q*", "adc_valid"]
modes = ["func"]
input_ns = [2.0, 18.0]             # on adc_clk
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_pct = [0.0, 45.0]            # of the spi_sclk period
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_pct = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["steer_*", "cmd_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 12.0]            # on fwd_clk at its own pin
against = "pin"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]            # test pins, if the functional SDC times them
output_pct = [0.0, 40.0]

# ports in scan shift, at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

# board drivers and loads, every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10000.0                  # 10 pF

# throughput: one sample every five core cycles, and no sample lost at the full ADC rate
[[goal]]
figure = "bench_cycles_per_sample"
max = 5.0

[[goal]]
figure = "bench_samples_lost"
max = 0

# a dump that shows a false lock drops cmd_enable at the pin within 20 core cycles
[[goal]]
figure = "bench_false_lock_cycles"
max = 20

# outline at RTL freeze: the 3:2 core at 52% of the frozen netlist's cell and SRAM area, inside the 76-pad ring
# (2,255 by 3,013 um)
[[goal]]
figure = "die_area_um2"
max = 6795000
