module cahaba_capture (
  input  wire       adc_clk_int,
  input  wire       adc_rst_n,
  input  wire       clk,
  input  wire       capture_rst_n,
  input  wire       scan_mode,
  input  wire       adc_valid,
  input  wire [9:0] adc_i,
  input  wire [9:0] adc_q,
  input  wire       take,
  input  wire       drain,
  output wire       fifo_valid,
  output wire [9:0] fifo_i,
  output wire [9:0] fifo_q,
  output wire       stream_break,
  output wire       overflow_event,
  output wire       drop_event
);

  // input registers
  logic       in_valid;
  logic [9:0] in_i;
  logic [9:0] in_q;

  always_ff @(posedge adc_clk_int or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      in_valid <= 1'b0;
      in_i <= '0;
      in_q <= '0;
    end else begin
      in_valid <= adc_valid;
      in_i <= adc_i;
      in_q <= adc_q;
    end
  end

  // fifo pointers
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] read_bin;
  logic [3:0] read_gray;

  // write side
  logic       drop_toggle;
  wire  [3:0] read_gray_sync;
  wire  [3:0] write_bin_next;
  wire        full;
  wire        write;

  cahaba_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk(adc_clk_int),
    .rst_n(adc_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write = in_valid && !full;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge adc_clk_int or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      drop_toggle <= 1'b0;
    end else begin
      if (write) begin
        write_bin <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
      if (in_valid && full) begin
        drop_toggle <= !drop_toggle;
      end
    end
  end

  // fifo words
  // Each word loads through its own clock gate instead of an enable mux per bit. The gates pass the clock during
  // reset, so that a two-state simulation, which sees no reset edge at time 0, still clears the words.
  wire [9:0] word_i [8];
  wire [9:0] word_q [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_word
    wire        word_clk;
    logic [9:0] value_i;
    logic [9:0] value_q;

    cahaba_clock_gate u_gate (
      .clk(adc_clk_int),
      .enable(!adc_rst_n || (write && write_bin[2:0] == 3'(slot))),
      .test_enable(scan_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge adc_rst_n) begin
      if (!adc_rst_n) begin
        value_i <= '0;
        value_q <= '0;
      end else begin
        value_i <= in_i;
        value_q <= in_q;
      end
    end

    assign word_i[slot] = value_i;
    assign word_q[slot] = value_q;
  end

  // read side
  wire  [3:0] write_gray_sync;
  wire  [3:0] read_bin_next;
  wire        pop;

  cahaba_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk(clk),
    .rst_n(capture_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  assign fifo_valid = write_gray_sync != read_gray;
  assign pop = fifo_valid && (take || drain);
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // The head word is read across the crossing without a register, because its slot was written at least two core cycles
  // before the synchronized write pointer shows it.
  assign fifo_i = word_i[read_bin[2:0]];
  assign fifo_q = word_q[read_bin[2:0]];

  // dropped samples
  wire  drop_sync;
  logic drop_seen;

  cahaba_sync u_drop_sync (
    .clk(clk),
    .rst_n(capture_rst_n),
    .async_in(drop_toggle),
    .sync_out(drop_sync)
  );

  always_ff @(posedge clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop_sync;
    end
  end

  assign overflow_event = drop_sync != drop_seen;
  assign drop_event = overflow_event;

  // stream monitor
  logic [3:0] write_seen;
  logic [3:0] gap;
  logic       break_reg;
  logic       armed;
  wire  [3:0] write_bin_sync;
  wire  [3:0] step;
  wire        stepped;
  wire        bad_step;
  wire        stall;

  assign write_bin_sync[3] = write_gray_sync[3];
  assign write_bin_sync[2] = write_bin_sync[3] ^ write_gray_sync[2];
  assign write_bin_sync[1] = write_bin_sync[2] ^ write_gray_sync[1];
  assign write_bin_sync[0] = write_bin_sync[1] ^ write_gray_sync[0];
  assign step = write_bin_sync - write_seen;
  assign stepped = step != 4'd0;
  assign bad_step = step > 4'd1;

  // A gap of more than 8 cycles breaks the stream once, and the count then rests at 9 until the pointer moves again.
  // The count starts at the first step after the capture reset, because the first sample needs longer than 8 cycles to cross.
  assign stall = armed && !stepped && gap == 4'd8;

  always_ff @(posedge clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      write_seen <= '0;
      gap <= '0;
      break_reg <= 1'b0;
      armed <= 1'b0;
    end else begin
      write_seen <= write_bin_sync;
      if (stepped) begin
        armed <= 1'b1;
        gap <= '0;
      end else if (gap != 4'd9) begin
        gap <= gap + 4'd1;
      end
      break_reg <= bad_step || stall || overflow_event;
    end
  end

  assign stream_break = break_reg;

endmodule
