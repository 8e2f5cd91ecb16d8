module code_flip (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  output logic flip
);

  // High where the survivor of bcast_code[2] shows the inverse of the true chip. The inverted output also feeds
  // the register's hold path, so the register toggles in every cycle that takes no sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip <= 1'b1;
    end else begin
      flip <= take || !flip;
    end
  end

endmodule
