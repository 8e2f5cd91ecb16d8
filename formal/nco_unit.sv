module nco_unit #(
  parameter int LANES = 3,
  parameter bit MODEL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fifo_valid,
  input  logic [9:0]       fifo_i,
  input  logic [9:0]       fifo_q,
  input  logic [31:0]      carrier_freq,
  input  logic             chip_early,
  input  logic             chip_prompt,
  input  logic             chip_late,
  input  logic             period_last,
  input  logic [LANES-1:0] lane_park,
  input  logic             loop_freeze,
  output logic             take,
  output logic             bcast_valid,
  output logic [9:0]       bcast_i,
  output logic [9:0]       bcast_q,
  output logic [7:0]       bcast_phase,
  output logic [2:0]       bcast_code,
  output logic             bcast_last,
  output logic             bcast_first,
  output logic [7:0]       bcast_dump_index,
  output logic [LANES-1:0] lane_active,
  output logic [LANES-1:0] lane_clear,
  output logic             loops_active,
  output logic             any_lane_active,
  output logic             sample_taken,
  output logic             dump_done,
  output logic [31:0]      dump_count,
  output logic [2:0]       code_seen
);

  cahaba_nco #(.LANES(LANES)) u_nco (.*);

  logic flip;

  code_flip u_code_flip (
    .clk(clk),
    .rst_n(rst_n),
    .take(take),
    .flip(flip)
  );

  assign code_seen = {bcast_code[2] ^ (flip && MODEL), bcast_code[1:0]};

endmodule
