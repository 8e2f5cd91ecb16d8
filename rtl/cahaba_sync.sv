module cahaba_sync #(
  parameter int WIDTH = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] async_in,
  output wire [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] stage_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
    end else begin
      stage_1 <= async_in;
      stage_2 <= stage_1;
    end
  end

  assign sync_out = stage_2;

endmodule
