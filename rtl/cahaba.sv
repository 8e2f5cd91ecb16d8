module cahaba (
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

  wire        core_clk;
  wire        core_rst_n;
  wire        core_adc_clk;
  wire        core_adc_valid;
  wire [9:0]  core_adc_i;
  wire [9:0]  core_adc_q;
  wire        core_spi_sclk;
  wire        core_spi_cs_n;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_fwd_clk;
  wire [15:0] core_steer_data;
  wire        core_steer_strobe;
  wire        core_cmd_data;
  wire        core_cmd_valid;
  wire        core_cmd_enable;
  wire        core_stat_lock;
  wire        core_stat_false_lock;
  wire        core_stat_bit_sync;
  wire        core_scan_mode;
  wire        core_scan_en;
  wire [1:0]  core_scan_in;
  wire [1:0]  core_scan_out;

  // west edge: adc bus
  cahaba_pad_in u_pad_adc_clk (.pad(adc_clk), .core(core_adc_clk));
  cahaba_pad_in u_pad_adc_valid (.pad(adc_valid), .core(core_adc_valid));

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_adc
    cahaba_pad_in u_pad_adc_i (.pad(adc_i[bit_index]), .core(core_adc_i[bit_index]));
    cahaba_pad_in u_pad_adc_q (.pad(adc_q[bit_index]), .core(core_adc_q[bit_index]));
  end

  cahaba_pad_supply #(.KIND("vdd")) u_pad_vdd_west ();
  cahaba_pad_supply #(.KIND("vss")) u_pad_vss_west ();
  cahaba_pad_supply #(.KIND("iovdd")) u_pad_iovdd_west ();
  cahaba_pad_supply #(.KIND("iovss")) u_pad_iovss_west ();

  // east edge: steering and forwarded clock
  cahaba_pad_out u_pad_fwd_clk (.core(core_fwd_clk), .pad(fwd_clk));
  cahaba_pad_out u_pad_steer_strobe (.core(core_steer_strobe), .pad(steer_strobe));

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_steer
    cahaba_pad_out u_pad_steer_data (.core(core_steer_data[bit_index]), .pad(steer_data[bit_index]));
  end

  cahaba_pad_supply #(.KIND("vdd")) u_pad_vdd_east ();
  cahaba_pad_supply #(.KIND("vss")) u_pad_vss_east ();
  cahaba_pad_supply #(.KIND("iovdd")) u_pad_iovdd_east_0 ();
  cahaba_pad_supply #(.KIND("iovss")) u_pad_iovss_east_0 ();
  cahaba_pad_supply #(.KIND("iovdd")) u_pad_iovdd_east_1 ();
  cahaba_pad_supply #(.KIND("iovss")) u_pad_iovss_east_1 ();

  // north edge: spi, command and status
  cahaba_pad_in u_pad_spi_sclk (.pad(spi_sclk), .core(core_spi_sclk));
  cahaba_pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(core_spi_cs_n));
  cahaba_pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(core_spi_mosi));
  cahaba_pad_out u_pad_spi_miso (.core(core_spi_miso), .pad(spi_miso));
  cahaba_pad_out u_pad_cmd_data (.core(core_cmd_data), .pad(cmd_data));
  cahaba_pad_out u_pad_cmd_valid (.core(core_cmd_valid), .pad(cmd_valid));
  cahaba_pad_out u_pad_cmd_enable (.core(core_cmd_enable), .pad(cmd_enable));
  cahaba_pad_out u_pad_stat_lock (.core(core_stat_lock), .pad(stat_lock));
  cahaba_pad_out u_pad_stat_false_lock (.core(core_stat_false_lock), .pad(stat_false_lock));
  cahaba_pad_out u_pad_stat_bit_sync (.core(core_stat_bit_sync), .pad(stat_bit_sync));

  cahaba_pad_supply #(.KIND("vdd")) u_pad_vdd_north ();
  cahaba_pad_supply #(.KIND("vss")) u_pad_vss_north ();
  cahaba_pad_supply #(.KIND("iovdd")) u_pad_iovdd_north ();
  cahaba_pad_supply #(.KIND("iovss")) u_pad_iovss_north ();

  // south edge: clock, reset and test
  cahaba_pad_in u_pad_clk (.pad(clk), .core(core_clk));
  cahaba_pad_in u_pad_rst_n (.pad(rst_n), .core(core_rst_n));
  cahaba_pad_in u_pad_scan_mode (.pad(scan_mode), .core(core_scan_mode));
  cahaba_pad_in u_pad_scan_en (.pad(scan_en), .core(core_scan_en));

  for (genvar chain = 0; chain < 2; chain++) begin : g_scan
    cahaba_pad_in u_pad_scan_in (.pad(scan_in[chain]), .core(core_scan_in[chain]));
    cahaba_pad_out u_pad_scan_out (.core(core_scan_out[chain]), .pad(scan_out[chain]));
  end

  cahaba_pad_supply #(.KIND("vdd")) u_pad_vdd_south ();
  cahaba_pad_supply #(.KIND("vss")) u_pad_vss_south ();
  cahaba_pad_supply #(.KIND("iovdd")) u_pad_iovdd_south ();
  cahaba_pad_supply #(.KIND("iovss")) u_pad_iovss_south ();

  cahaba_core u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .adc_clk(core_adc_clk),
    .adc_valid(core_adc_valid),
    .adc_i(core_adc_i),
    .adc_q(core_adc_q),
    .spi_sclk(core_spi_sclk),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .fwd_clk(core_fwd_clk),
    .steer_data(core_steer_data),
    .steer_strobe(core_steer_strobe),
    .cmd_data(core_cmd_data),
    .cmd_valid(core_cmd_valid),
    .cmd_enable(core_cmd_enable),
    .stat_lock(core_stat_lock),
    .stat_false_lock(core_stat_false_lock),
    .stat_bit_sync(core_stat_bit_sync),
    .scan_mode(core_scan_mode),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out)
  );

endmodule
