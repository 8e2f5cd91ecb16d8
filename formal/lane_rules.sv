module lane_rules #(
  parameter int GAP = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic clear,
  output logic allowed,
  output logic settled
);

  // A sample may reach the lane at most once in GAP + 1 of its clock edges, except at and after an edge
  // that clears it, which in the core is the first edge that an unparked lane's gate passes.
  logic [2:0] wait_count;
  logic       taken;

  assign allowed = wait_count == 3'd0 || clear;

  // the edge after one that took a sample, which loads the sample's code chips into the lane
  assign settled = taken && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      taken <= 1'b0;
    end else begin
      taken <= valid;
      if (valid) begin
        wait_count <= 3'(GAP);
      end else if (clear) begin
        wait_count <= '0;
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
    end
  end

endmodule
