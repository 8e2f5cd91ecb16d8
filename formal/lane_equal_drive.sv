module lane_equal_drive (
  input logic             rst_n,
  input logic             bcast_valid,
  input logic [9:0]       bcast_i,
  input logic [9:0]       bcast_q,
  input logic [7:0]       bcast_phase,
  input logic [2:0]       bcast_code,
  input logic             bcast_last,
  input logic             bcast_first,
  input logic [7:0]       bcast_dump_index,
  input logic [4:0][31:0] offset_freq,
  input logic             lane_clear,
  input logic [3:0]       window_log2,
  input logic             hist_request,
  input logic             hist_memory,
  input logic [7:0]       hist_address,
  input logic [63:0]      read_prompt,
  input logic [63:0]      read_error
);

  // clk toggles on every solver step, so the clock gates' latches and gated edges are modelled
  logic clk = 1'b0;
  logic first = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

  // reset is asserted at step 0 and free after it
  logic lane_rst_n;

  assign lane_rst_n = rst_n && !first;

  lane_equal u_miter (
    .*,
    .rst_n(lane_rst_n)
  );

endmodule
