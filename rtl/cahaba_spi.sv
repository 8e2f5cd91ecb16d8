module cahaba_spi (
  input  wire        spi_clk_int,
  input  wire        spi_rst_n,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  input  wire        scan_mode,
  output wire        spi_miso,
  output wire        frame_toggle,
  output wire [6:0]  frame_address,
  output wire [31:0] frame_data,
  output wire        read_toggle,
  output wire [6:0]  read_address,
  input  wire [31:0] read_data
);

  // spi_cs_n high clears the edge count and the miso shifter, except in scan_mode, where the pin reset alone holds them
  wire frame_rst_n;

  assign frame_rst_n = spi_rst_n && (scan_mode || !spi_cs_n);

  // edge count
  logic [5:0] edges;
  wire        command_edge;
  wire        load_edge;
  wire        last_edge;

  assign command_edge = edges == 6'd7;
  assign load_edge = edges == 6'd15;
  assign last_edge = edges == 6'd47;

  always_ff @(posedge spi_clk_int or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edges <= '0;
    end else if (edges != 6'd48) begin
      edges <= edges + 6'd1;
    end
  end

  // mosi shifter and command
  logic [30:0] shift;
  logic [7:0]  command;
  wire  [7:0]  command_next;

  assign command_next = {shift[6:0], spi_mosi};

  always_ff @(posedge spi_clk_int or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      shift <= '0;
      command <= '0;
    end else begin
      shift <= {shift[29:0], spi_mosi};
      if (command_edge) begin
        command <= command_next;
      end
    end
  end

  // held frame
  // Only the pin reset clears these, so that spi_cs_n rising right after the last edge cannot cut the crossing into clk.
  logic        write_toggle_reg;
  logic [6:0]  write_address_reg;
  logic [31:0] write_data_reg;
  logic        read_toggle_reg;
  logic [6:0]  read_address_reg;

  always_ff @(posedge spi_clk_int or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      write_toggle_reg <= 1'b0;
      write_address_reg <= '0;
      write_data_reg <= '0;
      read_toggle_reg <= 1'b0;
      read_address_reg <= '0;
    end else begin
      if (last_edge && !command[7]) begin
        write_toggle_reg <= !write_toggle_reg;
        write_address_reg <= command[6:0];
        write_data_reg <= {shift, spi_mosi};
      end
      if (command_edge && command_next[7]) begin
        read_toggle_reg <= !read_toggle_reg;
        read_address_reg <= command_next[6:0];
      end
    end
  end

  assign frame_toggle = write_toggle_reg;
  assign frame_address = write_address_reg;
  assign frame_data = write_data_reg;
  assign read_toggle = read_toggle_reg;
  assign read_address = read_address_reg;

  // miso shifter, launched on the rising edge
  logic [31:0] miso_shift;

  always_ff @(posedge spi_clk_int or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= '0;
    end else if (load_edge) begin
      miso_shift <= read_data;
    end else begin
      miso_shift <= {miso_shift[30:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[31];

endmodule
