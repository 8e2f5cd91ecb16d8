`ifndef CAHABA_LANES
`define CAHABA_LANES 3
`endif

module cahaba_core #(
  parameter int LANES = `CAHABA_LANES
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        adc_clk,
  input  wire        adc_valid,
  input  wire [9:0]  adc_i,
  input  wire [9:0]  adc_q,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        fwd_clk,
  output wire [15:0] steer_data,
  output wire        steer_strobe,
  output wire        cmd_data,
  output wire        cmd_valid,
  output wire        cmd_enable,
  output wire        stat_lock,
  output wire        stat_false_lock,
  output wire        stat_bit_sync,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out
);

  // clocks and resets
  wire             core_rst_n;
  wire             datapath_rst_n;
  wire             capture_rst_n;
  wire             adc_rst_n;
  wire             spi_rst_n;
  wire             adc_clk_int;
  wire             spi_clk_int;
  wire [LANES-1:0] lane_clk;
  wire             energy_clk;
  wire             stats_clk;
  wire             loops_clk;
  wire             launch;

  // register file fields
  wire                     datapath_reset;
  wire                     capture_reset;
  wire                     loop_freeze;
  wire                     cmd_permit;
  wire [LANES-1:0]         lane_park;
  wire [9:0]               code_length;
  wire [9:0]               code_taps;
  wire [9:0]               code_seed;
  wire [31:0]              code_rate;
  wire [31:0]              carrier_freq;
  wire [3:0]               window_log2;
  wire                     window_write;
  wire [2:0]               bit_log2;
  wire [3:0]               sideband_ratio;
  wire [3:0]               slip_ratio;
  wire [3:0]               lock_ratio;
  wire [3:0]               error_ratio;
  wire [3:0]               energy_shift;
  wire [31:0]              min_power;
  wire [3:0]               kp;
  wire [3:0]               ki;
  wire [4:0]               code_gain;
  wire [5*LANES-1:1][31:0] offset_freq;
  wire                     false_lock_clear;

  // capture
  wire       take;
  wire       drain;
  wire       fifo_valid;
  wire [9:0] fifo_i;
  wire [9:0] fifo_q;
  wire       capture_break;
  wire       overflow_event;
  wire       drop_event;

  // code and carrier
  wire        chip_early;
  wire        chip_prompt;
  wire        chip_late;
  wire        period_last;
  wire        bcast_valid;
  wire [9:0]  bcast_i;
  wire [9:0]  bcast_q;
  wire [7:0]  bcast_phase;
  wire [2:0]  bcast_code;
  wire        bcast_last;
  wire        bcast_first;
  wire [7:0]  bcast_dump_index;
  wire [LANES-1:0] lane_active;
  wire [LANES-1:0] lane_clear;
  wire        loops_active;
  wire        any_lane_active;
  wire        sample_taken;
  wire [31:0] dump_count;

  // lanes
  wire [LANES-1:0][4:0][31:0] lane_offset;
  wire [LANES-1:0]            dump_valid;
  wire [LANES-1:0][2:0]       dump_slot;
  wire [LANES-1:0][23:0]      dump_prompt_i;
  wire [LANES-1:0][23:0]      dump_prompt_q;
  wire [LANES-1:0][23:0]      dump_early_i;
  wire [LANES-1:0][23:0]      dump_early_q;
  wire [LANES-1:0][23:0]      dump_late_i;
  wire [LANES-1:0][23:0]      dump_late_q;
  wire [LANES-1:0]            word_valid;
  wire [LANES-1:0][63:0]      word_prompt;
  wire [LANES-1:0][63:0]      word_error;
  wire [LANES-1:0][63:0]      old_prompt;
  wire [LANES-1:0][63:0]      old_error;
  wire [LANES-1:0]            hist_request;
  wire                        hist_memory;
  wire [7:0]                  hist_address;
  wire [LANES-1:0]            hist_done;
  wire [LANES-1:0][63:0]      hist_data;

  // energy, loops, statistics and lock
  wire        flag_valid;
  wire        flag_sideband;
  wire        flag_slip;
  wire [11:0] tracked_i;
  wire [11:0] tracked_q;
  wire [23:0] power_early;
  wire [23:0] power_late;
  wire [23:0] tracked_raw_i;
  wire        error_valid;
  wire [15:0] steer_word;
  wire        steer_valid;
  wire [31:0] correction;
  wire        correction_valid;
  wire        stats_restart;
  wire        update_done;
  wire        stats_valid;
  wire        window_good;
  wire        window_fail_sideband;
  wire        window_fail_error;
  wire        locked;
  wire        bit_sync;
  wire        false_lock;

  // spi
  wire        frame_toggle;
  wire [6:0]  frame_address;
  wire [31:0] frame_data;
  wire        read_toggle;
  wire [6:0]  read_address;
  wire [31:0] read_data;

  // Units that finish a dump after their enable falls hold their own gates open until they are idle.
  wire energy_busy;
  wire loops_busy;
  wire stats_busy;
  wire energy_enable;
  wire stats_enable;
  wire loops_enable;

  assign energy_enable = any_lane_active || energy_busy;
  assign stats_enable = any_lane_active || stats_busy;
  assign loops_enable = loops_active || loops_busy;

  cahaba_clocking #(.LANES(LANES)) u_clocking (
    .clk(clk),
    .rst_n(rst_n),
    .adc_clk(adc_clk),
    .spi_sclk(spi_sclk),
    .scan_mode(scan_mode),
    .datapath_reset(datapath_reset),
    .capture_reset(capture_reset),
    .lane_active(lane_active),
    .energy_enable(energy_enable),
    .stats_enable(stats_enable),
    .loops_enable(loops_enable),
    .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .capture_rst_n(capture_rst_n),
    .adc_rst_n(adc_rst_n),
    .spi_rst_n(spi_rst_n),
    .adc_clk_int(adc_clk_int),
    .spi_clk_int(spi_clk_int),
    .lane_clk(lane_clk),
    .energy_clk(energy_clk),
    .stats_clk(stats_clk),
    .loops_clk(loops_clk),
    .launch(launch),
    .fwd_clk(fwd_clk),
    .scan_out(scan_out)
  );

  // The read side discards samples whenever no lane runs, so a park that has taken effect never fills the fifo.
  assign drain = datapath_reset || !any_lane_active;

  cahaba_capture u_capture (
    .adc_clk_int(adc_clk_int),
    .adc_rst_n(adc_rst_n),
    .clk(clk),
    .capture_rst_n(capture_rst_n),
    .scan_mode(scan_mode),
    .adc_valid(adc_valid),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .take(take),
    .drain(drain),
    .fifo_valid(fifo_valid),
    .fifo_i(fifo_i),
    .fifo_q(fifo_q),
    .stream_break(capture_break),
    .overflow_event(overflow_event),
    .drop_event(drop_event)
  );

  cahaba_pn_gen u_pn_gen (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .core_rst_n(core_rst_n),
    .advance(take),
    .code_length(code_length),
    .code_taps(code_taps),
    .code_seed(code_seed),
    .code_rate(code_rate),
    .correction(correction),
    .correction_valid(correction_valid),
    .chip_early(chip_early),
    .chip_prompt(chip_prompt),
    .chip_late(chip_late),
    .period_last(period_last)
  );

  cahaba_nco #(.LANES(LANES)) u_nco (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .fifo_valid(fifo_valid),
    .fifo_i(fifo_i),
    .fifo_q(fifo_q),
    .carrier_freq(carrier_freq),
    .chip_early(chip_early),
    .chip_prompt(chip_prompt),
    .chip_late(chip_late),
    .period_last(period_last),
    .lane_park(lane_park),
    .loop_freeze(loop_freeze),
    .take(take),
    .bcast_valid(bcast_valid),
    .bcast_i(bcast_i),
    .bcast_q(bcast_q),
    .bcast_phase(bcast_phase),
    .bcast_code(bcast_code),
    .bcast_last(bcast_last),
    .bcast_first(bcast_first),
    .bcast_dump_index(bcast_dump_index),
    .lane_active(lane_active),
    .lane_clear(lane_clear),
    .loops_active(loops_active),
    .any_lane_active(any_lane_active),
    .sample_taken(sample_taken),
    .dump_done(),
    .dump_count(dump_count)
  );

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar h = 0; h < 5; h++) begin : g_slot
      if (k == 0 && h == 0) begin : g_tracked
        assign lane_offset[k][h] = '0;
      end else begin : g_offset
        assign lane_offset[k][h] = offset_freq[5*k+h];
      end
    end

    cahaba_lane #(.LANE(k)) u_lane (
      .clk(lane_clk[k]),
      .rst_n(datapath_rst_n),
      .scan_mode(scan_mode),
      .bcast_valid(bcast_valid),
      .bcast_i(bcast_i),
      .bcast_q(bcast_q),
      .bcast_phase(bcast_phase),
      .bcast_code(bcast_code),
      .bcast_last(bcast_last),
      .bcast_first(bcast_first),
      .bcast_dump_index(bcast_dump_index),
      .offset_freq(lane_offset[k]),
      .lane_clear(lane_clear[k]),
      .window_log2(window_log2),
      .hist_request(hist_request[k]),
      .hist_memory(hist_memory),
      .hist_address(hist_address),
      .dump_valid(dump_valid[k]),
      .dump_slot(dump_slot[k]),
      .dump_prompt_i(dump_prompt_i[k]),
      .dump_prompt_q(dump_prompt_q[k]),
      .dump_early_i(dump_early_i[k]),
      .dump_early_q(dump_early_q[k]),
      .dump_late_i(dump_late_i[k]),
      .dump_late_q(dump_late_q[k]),
      .word_valid(word_valid[k]),
      .word_prompt(word_prompt[k]),
      .word_error(word_error[k]),
      .old_prompt(old_prompt[k]),
      .old_error(old_error[k]),
      .word_index(),
      .hist_done(hist_done[k]),
      .hist_data(hist_data[k])
    );
  end

  cahaba_energy #(.LANES(LANES)) u_energy (
    .clk(energy_clk),
    .rst_n(datapath_rst_n),
    .dump_valid(dump_valid),
    .dump_slot(dump_slot),
    .dump_prompt_i(dump_prompt_i),
    .dump_prompt_q(dump_prompt_q),
    .dump_early_i(dump_early_i[0]),
    .dump_early_q(dump_early_q[0]),
    .dump_late_i(dump_late_i[0]),
    .dump_late_q(dump_late_q[0]),
    .lane_active(lane_active),
    .energy_shift(energy_shift),
    .sideband_ratio(sideband_ratio),
    .slip_ratio(slip_ratio),
    .flag_valid(flag_valid),
    .flag_sideband(flag_sideband),
    .flag_slip(flag_slip),
    .tracked_i(tracked_i),
    .tracked_q(tracked_q),
    .power_early(power_early),
    .power_late(power_late),
    .tracked_raw_i(tracked_raw_i),
    .error_valid(error_valid),
    .busy(energy_busy)
  );

  cahaba_loops u_loops (
    .clk(loops_clk),
    .rst_n(datapath_rst_n),
    .error_valid(error_valid),
    .tracked_i(tracked_i),
    .tracked_q(tracked_q),
    .power_early(power_early),
    .power_late(power_late),
    .kp(kp),
    .ki(ki),
    .code_gain(code_gain),
    .loops_active(loops_active),
    .steer_word(steer_word),
    .steer_valid(steer_valid),
    .correction(correction),
    .correction_valid(correction_valid),
    .busy(loops_busy)
  );

  // statistics restart on loss of lock, stream breaks, a write of the window and the unparking of a lane
  wire stats_clear;

  assign stats_clear = stats_restart || window_write || lane_clear != '0;

  cahaba_lock_stats #(.LANES(LANES)) u_lock_stats (
    .clk(stats_clk),
    .rst_n(datapath_rst_n),
    .scan_mode(scan_mode),
    .word_valid(word_valid),
    .word_prompt(word_prompt),
    .old_prompt(old_prompt),
    .word_error(word_error[0]),
    .old_error(old_error[0]),
    .lane_active(lane_active),
    .window_log2(window_log2),
    .restart(stats_clear),
    .hold_zero(loop_freeze),
    .min_power(min_power),
    .lock_ratio(lock_ratio),
    .error_ratio(error_ratio),
    .update_done(update_done),
    .stats_valid(stats_valid),
    .window_good(window_good),
    .window_fail_sideband(window_fail_sideband),
    .window_fail_error(window_fail_error),
    .busy(stats_busy)
  );

  // A lane counts as parked from the write of its park until its unpark has taken effect, and a held capture reset
  // is a stream break as long as it lasts.
  wire park_any;
  wire stream_break;

  assign park_any = lane_park != '0 || lane_active != '1;
  assign stream_break = capture_break || capture_reset;

  cahaba_lock_fsm u_lock_fsm (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .core_rst_n(core_rst_n),
    .launch(launch),
    .flag_valid(flag_valid),
    .flag_sideband(flag_sideband),
    .flag_slip(flag_slip),
    .update_done(update_done),
    .stats_valid(stats_valid),
    .window_good(window_good),
    .window_fail_sideband(window_fail_sideband),
    .window_fail_error(window_fail_error),
    .park_any(park_any),
    .loop_freeze(loop_freeze),
    .stream_break(stream_break),
    .stats_clear(stats_clear),
    .error_valid(error_valid),
    .tracked_raw_i(tracked_raw_i),
    .bit_log2(bit_log2),
    .cmd_permit(cmd_permit),
    .steer_word(steer_word),
    .steer_valid(steer_valid),
    .false_lock_clear(false_lock_clear),
    .locked(locked),
    .stats_restart(stats_restart),
    .bit_sync(bit_sync),
    .false_lock(false_lock),
    .steer_data(steer_data),
    .steer_strobe(steer_strobe),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_enable(cmd_enable),
    .stat_lock(stat_lock),
    .stat_false_lock(stat_false_lock),
    .stat_bit_sync(stat_bit_sync)
  );

  cahaba_spi u_spi (
    .spi_clk_int(spi_clk_int),
    .spi_rst_n(spi_rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .scan_mode(scan_mode),
    .spi_miso(spi_miso),
    .frame_toggle(frame_toggle),
    .frame_address(frame_address),
    .frame_data(frame_data),
    .read_toggle(read_toggle),
    .read_address(read_address),
    .read_data(read_data)
  );

  cahaba_regs #(.LANES(LANES)) u_regs (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .frame_toggle(frame_toggle),
    .frame_address(frame_address),
    .frame_data(frame_data),
    .read_toggle(read_toggle),
    .read_address(read_address),
    .read_data(read_data),
    .datapath_reset(datapath_reset),
    .capture_reset(capture_reset),
    .loop_freeze(loop_freeze),
    .cmd_permit(cmd_permit),
    .lane_park(lane_park),
    .code_length(code_length),
    .code_taps(code_taps),
    .code_seed(code_seed),
    .code_rate(code_rate),
    .carrier_freq(carrier_freq),
    .window_log2(window_log2),
    .window_write(window_write),
    .bit_log2(bit_log2),
    .sideband_ratio(sideband_ratio),
    .slip_ratio(slip_ratio),
    .lock_ratio(lock_ratio),
    .error_ratio(error_ratio),
    .energy_shift(energy_shift),
    .min_power(min_power),
    .kp(kp),
    .ki(ki),
    .code_gain(code_gain),
    .offset_freq(offset_freq),
    .locked(locked),
    .false_lock(false_lock),
    .bit_sync(bit_sync),
    .stats_valid(stats_valid),
    .false_lock_clear(false_lock_clear),
    .overflow_event(overflow_event),
    .drop_event(drop_event),
    .stream_break(capture_break),
    .flag_valid(flag_valid),
    .flag_sideband(flag_sideband),
    .flag_slip(flag_slip),
    .steer_word(steer_word),
    .sample_taken(sample_taken),
    .dump_count(dump_count),
    .lane_active(lane_active),
    .hist_request(hist_request),
    .hist_memory(hist_memory),
    .hist_address(hist_address),
    .hist_done(hist_done),
    .hist_data(hist_data)
  );

endmodule
