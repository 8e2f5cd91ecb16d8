module cahaba_energy #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       dump_valid,
  input  logic [LANES-1:0][2:0]  dump_slot,
  input  logic [LANES-1:0][23:0] dump_prompt_i,
  input  logic [LANES-1:0][23:0] dump_prompt_q,
  input  logic [23:0]            dump_early_i,
  input  logic [23:0]            dump_early_q,
  input  logic [23:0]            dump_late_i,
  input  logic [23:0]            dump_late_q,
  input  logic [LANES-1:0]       lane_active,
  input  logic [3:0]             energy_shift,
  input  logic [3:0]             sideband_ratio,
  input  logic [3:0]             slip_ratio,
  output logic                   flag_valid,
  output logic                   flag_sideband,
  output logic                   flag_slip,
  output logic [11:0]            tracked_i,
  output logic [11:0]            tracked_q,
  output logic [23:0]            power_early,
  output logic [23:0]            power_late,
  output logic [23:0]            tracked_raw_i,
  output logic                   error_valid,
  output logic                   busy
);

  localparam int PAIRS = (LANES + 1) / 2;

  // From four lanes on, the register file sits in the north band, over 1 mm from this unit, so the settings are
  // taken into registers here first. They reset to the register file's own values.
  logic [3:0] shift_setting;
  logic [3:0] sideband_setting;
  logic [3:0] slip_setting;

  if (LANES > 3) begin : g_setting_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_setting <= 4'd6;
        sideband_setting <= 4'h8;
        slip_setting <= 4'hC;
      end else begin
        shift_setting <= energy_shift;
        sideband_setting <= sideband_ratio;
        slip_setting <= slip_ratio;
      end
    end
  end else begin : g_setting_direct
    assign shift_setting = energy_shift;
    assign sideband_setting = sideband_ratio;
    assign slip_setting = slip_ratio;
  end

  function automatic logic [11:0] scale(input logic [23:0] value, input logic [3:0] shift);
    logic [23:0] shifted;
    logic [12:0] high;
    shifted = $signed(value) >>> shift;
    high = shifted[23:11];
    if (high == '0 || high == '1) begin
      return shifted[11:0];
    end else if (shifted[23]) begin
      return 12'h800;
    end else begin
      return 12'h7ff;
    end
  endfunction

  function automatic logic [23:0] larger(input logic [23:0] a, input logic [23:0] b);
    return (a > b) ? a : b;
  endfunction

  // dump cycle
  logic [LANES-1:0] lane_dump;
  logic             dump_any;
  logic [2:0]       dump_slot_now;
  logic             slot_first;
  logic             lane0_first;

  always_comb begin
    lane_dump = dump_valid & lane_active;
    dump_any = |lane_dump;
    dump_slot_now = '0;
    for (int k = 0; k < LANES; k++) begin
      dump_slot_now = dump_slot_now | (dump_slot[k] & {3{lane_dump[k]}});
    end
    slot_first = dump_any && dump_slot_now == 3'd0;
    lane0_first = lane_dump[0] && dump_slot_now == 3'd0;
  end

  // tracked early, late and raw prompt of slot 0, held for the free squarer cycle
  logic        free_cycle;
  logic        tracked_seen;
  logic [23:0] early_i_hold;
  logic [23:0] early_q_hold;
  logic [23:0] late_i_hold;
  logic [23:0] late_q_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_cycle <= 1'b0;
      tracked_seen <= 1'b0;
      early_i_hold <= '0;
      early_q_hold <= '0;
      late_i_hold <= '0;
      late_q_hold <= '0;
      tracked_raw_i <= '0;
    end else begin
      free_cycle <= dump_any && dump_slot_now == 3'd4;
      if (slot_first) begin
        tracked_seen <= lane_dump[0];
      end
      if (lane0_first) begin
        early_i_hold <= dump_early_i;
        early_q_hold <= dump_early_q;
        late_i_hold <= dump_late_i;
        late_q_hold <= dump_late_q;
        tracked_raw_i <= dump_prompt_i[0];
      end
    end
  end

  // Each dump is scaled with one shift: the setting as it stands when slot 0 is scaled, held for slots 1 to 4 and
  // the free cycle.
  logic [3:0] dump_shift;
  logic [3:0] shift_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_shift <= 4'd6;
    end else if (slot_first) begin
      dump_shift <= shift_setting;
    end
  end

  assign shift_used = slot_first ? shift_setting : dump_shift;

  // scaling stage, lanes 0 and 1 take early and late in the free cycle
  logic [LANES-1:0][23:0] scale_in_i;
  logic [LANES-1:0][23:0] scale_in_q;
  logic [LANES-1:0][11:0] scaled_i;
  logic [LANES-1:0][11:0] scaled_q;
  logic                   scaled_valid;
  logic [2:0]             scaled_slot;
  logic [LANES-1:0]       scaled_lanes;
  logic                   scaled_free;

  always_comb begin
    scale_in_i = dump_prompt_i;
    scale_in_q = dump_prompt_q;
    if (free_cycle) begin
      scale_in_i[0] = early_i_hold;
      scale_in_q[0] = early_q_hold;
      scale_in_i[1] = late_i_hold;
      scale_in_q[1] = late_q_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
      scaled_valid <= 1'b0;
      scaled_slot <= '0;
      scaled_lanes <= '0;
      scaled_free <= 1'b0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        scaled_i[k] <= scale(scale_in_i[k], shift_used);
        scaled_q[k] <= scale(scale_in_q[k], shift_used);
      end
      scaled_valid <= dump_any;
      scaled_slot <= dump_slot_now;
      scaled_lanes <= lane_dump;
      scaled_free <= free_cycle && tracked_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_i <= '0;
      tracked_q <= '0;
    end else if (scaled_valid && scaled_slot == 3'd0 && scaled_lanes[0]) begin
      tracked_i <= scaled_i[0];
      tracked_q <= scaled_q[0];
    end
  end

  // squarer stage
  logic [LANES-1:0][23:0] power;
  logic                   power_valid;
  logic [2:0]             power_slot;
  logic [LANES-1:0]       power_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      power_valid <= 1'b0;
      power_slot <= '0;
      power_lanes <= '0;
      error_valid <= 1'b0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        power[k] <= 24'($signed(scaled_i[k]) * $signed(scaled_i[k])) + 24'($signed(scaled_q[k]) * $signed(scaled_q[k]));
      end
      power_valid <= scaled_valid;
      power_slot <= scaled_slot;
      power_lanes <= scaled_lanes;
      error_valid <= scaled_free;
    end
  end

  assign power_early = power[0];
  assign power_late = power[1];

  // tracked power and its two thresholds, shift and add over slots 1 to 4, with the ratios taken once with slot 0's
  // power
  logic [23:0] tracked_power;
  logic [27:0] sideband_limit;
  logic [27:0] slip_limit;
  logic [1:0]  ratio_bit;
  logic [3:0]  dump_sideband_ratio;
  logic [3:0]  dump_slip_ratio;

  assign ratio_bit = 2'(3'd4 - power_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_power <= '0;
      sideband_limit <= '0;
      slip_limit <= '0;
      dump_sideband_ratio <= 4'h8;
      dump_slip_ratio <= 4'hC;
    end else if (power_valid) begin
      if (power_slot == 3'd0) begin
        tracked_power <= power[0];
        sideband_limit <= '0;
        slip_limit <= '0;
        dump_sideband_ratio <= sideband_setting;
        dump_slip_ratio <= slip_setting;
      end else begin
        sideband_limit <= {sideband_limit[26:0], 1'b0} + (dump_sideband_ratio[ratio_bit] ? 28'(tracked_power) : 28'd0);
        slip_limit <= {slip_limit[26:0], 1'b0} + (dump_slip_ratio[ratio_bit] ? 28'(tracked_power) : 28'd0);
      end
    end
  end

  // maximum over offset hypotheses, lane pairs first
  logic [LANES-1:0][23:0] offset_power;
  logic [PAIRS-1:0][23:0] pair_max;
  logic                   pair_valid;
  logic                   pair_first;
  logic                   pair_last;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      offset_power[k] = (power_valid && power_lanes[k]) ? power[k] : 24'd0;
    end
    if (power_slot == 3'd0) begin
      offset_power[0] = 24'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_max <= '0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      for (int j = 0; j < PAIRS; j++) begin
        if (2 * j + 1 < LANES) begin
          pair_max[j] <= larger(offset_power[2 * j], offset_power[2 * j + 1]);
        end else begin
          pair_max[j] <= offset_power[2 * j];
        end
      end
      pair_valid <= power_valid;
      pair_first <= power_valid && power_slot == 3'd0;
      pair_last <= power_valid && power_slot == 3'd4;
    end
  end

  logic [3:0][23:0] candidate;
  logic [23:0]      offset_max;
  logic             offset_done;

  always_comb begin
    candidate = '0;
    for (int j = 0; j < PAIRS; j++) begin
      candidate[j] = pair_max[j];
    end
    candidate[3] = pair_first ? 24'd0 : offset_max;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_max <= '0;
      offset_done <= 1'b0;
    end else begin
      if (pair_valid) begin
        offset_max <= larger(larger(candidate[0], candidate[1]), larger(candidate[2], candidate[3]));
      end
      offset_done <= pair_last && tracked_seen;
    end
  end

  // larger of the early and late powers
  logic [23:0] early_late_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_late_max <= '0;
    end else if (error_valid) begin
      early_late_max <= larger(power[0], power[1]);
    end
  end

  // comparisons
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      flag_sideband <= 1'b0;
      flag_slip <= 1'b0;
    end else begin
      flag_valid <= offset_done;
      if (offset_done) begin
        flag_sideband <= {offset_max, 4'd0} > sideband_limit;
        flag_slip <= {early_late_max, 4'd0} > slip_limit;
      end
    end
  end

  assign busy = free_cycle | scaled_valid | power_valid | pair_valid | offset_done | flag_valid | scaled_free | error_valid;

endmodule
