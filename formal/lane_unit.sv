module lane_unit #(
  parameter int GAP = 4,
  parameter bit HIST_ALWAYS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             want_valid,
  input  logic [9:0]       bcast_i,
  input  logic [9:0]       bcast_q,
  input  logic [7:0]       bcast_phase,
  input  logic [2:0]       bcast_code,
  input  logic             bcast_last,
  input  logic             bcast_first,
  input  logic [7:0]       bcast_dump_index,
  input  logic [4:0][31:0] offset_freq,
  input  logic             lane_clear,
  input  logic [3:0]       window_log2,
  input  logic             hist_request,
  input  logic             hist_memory,
  input  logic [7:0]       hist_address,
  output logic             dump_valid,
  output logic [2:0]       dump_slot,
  output logic [23:0]      dump_prompt_i,
  output logic [23:0]      dump_prompt_q,
  output logic [23:0]      dump_early_i,
  output logic [23:0]      dump_early_q,
  output logic [23:0]      dump_late_i,
  output logic [23:0]      dump_late_q,
  output logic             word_valid,
  output logic [63:0]      word_prompt,
  output logic [63:0]      word_error,
  output logic [63:0]      old_prompt,
  output logic [63:0]      old_error,
  output logic [7:0]       word_index,
  output logic             hist_done,
  output logic [63:0]      hist_seen
);

  // A sample reaches the lane at most once in GAP + 1 of its clock edges, except at and after an edge
  // that clears it, which in the core is the first edge that an unparked lane's gate passes.
  logic [2:0]  wait_count;
  logic        bcast_valid;
  logic [63:0] hist_data;

  assign bcast_valid = want_valid && (wait_count == 3'd0 || lane_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (bcast_valid) begin
      wait_count <= 3'(GAP);
    end else if (lane_clear) begin
      wait_count <= '0;
    end else if (wait_count != 3'd0) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  cahaba_lane #(.LANE(2)) u_lane (.*);

  // with scan_mode low the register file takes the read data only with hist_done
  assign hist_seen = (hist_done || HIST_ALWAYS) ? hist_data : '0;

endmodule
