`timescale 1ns/1ps

module cahaba_tb;
  import cahaba_bench_pkg::*;

  cahaba_pins pins ();

  // The inputs reach the chip 1 ps after the bench sets them. Set straight from a class process,
  // a pin change was seen to miss asynchronous resets derived inside the chip in the two-state simulator.
  logic clk;
  logic rst_n;
  logic adc_clk;
  logic adc_valid;
  logic [9:0] adc_i;
  logic [9:0] adc_q;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic scan_mode;
  logic scan_en;
  logic [1:0] scan_in;

  always @(pins.clk)
    clk <= #0.001 pins.clk;

  always @(pins.rst_n)
    rst_n <= #0.001 pins.rst_n;

  always @(pins.adc_clk)
    adc_clk <= #0.001 pins.adc_clk;

  always @(pins.adc_valid)
    adc_valid <= #0.001 pins.adc_valid;

  always @(pins.adc_i)
    adc_i <= #0.001 pins.adc_i;

  always @(pins.adc_q)
    adc_q <= #0.001 pins.adc_q;

  always @(pins.spi_sclk)
    spi_sclk <= #0.001 pins.spi_sclk;

  always @(pins.spi_cs_n)
    spi_cs_n <= #0.001 pins.spi_cs_n;

  always @(pins.spi_mosi)
    spi_mosi <= #0.001 pins.spi_mosi;

  always @(pins.scan_mode)
    scan_mode <= #0.001 pins.scan_mode;

  always @(pins.scan_en)
    scan_en <= #0.001 pins.scan_en;

  always @(pins.scan_in)
    scan_in <= #0.001 pins.scan_in;

  cahaba dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_clk(adc_clk),
    .adc_valid(adc_valid),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(pins.spi_miso),
    .fwd_clk(pins.fwd_clk),
    .steer_data(pins.steer_data),
    .steer_strobe(pins.steer_strobe),
    .cmd_data(pins.cmd_data),
    .cmd_valid(pins.cmd_valid),
    .cmd_enable(pins.cmd_enable),
    .stat_lock(pins.stat_lock),
    .stat_false_lock(pins.stat_false_lock),
    .stat_bit_sync(pins.stat_bit_sync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(pins.scan_out)
  );

  cahaba_bench bench;

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
