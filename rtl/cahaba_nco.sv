module cahaba_nco #(
  parameter int LANES = 4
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
  output logic [31:0]      dump_count
);

  // the lanes write dump n 17 edges after the broadcast register took the period's last sample. The
  // count follows one edge after that write, so that a history read served before the write sees n and
  // one served after it sees n + 1 when its word arrives.
  localparam int DUMP_DELAY = 17;

  // park and freeze changes wait until the lanes have taken their prefetched words
  localparam int SETTLE_CYCLES = 24;

  // a sample taken within this many cycles means that samples flow
  localparam int FLOW_CYCLES = 12;

  // slot schedule
  // the slot counter runs freely, so a sample that arrives in slots 1 to 4 waits for the next slot 0.
  // the lanes' rings then step every cycle and need no enable.
  logic [2:0] slot;
  logic       slot_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      slot_zero <= 1'b1;
    end else begin
      slot_zero <= slot == 3'd4;
      if (slot == 3'd4) begin
        slot <= '0;
      end else begin
        slot <= slot + 3'd1;
      end
    end
  end

  assign any_lane_active = |lane_active;
  assign take = slot_zero && fifo_valid && any_lane_active;

  // sample register and carrier phase
  // the next phase is summed every cycle, since takes are at least five cycles apart, so take only
  // selects it.
  logic [31:0] carrier_phase;
  logic [31:0] carrier_next;
  logic        period_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_i <= '0;
      bcast_q <= '0;
      bcast_phase <= '0;
      bcast_code <= '0;
      bcast_last <= 1'b0;
      bcast_first <= 1'b0;
      carrier_phase <= '0;
      carrier_next <= '0;
      period_start <= 1'b1;
    end else begin
      bcast_valid <= take;
      carrier_next <= carrier_phase + carrier_freq;
      if (take) begin
        bcast_i <= fifo_i;
        bcast_q <= fifo_q;
        bcast_phase <= carrier_phase[31:24];
        bcast_code <= {chip_early, chip_prompt, chip_late};
        bcast_last <= period_last;
        bcast_first <= period_start;
        carrier_phase <= carrier_next;
        period_start <= period_last;
      end
    end
  end

  assign sample_taken = bcast_valid;

  // dump count
  logic [4:0] dump_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_timer <= '0;
      dump_done <= 1'b0;
      dump_count <= '0;
    end else begin
      dump_done <= dump_timer == 5'd1;
      if (take && period_last) begin
        dump_timer <= 5'(DUMP_DELAY);
      end else if (dump_timer != 5'd0) begin
        dump_timer <= dump_timer - 5'd1;
      end
      if (dump_done) begin
        dump_count <= dump_count + 32'd1;
      end
    end
  end

  assign bcast_dump_index = dump_count[7:0];

  // park and freeze apply between dumps: at the end of a period's dump sequence while samples
  // flow, and at once while none flow and no dump sequence runs
  logic [4:0] settle_timer;
  logic [3:0] flow_timer;
  logic       apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_timer <= '0;
      flow_timer <= '0;
    end else begin
      if (take && period_last) begin
        settle_timer <= 5'(SETTLE_CYCLES);
      end else if (settle_timer != 5'd0) begin
        settle_timer <= settle_timer - 5'd1;
      end
      if (take) begin
        flow_timer <= 4'(FLOW_CYCLES);
      end else if (flow_timer != 4'd0) begin
        flow_timer <= flow_timer - 4'd1;
      end
    end
  end

  assign apply = settle_timer == 5'd1 || (settle_timer == 5'd0 && flow_timer == 4'd0);

  // an unparked lane is cleared on the first edge that its opened gate passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= '0;
      lane_clear <= '0;
      loops_active <= 1'b0;
    end else if (apply) begin
      lane_active <= ~lane_park;
      lane_clear <= ~lane_park & ~lane_active;
      loops_active <= !loop_freeze;
    end else begin
      lane_clear <= '0;
    end
  end

endmodule
