module cahaba_block_scaler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tail_valid,
  input  logic        tail_start,
  input  logic [23:0] tail_i,
  input  logic [23:0] tail_q,
  input  logic [23:0] head_i,
  input  logic [23:0] head_q,
  input  logic        shift,
  output logic [63:0] word
);

  // leading-sign detector on each pair: the bit length of the magnitude bits that decide the shift,
  // taken as one's complement for negative values
  logic [14:0] magnitude;
  logic [3:0]  length;
  logic [3:0]  exponent;

  assign magnitude = (tail_i[22:8] ^ {15{tail_i[23]}}) | (tail_q[22:8] ^ {15{tail_q[23]}});

  always_comb begin
    length = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (magnitude[b]) begin
        length = 4'(b + 1);
      end
    end
  end

  // the word's exponent is the largest length of its ten values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end else if (tail_valid) begin
      if (tail_start || length > exponent) begin
        exponent <= length;
      end
    end
  end

  // bits 1 and 0 never reach a mantissa, because the shift is at least 3
  logic [21:0] value_i;
  logic [21:0] value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_i <= '0;
      value_q <= '0;
    end else begin
      value_i <= head_i[23:2];
      value_q <= head_q[23:2];
    end
  end

  // rounding shifters
  function automatic logic [5:0] mantissa(input logic signed [21:0] value, input logic [3:0] shift_by);
    logic signed [21:0] shifted;
    logic [6:0]  window;
    logic [7:0]  rounded;
    shifted = value >>> shift_by;
    window = shifted[6:0];
    rounded = {window[6], window} + 8'd1;
    if (window == 7'd63) begin
      return 6'd31;
    end
    return rounded[6:1];
  endfunction

  logic [5:0] mantissa_i;
  logic [5:0] mantissa_q;

  assign mantissa_i = mantissa(value_i, exponent);
  assign mantissa_q = mantissa(value_q, exponent);

  // slot 0 enters first and ends in the lowest bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (shift) begin
      word <= {exponent, mantissa_q, mantissa_i, word[59:12]};
    end
  end

endmodule
