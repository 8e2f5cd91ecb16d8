module cahaba_pn_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        advance,
  input  logic [9:0]  code_length,
  input  logic [9:0]  code_taps,
  input  logic [9:0]  code_seed,
  input  logic [31:0] code_rate,
  input  logic [31:0] correction,
  input  logic        correction_valid,
  output logic        chip_early,
  output logic        chip_prompt,
  output logic        chip_late,
  output logic        period_last
);

  function automatic logic [9:0] lfsr_step(input logic [9:0] state, input logic [9:0] taps);
    return {^(state & taps), state[9:1]};
  endfunction

  logic [9:0] last_index;

  assign last_index = code_length - 10'd1;

  // chip L - 1, which is the late chip of the very first samples after datapath_reset, is found by
  // a second register that walks the code eight chips a cycle from the seed. It runs on the core
  // reset, so the answer is ready (within 256 cycles of a change of the code registers) before the
  // datapath is released.
  logic [9:0] walk_state;
  logic [6:0] walk_block;
  logic       walk_chip;
  logic [9:0] walk_next;
  logic [7:0] walk_chips;

  always_comb begin
    walk_next = walk_state;
    for (int n = 0; n < 8; n++) begin
      walk_next = lfsr_step(walk_next, code_taps);
    end
  end

  assign walk_chips = walk_state[7:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      walk_state <= '0;
      walk_block <= '0;
      walk_chip <= 1'b0;
    end else if (walk_block >= last_index[9:3]) begin
      walk_chip <= walk_chips[last_index[2:0]];
      walk_state <= code_seed;
      walk_block <= '0;
    end else begin
      walk_state <= walk_next;
      walk_block <= walk_block + 7'd1;
    end
  end

  // code NCO: chip index and fraction, with the pending correction added to the next advance
  // the step (rate plus pending correction) is kept in a register that follows the pending value, so
  // the advance adds two operands. It must stay within [0, 2^32), so the chip index moves by at most
  // one chip per sample.
  logic [9:0]  chip_index;
  logic [31:0] fraction;
  logic [31:0] pending;
  logic [31:0] pending_next;
  logic [33:0] step;
  logic [33:0] fraction_sum;
  logic        carry;
  logic        at_last;

  always_comb begin
    if (correction_valid) begin
      pending_next = correction;
    end else if (advance) begin
      pending_next = '0;
    end else begin
      pending_next = pending;
    end
  end

  assign fraction_sum = {2'b00, fraction} + step;
  assign carry = fraction_sum[32] && !fraction_sum[33];
  assign at_last = chip_index >= last_index;

  // LFSR of the prompt chip, with the chip before it kept for the late tap
  // until the first advance after a reset the seed and the walked chip L - 1 stand in for them.
  logic [9:0] lfsr;
  logic       previous;
  logic       started;
  logic [9:0] state;
  logic       chip_before;
  logic       chip_after;

  assign state = started ? lfsr : code_seed;
  assign chip_before = started ? previous : walk_chip;
  assign chip_after = at_last ? code_seed[0] : state[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index <= '0;
      fraction <= '0;
      pending <= '0;
      step <= '0;
      lfsr <= '0;
      previous <= 1'b0;
      started <= 1'b0;
    end else begin
      pending <= pending_next;
      step <= {2'b00, code_rate} + {{2{pending_next[31]}}, pending_next};
      if (advance) begin
        fraction <= fraction_sum[31:0];
        started <= 1'b1;
        if (carry) begin
          chip_index <= at_last ? 10'd0 : chip_index + 10'd1;
          lfsr <= at_last ? code_seed : lfsr_step(state, code_taps);
          previous <= state[0];
        end else begin
          lfsr <= state;
          previous <= chip_before;
        end
      end
    end
  end

  // taps for the sample taken while advance is high
  assign chip_prompt = state[0];
  assign chip_early = fraction[31] ? chip_after : state[0];
  assign chip_late = fraction[31] ? state[0] : chip_before;
  assign period_last = at_last && carry;

endmodule
