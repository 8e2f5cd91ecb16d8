module cahaba_lock_stats #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic [LANES-1:0]       word_valid,
  input  logic [LANES-1:0][63:0] word_prompt,
  input  logic [LANES-1:0][63:0] old_prompt,
  input  logic [63:0]            word_error,
  input  logic [63:0]            old_error,
  input  logic [LANES-1:0]       lane_active,
  input  logic [3:0]             window_log2,
  input  logic                   restart,
  input  logic                   hold_zero,
  input  logic [31:0]            min_power,
  input  logic [3:0]             lock_ratio,
  input  logic [3:0]             error_ratio,
  output logic                   update_done,
  output logic                   stats_valid,
  output logic                   window_good,
  output logic                   window_fail_sideband,
  output logic                   window_fail_error,
  output logic                   busy
);

  localparam int ENTRIES = 5 * LANES + 1;
  localparam int LANE_BITS = $clog2(LANES + 1);
  localparam logic [LANE_BITS-1:0] ERROR_LANE = LANE_BITS'(LANES);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    ADD,
    TEST,
    SUBTRACT
  } phase_t;

  function automatic logic [41:0] decode(input logic [5:0] mantissa_i, input logic [5:0] mantissa_q, input logic [3:0] exponent);
    logic [11:0] magnitude;
    magnitude = 12'($signed(mantissa_i) * $signed(mantissa_i)) + 12'($signed(mantissa_q) * $signed(mantissa_q));
    return 42'(magnitude) << {exponent, 1'b0};
  endfunction

  logic restart_any;

  assign restart_any = restart | hold_zero;

  // sequencer state
  phase_t               phase;
  logic                 walking;
  logic [LANE_BITS-1:0] pick_lane;
  logic [2:0]           pick_slot;
  logic                 pick_last;
  logic [3:0]           test_step;
  logic                 pending;
  logic [LANES-1:0]     pending_lanes;
  logic [LANES-1:0]     lanes_used;
  logic [7:0]           fill_count;
  logic                 ring_zero;
  logic                 power_ok;
  logic                 error_ok;
  logic                 sideband_ok;
  logic [7:0]           window_last;

  assign pick_last = pick_lane == ERROR_LANE;
  assign window_last = 8'((9'd1 << window_log2) - 9'd1);

  // word fields of the picked hypothesis
  logic [63:0] picked_word;
  logic [5:0]  picked_i;
  logic [5:0]  picked_q;
  logic        picked_used;
  logic        picked_offset;

  always_comb begin
    picked_word = (phase == SUBTRACT) ? old_error : word_error;
    picked_used = lanes_used[0];
    for (int k = 0; k < LANES; k++) begin
      if (pick_lane == LANE_BITS'(k)) begin
        picked_word = (phase == SUBTRACT) ? old_prompt[k] : word_prompt[k];
        picked_used = lanes_used[k];
      end
    end
    case (pick_slot)
      3'd1: picked_i = picked_word[17:12];
      3'd2: picked_i = picked_word[29:24];
      3'd3: picked_i = picked_word[41:36];
      3'd4: picked_i = picked_word[53:48];
      default: picked_i = picked_word[5:0];
    endcase
    case (pick_slot)
      3'd1: picked_q = picked_word[23:18];
      3'd2: picked_q = picked_word[35:30];
      3'd3: picked_q = picked_word[47:42];
      3'd4: picked_q = picked_word[59:54];
      default: picked_q = picked_word[11:6];
    endcase
    picked_offset = !pick_last && (pick_lane != '0 || pick_slot != 3'd0);
  end

  // decode pipeline, two steps ahead of the ring
  logic        field_valid;
  logic        field_used;
  logic        field_last;
  logic [5:0]  field_i;
  logic [5:0]  field_q;
  logic [3:0]  field_exponent;
  logic        power_valid;
  logic        power_last;
  logic [41:0] power_value;
  logic        decoding;

  assign decoding = walking && (phase == ADD || phase == SUBTRACT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_used <= 1'b0;
      field_last <= 1'b0;
      field_i <= '0;
      field_q <= '0;
      field_exponent <= '0;
      power_valid <= 1'b0;
      power_last <= 1'b0;
      power_value <= '0;
    end else begin
      field_valid <= decoding && !restart_any;
      field_used <= picked_used;
      field_last <= pick_last;
      field_i <= picked_i;
      field_q <= picked_q;
      field_exponent <= picked_word[63:60];
      power_valid <= field_valid && !restart_any;
      power_last <= field_last;
      power_value <= field_used ? decode(field_i, field_q, field_exponent) : 42'd0;
    end
  end

  // window sums in a ring that steps only when an entry passes the head
  logic                      ring_clk;
  logic                      ring_enable;
  logic                      revolving;
  logic [ENTRIES-1:0][49:0]  sums;
  logic [49:0]               head_next;

  assign revolving = walking && phase == TEST;
  assign ring_enable = power_valid || revolving || phase == CLEAR;

  always_comb begin
    if (phase == CLEAR) begin
      head_next = '0;
    end else if (!power_valid) begin
      head_next = sums[0];
    end else if (phase == SUBTRACT) begin
      head_next = sums[0] - 50'(power_value);
    end else begin
      head_next = sums[0] + 50'(power_value);
    end
  end

  cahaba_clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_enable),
    .test_enable(scan_mode),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        sums[i] <= sums[i + 1];
      end
      sums[ENTRIES-1] <= head_next;
    end
  end

  // window test, one comparator against a shift-and-add product
  // The ratios are taken once, as the test begins, and held through its steps.
  logic [53:0] product;
  logic [49:0] compared;
  logic        below;
  logic [3:0]  ratio;
  logic [1:0]  ratio_index;
  logic [3:0]  test_lock_ratio;
  logic [3:0]  test_error_ratio;

  assign compared = (test_step == 4'd6) ? sums[ENTRIES-1] : sums[0];
  assign below = {compared, 4'd0} < product;
  assign ratio = (test_step < 4'd6) ? test_error_ratio : test_lock_ratio;
  assign ratio_index = (test_step < 4'd6) ? 2'(4'd5 - test_step) : 2'(4'd10 - test_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (phase == TEST && !revolving) begin
      if (test_step == 4'd0) begin
        product <= {2'd0, min_power, 20'd0};
      end else if (test_step == 4'd1 || test_step == 4'd6) begin
        product <= '0;
      end else begin
        product <= {product[52:0], 1'b0} + (ratio[ratio_index] ? {4'd0, sums[0]} : 54'd0);
      end
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      walking <= 1'b0;
      pick_lane <= '0;
      pick_slot <= '0;
      test_step <= '0;
      pending <= 1'b0;
      pending_lanes <= '0;
      lanes_used <= '0;
      fill_count <= '0;
      stats_valid <= 1'b0;
      ring_zero <= 1'b1;
      power_ok <= 1'b0;
      error_ok <= 1'b0;
      sideband_ok <= 1'b0;
      update_done <= 1'b0;
      window_good <= 1'b0;
      window_fail_sideband <= 1'b0;
      window_fail_error <= 1'b0;
      test_lock_ratio <= 4'h4;
      test_error_ratio <= 4'h4;
    end else begin
      update_done <= 1'b0;

      // walk the entries in ring order
      if (walking) begin
        if (pick_last) begin
          walking <= 1'b0;
          pick_lane <= '0;
        end else if (pick_slot == 3'd4) begin
          pick_slot <= '0;
          pick_lane <= pick_lane + 1'b1;
        end else begin
          pick_slot <= pick_slot + 1'b1;
        end
      end

      if (|word_valid) begin
        pending <= 1'b1;
        pending_lanes <= word_valid & lane_active;
      end

      case (phase)
        IDLE: begin
          if (pending) begin
            pending <= 1'b0;
            lanes_used <= pending_lanes;
            ring_zero <= 1'b0;
            walking <= 1'b1;
            phase <= ADD;
          end
        end
        CLEAR: begin
          if (pick_last) begin
            ring_zero <= 1'b1;
            phase <= IDLE;
          end
        end
        ADD: begin
          if (power_valid && power_last) begin
            if (!stats_valid) begin
              if (fill_count == window_last) begin
                stats_valid <= 1'b1;
              end else begin
                fill_count <= fill_count + 1'b1;
              end
            end
            test_step <= '0;
            test_lock_ratio <= lock_ratio;
            test_error_ratio <= error_ratio;
            phase <= TEST;
          end
        end
        TEST: begin
          if (!revolving) begin
            test_step <= test_step + 1'b1;
          end
          if (test_step == 4'd1) begin
            power_ok <= !below;
          end
          if (test_step == 4'd6) begin
            error_ok <= below;
          end
          if (test_step == 4'd10) begin
            sideband_ok <= 1'b1;
            walking <= 1'b1;
          end
          if (revolving && picked_offset && picked_used && !below) begin
            sideband_ok <= 1'b0;
          end
          if (revolving && pick_last) begin
            update_done <= 1'b1;
            window_good <= stats_valid && power_ok && error_ok && sideband_ok;
            window_fail_sideband <= stats_valid && !sideband_ok;
            window_fail_error <= stats_valid && !error_ok;
            walking <= stats_valid;
            phase <= stats_valid ? SUBTRACT : IDLE;
          end
        end
        SUBTRACT: begin
          if (power_valid && power_last) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      // a restart or frozen loops empty the window, and the sums are zeroed by one pass of the ring
      if (restart_any) begin
        pending <= 1'b0;
        fill_count <= '0;
        stats_valid <= 1'b0;
        window_good <= 1'b0;
        window_fail_sideband <= 1'b0;
        window_fail_error <= 1'b0;
        update_done <= 1'b0;
        if (phase != CLEAR && !ring_zero) begin
          phase <= CLEAR;
          walking <= 1'b1;
          pick_lane <= '0;
          pick_slot <= '0;
        end else if (phase != CLEAR) begin
          phase <= IDLE;
          walking <= 1'b0;
          pick_lane <= '0;
          pick_slot <= '0;
        end
      end
    end
  end

  assign busy = pending || phase != IDLE;

endmodule
