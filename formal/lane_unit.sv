`include "lane_rules.sv"

module lane_unit #(
  parameter int GAP = 4,
  parameter bit HIST_ALWAYS = 0,
  parameter bit CODE_RULE = 1,
  parameter bit REQUEST_RULE = 1,
  parameter bit WORD_RULE = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             want_valid,
  input  logic [9:0]       bcast_i,
  input  logic [9:0]       bcast_q,
  input  logic [7:0]       bcast_phase,
  input  logic [2:0]       bcast_code,
  input  logic             code_flip,
  input  logic             bcast_last,
  input  logic             bcast_first,
  input  logic [7:0]       bcast_dump_index,
  input  logic [4:0][31:0] offset_freq,
  input  logic             lane_clear,
  input  logic [3:0]       window_log2,
  input  logic             want_request,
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

  // The lane's inputs keep the rules that formal/drive.sby proves on the core, where each lane edge of this
  // unit is an edge that the lane's gate passes and a reset always spans one.
  logic bcast_valid;
  logic hist_request;
  logic allowed;
  logic settled;

  lane_rules #(.GAP(GAP)) u_rules (
    .clk(clk),
    .rst_n(rst_n),
    .valid(bcast_valid),
    .clear(lane_clear),
    .allowed(allowed),
    .settled(settled)
  );

  assign bcast_valid = want_valid && allowed;

  // the register file takes no history request while the datapath is held
  assign hist_request = want_request && (rst_n || !REQUEST_RULE);

  // the early chip as the survivor of bcast_code[2] shows it, true wherever the lane loads it into a sample
  (* keep *) logic [2:0] code_survivor;

  assign code_survivor = {bcast_code[2] ^ (code_flip && !(settled && CODE_RULE)), bcast_code[1:0]};

  logic        lane_word_valid;
  logic [63:0] hist_data;

  // functional mode, in which each bank gate passes the clock only with its enable
  cahaba_lane #(.LANE(2)) u_lane (
    .*,
    .scan_mode(1'b0),
    .word_valid(lane_word_valid)
  );

  // the statistics take word_valid only into registers that share the lane's reset
  assign word_valid = lane_word_valid && (rst_n || !WORD_RULE);

  // with scan_mode low the register file takes the read data only with hist_done
  assign hist_seen = (hist_done || HIST_ALWAYS) ? hist_data : '0;

endmodule
