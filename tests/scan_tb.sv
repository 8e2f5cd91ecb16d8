`timescale 1ns/1ps

`ifndef CAHABA_TOP
`define CAHABA_TOP cahaba
`endif

module scan_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [1:0]  scan_in = 'x;
  wire  [1:0]  scan_out;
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

  `CAHABA_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_clk(1'b0),
    .adc_valid(1'b0),
    .adc_i(10'd0),
    .adc_q(10'd0),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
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

  // shift clock, 40 ns
  always #20.0 clk = !clk;

  // Every flop starts unknown and no reset is given, so scan_out must stay unknown for exactly a chain's
  // length of shifts and then repeat scan_in bit for bit.
  int length[2];
  bit inverted[2];
  int pattern_bits = 256;
  bit pattern[2][$];
  int faults = 0;

  task automatic fault(string message);
    faults++;
    if (faults <= 10)
      $display("fault: %s", message);
  endtask

  initial begin
    int unsigned state[2];
    int shifts;
    if (!$value$plusargs("chain0=%d", length[0]) || !$value$plusargs("chain1=%d", length[1]))
      $fatal(1, "scan_tb: +chain0=LENGTH and +chain1=LENGTH are needed");
    void'($value$plusargs("bits=%d", pattern_bits));
    inverted[0] = $test$plusargs("chain0_inverted");
    inverted[1] = $test$plusargs("chain1_inverted");
    shifts = (length[0] > length[1] ? length[0] : length[1]) + pattern_bits;

    // a different pseudo-random pattern for each chain
    state = '{32'hACE1_2B7D, 32'h1357_9BDF};
    for (int chain = 0; chain < 2; chain++)
      for (int k = 0; k < shifts; k++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        pattern[chain].push_back(state[chain][0]);
      end

    // inputs change and outputs are read at the falling edge, k rising edges after the first bit
    for (int k = 0; k < shifts; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < 2; chain++) begin
        if (k < length[chain]) begin
          if (!$isunknown(scan_out[chain]))
            fault($sformatf("chain %0d gives %b after %0d shifts, before its length of %0d", chain, scan_out[chain], k, length[chain]));
        end else if (k < length[chain] + pattern_bits) begin
          if (scan_out[chain] !== (pattern[chain][k - length[chain]] ^ inverted[chain]))
            fault($sformatf("chain %0d gives %b after %0d shifts, where bit %0d of the pattern is %b%s", chain, scan_out[chain], k,
                            k - length[chain], pattern[chain][k - length[chain]], inverted[chain] ? ", inverted" : ""));
        end
        scan_in[chain] = pattern[chain][k];
      end
    end

    @(negedge clk);
    if (faults > 0)
      $error("%0d faults in %0d shifts", faults, shifts);
    else
      $display("SCAN PASS: chains of %0d and %0d flops, %0d pattern bits each", length[0], length[1], pattern_bits);
    $finish;
  end

endmodule
