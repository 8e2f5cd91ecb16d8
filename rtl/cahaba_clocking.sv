module cahaba_clocking #(
  parameter int LANES = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             adc_clk,
  input  wire             spi_sclk,
  input  wire             scan_mode,
  input  wire             datapath_reset,
  input  wire             capture_reset,
  input  wire [LANES-1:0] lane_active,
  input  wire             energy_enable,
  input  wire             stats_enable,
  input  wire             loops_enable,
  output wire             core_rst_n,
  output wire             datapath_rst_n,
  output wire             capture_rst_n,
  output wire             adc_rst_n,
  output wire             spi_rst_n,
  output wire             adc_clk_int,
  output wire             spi_clk_int,
  output wire [LANES-1:0] lane_clk,
  output wire             energy_clk,
  output wire             stats_clk,
  output wire             loops_clk,
  output wire             launch,
  output wire             fwd_clk,
  output wire [1:0]       scan_out
);

  // test clock muxes
  cahaba_clock_mux u_adc_clock_mux (
    .functional_clk(adc_clk),
    .test_clk(clk),
    .test_mode(scan_mode),
    .clk_out(adc_clk_int)
  );

  cahaba_clock_mux u_spi_clock_mux (
    .functional_clk(spi_sclk),
    .test_clk(clk),
    .test_mode(scan_mode),
    .clk_out(spi_clk_int)
  );

  // core reset synchronizer
  wire core_sync_n;

  cahaba_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(1'b1),
    .sync_out(core_sync_n)
  );

  // Every internal reset follows the pin in scan_mode, so that no flop of a chain is cleared by another one while it shifts.
  cahaba_reset_mux u_core_reset_mux (
    .functional_rst_n(core_sync_n),
    .test_rst_n(rst_n),
    .test_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  // domain resets from the control register
  logic datapath_run;
  logic capture_run;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_run <= 1'b0;
      capture_run <= 1'b0;
    end else begin
      datapath_run <= !datapath_reset;
      capture_run <= !capture_reset;
    end
  end

  cahaba_reset_mux u_datapath_reset_mux (
    .functional_rst_n(datapath_run),
    .test_rst_n(rst_n),
    .test_mode(scan_mode),
    .rst_n_out(datapath_rst_n)
  );

  cahaba_reset_mux u_capture_reset_mux (
    .functional_rst_n(capture_run),
    .test_rst_n(rst_n),
    .test_mode(scan_mode),
    .rst_n_out(capture_rst_n)
  );

  // adc reset, asserted by capture_rst_n and released on adc_clk
  wire adc_sync_n;

  cahaba_sync u_adc_reset_sync (
    .clk(adc_clk_int),
    .rst_n(capture_rst_n),
    .async_in(1'b1),
    .sync_out(adc_sync_n)
  );

  cahaba_reset_mux u_adc_reset_mux (
    .functional_rst_n(adc_sync_n),
    .test_rst_n(rst_n),
    .test_mode(scan_mode),
    .rst_n_out(adc_rst_n)
  );

  // spi_sclk runs only inside frames, so the spi logic takes the pin directly
  assign spi_rst_n = rst_n;

  // unit clock gates
  // The gates pass the clock while the datapath is held in reset, so that every gated flop takes its reset in a
  // two-state simulation too, where a reset that is low from time 0 gives no edge.
  wire datapath_held;

  assign datapath_held = !datapath_run;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    cahaba_clock_gate u_gate (
      .clk(clk),
      .enable(lane_active[lane] || datapath_held),
      .test_enable(scan_mode),
      .gated_clk(lane_clk[lane])
    );
  end

  cahaba_clock_gate u_energy_gate (
    .clk(clk),
    .enable(energy_enable || datapath_held),
    .test_enable(scan_mode),
    .gated_clk(energy_clk)
  );

  cahaba_clock_gate u_stats_gate (
    .clk(clk),
    .enable(stats_enable || datapath_held),
    .test_enable(scan_mode),
    .gated_clk(stats_clk)
  );

  cahaba_clock_gate u_loops_gate (
    .clk(clk),
    .enable(loops_enable || datapath_held),
    .test_enable(scan_mode),
    .gated_clk(loops_clk)
  );

  // forwarded clock divider
  // The phase leaves reset at 2, where the forwarded clock is low, so its first high period after reset is a full one.
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       fwd_clk_reg;
  logic       launch_reg;

  assign phase_next = phase + 2'd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 2'd2;
      fwd_clk_reg <= 1'b0;
      launch_reg <= 1'b0;
    end else begin
      phase <= phase_next;
      fwd_clk_reg <= !phase_next[1];
      launch_reg <= phase_next == 2'd0;
    end
  end

  assign fwd_clk = fwd_clk_reg;
  assign launch = launch_reg;

  // scan outputs
  // The tie-low inputs are placeholders, which the chain stitch rewires to the last flop of each chain.
  (* keep *) wire [1:0] scan_tail;

  assign scan_tail = 2'b00;

  sg13g2_and2_1 u_scan_out_0 (
    .A(scan_mode),
    .B(scan_tail[0]),
    .X(scan_out[0])
  );

  sg13g2_and2_1 u_scan_out_1 (
    .A(scan_mode),
    .B(scan_tail[1]),
    .X(scan_out[1])
  );

endmodule
