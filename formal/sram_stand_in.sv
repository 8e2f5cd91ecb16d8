module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // A read returns its address in every byte, and a write with A_REN high returns the word written, so
  // that a difference on the pins reaches the read data.
  logic [63:0] dout;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_REN) begin
      dout <= A_DIN;
    end else if (A_MEN && A_REN) begin
      dout <= {8{A_ADDR}};
    end
  end

  assign A_DOUT = dout;

endmodule
