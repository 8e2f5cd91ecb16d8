`timescale 1ns/1ps

`ifndef CAHABA_TOP
`define CAHABA_TOP cahaba
`endif

module cahaba_tb;
  import cahaba_bench_pkg::*;

  cahaba_pins pins ();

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

  // a start value for each input, which the bench may set to what it already holds
  initial begin
    #0.0005;
    rst_n = pins.rst_n;
    adc_valid = pins.adc_valid;
    adc_i = pins.adc_i;
    adc_q = pins.adc_q;
    spi_sclk = pins.spi_sclk;
    spi_cs_n = pins.spi_cs_n;
    spi_mosi = pins.spi_mosi;
    scan_mode = pins.scan_mode;
    scan_en = pins.scan_en;
    scan_in = pins.scan_in;
  end

  // The inputs that the bench sets reach the chip 1 ps later. Set straight from a class process,
  // a pin change was seen to miss asynchronous resets derived inside the chip in the two-state simulator.
  always @(pins.rst_n)
    rst_n <= #0.001 pins.rst_n;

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

  `CAHABA_TOP dut (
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

  // clocks, at an odd phase to each other
  initial begin
    clk = 0;
    while (bench == null)
      #0.001;
    #(bench.clk_step);
    forever begin
      while (!bench.clk_running)
        #1.0;
      clk = 1;
      #(bench.clk_step);
      clk = 0;
      #(bench.clk_step);
    end
  end

  // A period that the bench sets at an edge starts at the next edge, so both halves of a cycle match.
  initial begin
    adc_clk = 0;
    #1.2345;
    forever begin
      while (!bench.adc_running)
        #1.0;
      bench.adc_cycle = bench.adc_period;
      if (bench.adc_fast_cycles > 0) begin
        bench.adc_cycle = 3.0;
        bench.adc_fast_cycles--;
      end
      adc_clk = 1;
      #(bench.adc_cycle / 2.0);
      adc_clk = 0;
      #(bench.adc_cycle / 2.0);
    end
  end

  always @(clk)
    pins.clk = clk;

  always @(adc_clk)
    pins.adc_clk = adc_clk;

  // the bench's work on every edge
  always @(posedge clk)
    bench.clk_rising();

  always @(negedge clk)
    bench.clk_falling();

  always @(posedge pins.fwd_clk)
    bench.fwd_rising();

  always @(posedge adc_clk) begin
    bench.adc_rising();
    #(bench.drive_delay());
    bench.drive_sample();
  end

endmodule
