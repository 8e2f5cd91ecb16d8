module cahaba_regs #(
  parameter int LANES = 4
) (
  input  wire                         clk,
  input  wire                         core_rst_n,
  input  wire                         scan_mode,
  input  wire                         frame_toggle,
  input  wire [6:0]                   frame_address,
  input  wire [31:0]                  frame_data,
  input  wire                         read_toggle,
  input  wire [6:0]                   read_address,
  output wire [31:0]                  read_data,
  output wire                         datapath_reset,
  output wire                         capture_reset,
  output wire                         loop_freeze,
  output wire                         cmd_permit,
  output wire [LANES-1:0]             lane_park,
  output wire [9:0]                   code_length,
  output wire [9:0]                   code_taps,
  output wire [9:0]                   code_seed,
  output wire [31:0]                  code_rate,
  output wire [31:0]                  carrier_freq,
  output wire [3:0]                   window_log2,
  output wire                         window_write,
  output wire [2:0]                   bit_log2,
  output wire [3:0]                   sideband_ratio,
  output wire [3:0]                   slip_ratio,
  output wire [3:0]                   lock_ratio,
  output wire [3:0]                   error_ratio,
  output wire [3:0]                   energy_shift,
  output wire [31:0]                  min_power,
  output wire [3:0]                   kp,
  output wire [3:0]                   ki,
  output wire [4:0]                   code_gain,
  output wire [5*LANES-1:1][31:0]     offset_freq,
  input  wire                         locked,
  input  wire                         false_lock,
  input  wire                         bit_sync,
  input  wire                         stats_valid,
  output wire                         false_lock_clear,
  input  wire                         overflow_event,
  input  wire                         drop_event,
  input  wire                         stream_break,
  input  wire                         flag_valid,
  input  wire                         flag_sideband,
  input  wire                         flag_slip,
  input  wire [15:0]                  steer_word,
  input  wire                         sample_taken,
  input  wire [31:0]                  dump_count,
  input  wire [LANES-1:0]             lane_active,
  output wire [LANES-1:0]             hist_request,
  output wire                         hist_memory,
  output wire [7:0]                   hist_address,
  input  wire [LANES-1:0]             hist_done,
  input  wire [LANES-1:0][63:0]       hist_data
);

  localparam int OFFSETS = 5 * LANES;

  // frame and read requests from the spi clock
  wire  frame_sync;
  wire  read_sync;
  logic frame_seen;
  logic read_seen;
  wire  write_strobe;
  wire  read_strobe;

  cahaba_sync u_frame_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(frame_toggle),
    .sync_out(frame_sync)
  );

  cahaba_sync u_read_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(read_toggle),
    .sync_out(read_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      frame_seen <= frame_sync;
      read_seen <= read_sync;
    end
  end

  assign write_strobe = frame_sync != frame_seen;
  assign read_strobe = read_sync != read_seen;

  // address decode
  wire write_control;
  wire write_status;
  wire write_window;
  wire write_hist;

  assign write_control = write_strobe && frame_address == 7'h01;
  assign write_status = write_strobe && frame_address == 7'h02;
  assign write_window = write_strobe && frame_address == 7'h08;
  assign write_hist = write_strobe && frame_address == 7'h13;

  // clamps
  wire [9:0] length_clamped;
  wire [3:0] window_clamped;
  wire [2:0] bit_log2_clamped;

  assign length_clamped = frame_data[9:0] < 10'd15 ? 10'd15 : frame_data[9:0];
  assign window_clamped = frame_data[3:0] < 4'd4 ? 4'd4 : frame_data[3:0] > 4'd8 ? 4'd8 : frame_data[3:0];
  assign bit_log2_clamped = frame_data[2:0] > 3'd4 ? 3'd4 : frame_data[2:0];

  // configuration registers
  logic             datapath_reset_reg;
  logic             capture_reset_reg;
  logic             loop_freeze_reg;
  logic             cmd_permit_reg;
  logic [LANES-1:0] lane_park_reg;
  logic [9:0]       code_length_reg;
  logic [9:0]       code_taps_reg;
  logic [9:0]       code_seed_reg;
  logic [3:0]       window_reg;
  logic             window_write_reg;
  logic [2:0]       bit_log2_reg;
  logic [15:0]      ratios_reg;
  logic [3:0]       energy_shift_reg;
  logic [12:0]      loop_gains_reg;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_reset_reg <= 1'b1;
      capture_reset_reg <= 1'b1;
      loop_freeze_reg <= 1'b0;
      cmd_permit_reg <= 1'b0;
      lane_park_reg <= '0;
      code_length_reg <= 10'h3FF;
      code_taps_reg <= 10'h009;
      code_seed_reg <= 10'h3FF;
      window_reg <= 4'd4;
      window_write_reg <= 1'b0;
      bit_log2_reg <= '0;
      ratios_reg <= 16'h44C8;
      energy_shift_reg <= 4'd6;
      loop_gains_reg <= 13'h0814;
    end else begin
      window_write_reg <= write_window;
      if (write_control) begin
        datapath_reset_reg <= frame_data[0];
        capture_reset_reg <= frame_data[1];
        loop_freeze_reg <= frame_data[2];
        cmd_permit_reg <= frame_data[3];
        lane_park_reg <= frame_data[8 +: LANES];
      end
      if (write_strobe && frame_address == 7'h03) begin
        code_length_reg <= length_clamped;
      end
      if (write_strobe && frame_address == 7'h04) begin
        code_taps_reg <= frame_data[9:0];
      end
      if (write_strobe && frame_address == 7'h05) begin
        code_seed_reg <= frame_data[9:0];
      end
      if (write_window) begin
        window_reg <= window_clamped;
      end
      if (write_strobe && frame_address == 7'h09) begin
        bit_log2_reg <= bit_log2_clamped;
      end
      if (write_strobe && frame_address == 7'h0A) begin
        ratios_reg <= frame_data[15:0];
      end
      if (write_strobe && frame_address == 7'h0B) begin
        energy_shift_reg <= frame_data[3:0];
      end
      if (write_strobe && frame_address == 7'h0D) begin
        loop_gains_reg <= frame_data[12:0];
      end
    end
  end

  // wide registers
  // Each 32-bit register is written through its own clock gate, which replaces an enable mux on every bit.
  // The gates also pass the clock during reset, so that a two-state simulation, which sees no reset edge at time 0, still loads the reset values.
  localparam int WIDE = OFFSETS + 2;

  wire [31:0] wide_reg [WIDE];

  for (genvar w = 0; w < WIDE; w++) begin : g_wide
    localparam logic [6:0] ADDRESS = w == 0 ? 7'h06 : w == 1 ? 7'h07 : w == 2 ? 7'h0C : 7'(32 + w - 2);
    localparam logic [31:0] RESET = w == 0 ? 32'h20000000 : w == 2 ? 32'h00000100 : 32'h00000000;

    wire         write_clk;
    logic [31:0] value;

    cahaba_clock_gate u_gate (
      .clk(clk),
      .enable(!core_rst_n || (write_strobe && frame_address == ADDRESS)),
      .test_enable(scan_mode),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= RESET;
      end else begin
        value <= frame_data;
      end
    end

    assign wide_reg[w] = value;
  end

  assign datapath_reset = datapath_reset_reg;
  assign capture_reset = capture_reset_reg;
  assign loop_freeze = loop_freeze_reg;
  assign cmd_permit = cmd_permit_reg;
  assign lane_park = lane_park_reg;
  assign code_length = code_length_reg;
  assign code_taps = code_taps_reg;
  assign code_seed = code_seed_reg;
  assign code_rate = wide_reg[0];
  assign carrier_freq = wide_reg[1];
  assign window_log2 = window_reg;
  assign window_write = window_write_reg;
  assign bit_log2 = bit_log2_reg;
  assign sideband_ratio = ratios_reg[3:0];
  assign slip_ratio = ratios_reg[7:4];
  assign lock_ratio = ratios_reg[11:8];
  assign error_ratio = ratios_reg[15:12];
  assign energy_shift = energy_shift_reg;
  assign min_power = wide_reg[2];
  assign kp = loop_gains_reg[3:0];
  assign ki = loop_gains_reg[7:4];
  assign code_gain = loop_gains_reg[12:8];

  for (genvar g = 1; g < OFFSETS; g++) begin : g_offset
    assign offset_freq[g] = wide_reg[g + 2];
  end

  // sticky status bits, where an event in the cycle of a clearing write wins
  logic overflow_seen;
  logic break_seen;
  logic sideband_seen;
  logic slip_seen;
  logic false_lock_clear_reg;
  wire  capture_start;

  assign capture_start = write_control && frame_data[1] && !capture_reset_reg;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_seen <= 1'b0;
      break_seen <= 1'b0;
      sideband_seen <= 1'b0;
      slip_seen <= 1'b0;
      false_lock_clear_reg <= 1'b0;
    end else begin
      overflow_seen <= overflow_event || (overflow_seen && !(write_status && frame_data[4]));
      break_seen <= stream_break || capture_start || (break_seen && !(write_status && frame_data[5]));
      sideband_seen <= (flag_valid && flag_sideband) || (sideband_seen && !(write_status && frame_data[6]));
      slip_seen <= (flag_valid && flag_slip) || (slip_seen && !(write_status && frame_data[7]));
      false_lock_clear_reg <= write_status && frame_data[1];
    end
  end

  assign false_lock_clear = false_lock_clear_reg;

  // counters
  logic [31:0] sample_count;
  logic [15:0] drop_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_count <= '0;
      drop_count <= '0;
    end else begin
      if (datapath_reset_reg) begin
        sample_count <= '0;
      end else if (sample_taken) begin
        sample_count <= sample_count + 32'd1;
      end
      if (drop_event && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // history reads
  logic [11:0]      hist_ctrl;
  logic             hist_busy;
  logic             hist_ready;
  logic             hist_error;
  logic [7:0]       hist_dump;
  logic [63:0]      hist_word;
  wire              hist_clk;
  wire              hist_load;
  logic [LANES-1:0] request_reg;
  logic [LANES-1:0] new_select;
  logic [LANES-1:0] select;
  logic [63:0]      selected_data;
  wire              new_refused;
  wire              stopped;
  wire              served;

  always_comb begin
    selected_data = '0;
    for (int k = 0; k < LANES; k++) begin
      new_select[k] = frame_data[11:9] == 3'(k);
      select[k] = hist_ctrl[11:9] == 3'(k);
      if (select[k]) begin
        selected_data = selected_data | hist_data[k];
      end
    end
  end

  // A request to a lane whose clock is stopped, or stops while the request waits, ends at once with an error.
  assign new_refused = datapath_reset_reg || (new_select & (lane_park_reg | ~lane_active)) != '0 || new_select == '0;
  assign stopped = datapath_reset_reg || (select & (lane_park_reg | ~lane_active)) != '0;
  assign served = (select & hist_done) != '0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hist_ctrl <= '0;
      hist_busy <= 1'b0;
      hist_ready <= 1'b0;
      hist_error <= 1'b0;
      hist_dump <= '0;
      request_reg <= '0;
    end else begin
      request_reg <= '0;
      if (write_hist) begin
        hist_ctrl <= frame_data[11:0];
        hist_busy <= !new_refused;
        hist_ready <= new_refused;
        hist_error <= new_refused;
        if (!new_refused) begin
          request_reg <= new_select;
        end
      end else if (hist_busy && served) begin
        hist_busy <= 1'b0;
        hist_ready <= 1'b1;
        hist_dump <= dump_count[7:0];
      end else if (hist_busy && stopped) begin
        hist_busy <= 1'b0;
        hist_ready <= 1'b1;
        hist_error <= 1'b1;
      end
    end
  end

  // the word and the read data below load through clock gates, like the wide registers
  assign hist_load = !write_hist && hist_busy && served;

  cahaba_clock_gate u_hist_gate (
    .clk(clk),
    .enable(!core_rst_n || hist_load),
    .test_enable(scan_mode),
    .gated_clk(hist_clk)
  );

  always_ff @(posedge hist_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hist_word <= '0;
    end else begin
      hist_word <= selected_data;
    end
  end

  assign hist_request = request_reg;
  assign hist_memory = hist_ctrl[8];
  assign hist_address = hist_ctrl[7:0];

  // read data, held for the spi shifter
  logic [31:0] read_value;
  logic [31:0] read_data_reg;
  logic [5:0]  park_field;

  always_comb begin
    park_field = '0;
    park_field[LANES-1:0] = lane_park_reg;
    read_value = '0;
    case (read_address)
      7'h00: read_value = {16'hCA4B, 8'h01, 8'(LANES)};
      7'h01: read_value = {18'd0, park_field, 4'd0, cmd_permit_reg, loop_freeze_reg, capture_reset_reg, datapath_reset_reg};
      7'h02: read_value = {24'd0, slip_seen, sideband_seen, break_seen, overflow_seen, stats_valid, bit_sync, false_lock, locked};
      7'h03: read_value = {22'd0, code_length_reg};
      7'h04: read_value = {22'd0, code_taps_reg};
      7'h05: read_value = {22'd0, code_seed_reg};
      7'h06: read_value = wide_reg[0];
      7'h07: read_value = wide_reg[1];
      7'h08: read_value = {28'd0, window_reg};
      7'h09: read_value = {29'd0, bit_log2_reg};
      7'h0A: read_value = {16'd0, ratios_reg};
      7'h0B: read_value = {28'd0, energy_shift_reg};
      7'h0C: read_value = wide_reg[2];
      7'h0D: read_value = {19'd0, loop_gains_reg};
      7'h0E: read_value = {16'd0, steer_word};
      7'h10: read_value = sample_count;
      7'h11: read_value = dump_count;
      7'h12: read_value = {16'd0, drop_count};
      7'h13: read_value = {20'd0, hist_ctrl};
      7'h14: read_value = {16'd0, hist_dump, 5'd0, hist_error, hist_ready, hist_busy};
      7'h15: read_value = hist_word[31:0];
      7'h16: read_value = hist_word[63:32];
      default: read_value = '0;
    endcase
    for (int g = 1; g < OFFSETS; g++) begin
      if (read_address == 7'(32 + g)) begin
        read_value = wide_reg[g + 2];
      end
    end
  end

  wire read_clk;

  cahaba_clock_gate u_read_gate (
    .clk(clk),
    .enable(!core_rst_n || read_strobe),
    .test_enable(scan_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data_reg <= '0;
    end else begin
      read_data_reg <= read_value;
    end
  end

  assign read_data = read_data_reg;

endmodule
