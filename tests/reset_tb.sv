`timescale 1ns/1ps

`ifndef CAHABA_TOP
`define CAHABA_TOP cahaba
`endif
`ifndef CAHABA_LANES
`define CAHABA_LANES 3
`endif

module reset_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_clk = 1'b0;
  logic        adc_valid = 1'b0;
  logic [9:0]  adc_i = '0;
  logic [9:0]  adc_q = '0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'bx;
  logic        spi_mosi = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  wire         spi_miso;
  wire         fwd_clk;
  wire  [15:0] steer_data;
  wire         steer_strobe;
  wire         cmd_data;
  wire         cmd_valid;
  wire         cmd_enable;
  wire         stat_lock;
  wire         stat_false_lock;
  wire         stat_bit_sync;
  wire  [1:0]  scan_out;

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
    .spi_miso(spi_miso),
    .fwd_clk(fwd_clk),
    .steer_data(steer_data),
    .steer_strobe(steer_strobe),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_enable(cmd_enable),
    .stat_lock(stat_lock),
    .stat_false_lock(stat_false_lock),
    .stat_bit_sync(stat_bit_sync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // The adc clock stops low while the adc is idle.
  bit adc_running = 0;
  bit adc_streaming = 0;

  always #3.6495 clk = !clk;

  always begin
    #20.358;
    adc_clk = adc_running ? !adc_clk : 1'b0;
  end

  // adc samples, noise only, launched 5 ns after the capture edge
  integer seed = 7;

  always @(posedge adc_clk) begin
    #5.0;
    adc_valid = adc_streaming;
    adc_i = 10'($random(seed));
    adc_q = 10'($random(seed));
  end

  // control outputs must be known once reset has acted
  bit checking = 0;
  int unknowns = 0;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("%0.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk)
    if (checking) begin
      expect_known("fwd_clk", fwd_clk);
      expect_known("steer_strobe", steer_strobe);
      expect_known("cmd_valid", cmd_valid);
      expect_known("cmd_enable", cmd_enable);
      expect_known("stat_lock", stat_lock);
      expect_known("stat_false_lock", stat_false_lock);
      expect_known("stat_bit_sync", stat_bit_sync);
      expect_known("scan_out[0]", scan_out[0]);
      expect_known("scan_out[1]", scan_out[1]);
    end

  // spi host, mode 0, with miso checked where the host samples read data
  task automatic spi_frame(input bit read, input bit [6:0] address, input bit [31:0] data, output logic [31:0] result);
    bit [47:0] frame;
    frame = {read, address, 8'h00, data};
    result = 'x;
    #100.0;
    spi_cs_n = 1'b0;
    for (int edge_index = 1; edge_index <= 48; edge_index++) begin
      spi_mosi = frame[48 - edge_index];
      #24.0;
      if (read && edge_index >= 17) begin
        result[48 - edge_index] = spi_miso;
        expect_known("spi_miso", spi_miso);
      end
      #1.0;
      spi_sclk = 1'b1;
      #25.0;
      spi_sclk = 1'b0;
    end
    #25.0;
    spi_cs_n = 1'b1;
  endtask

  task automatic spi_write(bit [6:0] address, bit [31:0] value);
    logic [31:0] ignored;
    spi_frame(0, address, value, ignored);
  endtask

  task automatic spi_read(bit [6:0] address, output logic [31:0] value);
    spi_frame(1, address, '0, value);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // register map
  localparam bit [6:0] ADDRESS_ID = 7'h00;
  localparam bit [6:0] ADDRESS_CONTROL = 7'h01;
  localparam bit [6:0] ADDRESS_STATUS = 7'h02;
  localparam bit [6:0] ADDRESS_CODE_LENGTH = 7'h03;
  localparam bit [6:0] ADDRESS_CODE_TAPS = 7'h04;
  localparam bit [6:0] ADDRESS_CODE_SEED = 7'h05;
  localparam bit [6:0] ADDRESS_WINDOW = 7'h08;
  localparam bit [6:0] ADDRESS_DUMP_COUNT = 7'h11;

  int dumps = 24;
  logic [31:0] value;

  initial begin
    void'($value$plusargs("dumps=%d", dumps));

    // The host drives spi_cs_n only from 10 ns on, so that the frame reset that it holds gets an edge,
    // as the pin reset does at 20 ns.
    #10.0;
    spi_cs_n = 1'b1;

    // reset held with the core clock running and the adc idle
    #10.0;
    rst_n = 1'b0;
    cycles(3);
    checking = 1;
    cycles(30);

    // release with spi_cs_n high, then idle
    #2.0;
    rst_n = 1'b1;
    cycles(300);

    spi_read(ADDRESS_ID, value);
    if (value !== {24'hCA4B01, 8'(`CAHABA_LANES)})
      $error("ID reads %h, not the %0d lanes built", value, `CAHABA_LANES);
    spi_read(ADDRESS_CONTROL, value);
    if (value !== 32'h3)
      $error("CONTROL reads %h after reset", value);

    // adc running while capture and datapath are still held
    adc_running = 1;
    adc_streaming = 1;
    cycles(300);

    // a short code and the smallest window, then both domain resets released with commands permitted
    spi_write(ADDRESS_CODE_LENGTH, 15);
    spi_write(ADDRESS_CODE_TAPS, 'h240);
    spi_write(ADDRESS_CODE_SEED, 'h135);
    spi_write(ADDRESS_WINDOW, 4);
    spi_write(ADDRESS_CONTROL, 'h8);
    cycles(300);

    // dumps of noise, past the window's fill, with the srams started from X
    repeat (dumps)
      cycles(5 * 8 * 15);
    spi_read(ADDRESS_DUMP_COUNT, value);
    if ($isunknown(value) || value < dumps - 2)
      $error("DUMP_COUNT reads %h after %0d integration periods", value, dumps);
    else
      $display("%0.3f ns: %0d dumps taken", $realtime, value);
    spi_read(ADDRESS_STATUS, value);
    $display("%0.3f ns: STATUS %h", $realtime, value);

    // idle again
    adc_streaming = 0;
    adc_running = 0;
    cycles(300);

    if (unknowns > 0) begin
      $error("%0d unknown values on control outputs after reset", unknowns);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
