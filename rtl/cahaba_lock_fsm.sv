module cahaba_lock_fsm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        launch,
  input  logic        flag_valid,
  input  logic        flag_sideband,
  input  logic        flag_slip,
  input  logic        update_done,
  input  logic        stats_valid,
  input  logic        window_good,
  input  logic        window_fail_sideband,
  input  logic        window_fail_error,
  input  logic        park_any,
  input  logic        loop_freeze,
  input  logic        stream_break,
  input  logic        stats_clear,
  input  logic        error_valid,
  input  logic [23:0] tracked_raw_i,
  input  logic [2:0]  bit_log2,
  input  logic        cmd_permit,
  input  logic [15:0] steer_word,
  input  logic        steer_valid,
  input  logic        false_lock_clear,
  output logic        locked,
  output logic        stats_restart,
  output logic        bit_sync,
  output logic        false_lock,
  output logic [15:0] steer_data,
  output logic        steer_strobe,
  output logic        cmd_data,
  output logic        cmd_valid,
  output logic        cmd_enable,
  output logic        stat_lock,
  output logic        stat_false_lock,
  output logic        stat_bit_sync
);

  // flag of the latest dump
  logic flag_known;
  logic flag_set;
  logic flag_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_known <= 1'b0;
      flag_set <= 1'b0;
      flag_fresh <= 1'b0;
    end else begin
      if (flag_valid) begin
        flag_known <= 1'b1;
        flag_set <= flag_sideband | flag_slip;
        flag_fresh <= 1'b1;
      end else if (error_valid) begin
        flag_known <= 1'b0;
      end
      if (update_done) begin
        flag_fresh <= 1'b0;
      end
    end
  end

  // lock state
  logic flag_drop;
  logic window_drop;
  logic window_false;
  logic leave;
  logic declare;

  assign flag_drop = locked && flag_valid && (flag_sideband || flag_slip);
  assign window_drop = locked && update_done && !window_good;
  assign window_false = window_drop && (window_fail_sideband || window_fail_error);
  assign leave = flag_drop || window_drop || (locked && (park_any || loop_freeze || stream_break));
  // An update that meets a restart in this cycle (one that the statistics take now, or one registered here in the
  // cycle before) is void and declares nothing.
  assign declare = !locked && update_done && stats_valid && window_good && flag_fresh && !flag_set && !park_any && !loop_freeze && !stream_break
    && !stats_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      stats_restart <= 1'b0;
    end else begin
      if (leave) begin
        locked <= 1'b0;
      end else if (declare) begin
        locked <= 1'b1;
      end
      stats_restart <= leave || stream_break;
    end
  end

  // sticky false lock, kept through a datapath reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      false_lock <= 1'b0;
    end else if (flag_drop || window_false) begin
      false_lock <= 1'b1;
    end else if (declare || false_lock_clear) begin
      false_lock <= 1'b0;
    end
  end

  // bits, each held until its dump's flag is known
  logic bit_ready;
  logic bit_value;
  logic boundary_found;

  cahaba_bit_sync u_bit_sync (
    .clk(clk),
    .rst_n(rst_n),
    .error_valid(error_valid),
    .tracked_raw_i(tracked_raw_i),
    .bit_log2(bit_log2),
    .bit_ready(bit_ready),
    .bit_value(bit_value),
    .boundary_found(boundary_found)
  );

  assign bit_sync = locked && boundary_found;

  logic bit_waiting;
  logic bit_held;
  logic cmd_pending;
  logic cmd_bit;
  logic steer_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_waiting <= 1'b0;
      bit_held <= 1'b0;
      cmd_pending <= 1'b0;
      cmd_bit <= 1'b0;
      steer_pending <= 1'b0;
    end else begin
      if (bit_ready) begin
        bit_waiting <= 1'b1;
        bit_held <= bit_value;
      end else if (bit_waiting && flag_known) begin
        bit_waiting <= 1'b0;
      end

      if (bit_waiting && flag_known && !flag_set && bit_sync && cmd_permit) begin
        cmd_pending <= 1'b1;
        cmd_bit <= bit_held;
      end else if (launch) begin
        cmd_pending <= 1'b0;
      end

      if (steer_valid) begin
        steer_pending <= 1'b1;
      end else if (launch) begin
        steer_pending <= 1'b0;
      end
    end
  end

  // forwarded outputs, loaded only in the launch phase
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      steer_data <= '0;
      steer_strobe <= 1'b0;
      cmd_data <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_enable <= 1'b0;
      stat_lock <= 1'b0;
      stat_false_lock <= 1'b0;
      stat_bit_sync <= 1'b0;
    end else if (launch) begin
      if (steer_pending) begin
        steer_data <= steer_word;
      end
      steer_strobe <= steer_pending;
      if (cmd_pending) begin
        cmd_data <= cmd_bit;
      end
      cmd_valid <= cmd_pending && locked && cmd_permit;
      cmd_enable <= locked && cmd_permit;
      stat_lock <= locked;
      stat_false_lock <= false_lock;
      stat_bit_sync <= bit_sync;
    end
  end

endmodule
