module drive_unit #(
  parameter int LANES = 3,
  parameter int SCAN_MODE = 0,
  parameter bit RESET_RULE = 1
) (
  input logic       rst_n,
  input logic       adc_clk,
  input logic       adc_valid,
  input logic [9:0] adc_i,
  input logic [9:0] adc_q,
  input logic       spi_sclk,
  input logic       spi_cs_n,
  input logic       spi_mosi,
  input logic       scan_en,
  input logic [1:0] scan_in,
  input logic       scan_mode_any
);

  // scan_mode is held at 0 (func) or 1 (shift), or with SCAN_MODE = 2 may change at any step
  logic scan_mode;

  assign scan_mode = SCAN_MODE == 2 ? scan_mode_any : SCAN_MODE == 1;

  // clk toggles on every solver step, so one clk cycle is two steps and no step stands still
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  logic [LANES-1:0] lane_clk;
  logic             datapath_rst_n;
  logic             take;
  logic             bcast_valid;
  logic [LANES-1:0] lane_clear;
  logic [LANES-1:0] hist_request;

  cahaba_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .adc_clk(adc_clk),
    .adc_valid(adc_valid),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .lane_clk(lane_clk),
    .datapath_rst_n(datapath_rst_n),
    .take(take),
    .bcast_valid(bcast_valid),
    .lane_clear(lane_clear),
    .hist_request(hist_request)
  );

  // where the survivor of bcast_code[2] shows the inverse of the true chip (formal/bcast_code.ys)
  logic flip;

  code_flip u_code_flip (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .take(take),
    .flip(flip)
  );

  // the rules of formal/lane_unit.sv, each clocked and reset as its lane is
  logic [LANES-1:0] allowed;
  logic [LANES-1:0] settled;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane_rules u_rules (
      .clk(lane_clk[k]),
      .rst_n(datapath_rst_n),
      .valid(bcast_valid),
      .clear(lane_clear[k]),
      .allowed(allowed[k]),
      .settled(settled[k])
    );
  end

  // values one step back, which a lane edge in this step samples
  logic             started = 1'b0;
  logic [LANES-1:0] lane_clk_before = '0;
  logic             rst_before = 1'b1;
  logic             valid_before;
  logic             flip_before;
  logic [LANES-1:0] clear_before;
  logic [LANES-1:0] allowed_before;
  logic [LANES-1:0] settled_before;
  logic [LANES-1:0] request_before;

  always @($global_clock) begin
    started <= 1'b1;
    lane_clk_before <= lane_clk;
    rst_before <= datapath_rst_n;
    valid_before <= bcast_valid;
    flip_before <= flip;
    clear_before <= lane_clear;
    allowed_before <= allowed;
    settled_before <= settled;
    request_before <= hist_request;
  end

  logic [LANES-1:0] tick;

  assign tick = lane_clk & ~lane_clk_before;

  // A register of the lane that has lost its reset holds a stale value from the fall of the lane's reset until a
  // lane edge inside the reset loads it. word_valid then loads 0, and hist_pending the request.
  logic [LANES-1:0] stale = '1;
  logic [LANES-1:0] stale_next;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (tick[k] && !rst_before) begin
        stale_next[k] = request_before[k];
      end else if (rst_before) begin
        stale_next[k] = 1'b1;
      end else begin
        stale_next[k] = stale[k];
      end
    end
  end

  always @($global_clock) begin
    stale <= stale_next;
  end

  initial assume (!rst_n);

  // gap, code, request and reset rules
  for (genvar k = 0; k < LANES; k++) begin : g_check
    always_comb begin
      if (started && tick[k] && datapath_rst_n) begin
        assert (!valid_before || allowed_before[k]);
        assert (!settled_before[k] || !flip_before);
      end
      if (started && tick[k] && !rst_before && RESET_RULE) begin
        assert (!request_before[k]);
      end
      if (started && datapath_rst_n && !rst_before && RESET_RULE) begin
        assert (!stale_next[k]);
      end
    end

    // the rules are exercised: a sample taken, a code check, a sample at a clear and a release at a lane edge
    always_comb begin
      if (started && tick[k] && datapath_rst_n) begin
        cover (valid_before);
        cover (settled_before[k]);
        cover (valid_before && clear_before[k]);
      end
      if (started && datapath_rst_n && !rst_before) begin
        cover (tick[k]);
      end
    end
  end

endmodule
