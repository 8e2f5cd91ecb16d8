module cahaba_lane #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             bcast_valid,
  input  logic [9:0]       bcast_i,
  input  logic [9:0]       bcast_q,
  input  logic [7:0]       bcast_phase,
  input  logic [2:0]       bcast_code,
  input  logic             bcast_last,
  input  logic             bcast_first,
  input  logic [7:0]       bcast_dump_index,
  input  logic [4:0][31:0] offset_freq,
  input  logic             lane_clear,
  input  logic [3:0]       window_log2,
  input  logic             hist_request,
  input  logic             hist_memory,
  input  logic [7:0]       hist_address,
  output logic             dump_valid,
  output logic [2:0]       dump_slot,
  output logic [23:0]      dump_prompt_i,
  output logic [23:0]      dump_prompt_q,
  output logic [23:0]      dump_early_i,
  output logic [23:0]      dump_early_q,
  output logic [23:0]      dump_late_i,
  output logic [23:0]      dump_late_q,
  output logic             word_valid,
  output logic [63:0]      word_prompt,
  output logic [63:0]      word_error,
  output logic [63:0]      old_prompt,
  output logic [63:0]      old_error,
  output logic [7:0]       word_index,
  output logic             hist_done,
  output logic [63:0]      hist_data
);

  // fan-out register, loaded every cycle
  logic       fan_valid;
  logic       fan_first;
  logic       fan_last;
  logic [7:0] fan_phase;
  logic [9:0] fan_i;
  logic [9:0] fan_q;
  logic [2:0] fan_code;
  logic [7:0] fan_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fan_valid <= 1'b0;
      fan_first <= 1'b0;
      fan_last <= 1'b0;
      fan_phase <= '0;
      fan_i <= '0;
      fan_q <= '0;
      fan_code <= '0;
      fan_index <= '0;
    end else begin
      fan_valid <= bcast_valid;
      fan_first <= bcast_first;
      fan_last <= bcast_last;
      fan_phase <= bcast_phase;
      fan_i <= bcast_i;
      fan_q <= bcast_q;
      fan_code <= bcast_code;
      fan_index <= bcast_dump_index;
    end
  end

  // after a clear the lane waits for the first sample of a period. Samples before it still run through
  // the pipeline with zero data, so that their period writes an all-zero word and raises no valid.
  logic primed;
  logic live_next;
  logic live;

  assign live_next = bcast_first || (primed && !lane_clear);
  assign live = fan_first || primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (lane_clear) begin
      primed <= 1'b0;
    end else if (fan_valid && fan_first) begin
      primed <= 1'b1;
    end
  end

  // slot steps: step[j] marks the cycle j after the fan-out register took a sample
  logic [8:1] step;
  logic [8:0] slot_step;

  assign slot_step = {step, fan_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (lane_clear) begin
      step <= '0;
    end else begin
      step <= slot_step[7:0];
    end
  end

  // offset frequency of the next stage-1 slot
  logic [4:0]  frequency_select;
  logic [31:0] frequency_next;
  logic [31:0] frequency;

  assign frequency_select[0] = bcast_valid && live_next;
  assign frequency_select[4:1] = slot_step[3:0] & {4{live}};

  always_comb begin
    frequency_next = '0;
    for (int h = 0; h < 5; h++) begin
      frequency_next = frequency_next | (offset_freq[h] & {32{frequency_select[h]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else begin
      frequency <= frequency_next;
    end
  end

  // bank position: the banks stay in place, and at_head marks the bank that holds the slot at the head of
  // the schedule in this cycle. It steps on every lane edge, so bank b holds the slot that a ring stepped on the
  // same edges would hold at position (b - s) modulo 5, where s counts the steps. The tail (last written) is the
  // bank one behind the head, and the dump register's bank two behind.
  logic [4:0] at_head;
  logic [4:0] at_head_next;
  logic [4:0] at_tail;
  logic [4:0] at_dump;

  assign at_head_next = {at_head[3:0], at_head[4]};
  assign at_tail = {at_head[0], at_head[4:1]};
  assign at_dump = {at_head[1:0], at_head[4:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_head <= 5'b00001;
    end else begin
      at_head <= at_head_next;
    end
  end

  // stage 1: phase index and offset phase advance
  // each slot's offset phase stays in its own phase bank, which takes a clock only in the cycle in which stage 1
  // advances its slot, or in which it is cleared. While fresh is set, or in a cleared lane's first cycle, the head
  // reads as zero, so every bank restarts from zero within five cycles.
  logic              fresh;
  logic              phase_zero;
  logic [4:0]        phase_enable;
  logic [4:0]        phase_clk;
  logic [4:0][31:0]  phase_bank;
  logic [31:0]       phase_selected;
  logic [31:0]       phase_head;
  logic [31:0]       phase_next;
  logic [7:0]        phase_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (lane_clear) begin
      fresh <= 1'b1;
    end else if (slot_step[3] && live) begin
      fresh <= 1'b0;
    end
  end

  always_comb begin
    phase_selected = '0;
    for (int b = 0; b < 5; b++) begin
      phase_selected = phase_selected | (phase_bank[b] & {32{at_head[b]}});
    end
  end

  assign phase_head = phase_zero ? 32'd0 : phase_selected;
  assign phase_next = phase_head + frequency;

  // the enables are decoded a cycle ahead; in reset they are set, so that every bank takes its reset on a clock
  // edge too, and the first edge after reset writes zero, since the head and the frequency are zero then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_zero <= 1'b0;
      phase_enable <= '1;
      phase_index <= '0;
    end else begin
      phase_zero <= fresh || lane_clear;
      phase_enable <= at_head_next & {5{(|frequency_select) || fresh || lane_clear}};
      phase_index <= fan_phase + phase_head[31:24];
    end
  end

  for (genvar b = 0; b < 5; b++) begin : g_phase_bank
    cahaba_clock_gate u_gate (
      .clk(clk),
      .enable(phase_enable[b]),
      .test_enable(scan_mode),
      .gated_clk(phase_clk[b])
    );

    always_ff @(posedge phase_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        phase_bank[b] <= '0;
      end else begin
        phase_bank[b] <= phase_next;
      end
    end
  end

  // stage 2: cosine and sine, zero in idle cycles
  logic [7:0] cosine_table;
  logic [7:0] sine_table;
  logic [7:0] cosine;
  logic [7:0] sine;
  logic       stage_2_valid;

  assign stage_2_valid = |slot_step[5:1];

  cahaba_sine_table u_cosine (
    .phase(phase_index + 8'd64),
    .sine(cosine_table)
  );

  cahaba_sine_table u_sine (
    .phase(phase_index),
    .sine(sine_table)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= cosine_table & {8{stage_2_valid}};
      sine <= sine_table & {8{stage_2_valid}};
    end
  end

  // sample and taps held for stages 3 to 5, because the fan-out register moves on after stage 1
  logic [9:0] hold_i;
  logic [9:0] hold_q;
  logic [2:0] hold_code;
  logic       hold_first;
  logic       hold_last;
  logic       hold_live;
  logic [2:0] tap_code;
  logic       tap_first;
  logic       tap_last;
  logic       tap_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_i <= '0;
      hold_q <= '0;
      hold_code <= '0;
      hold_first <= 1'b0;
      hold_last <= 1'b0;
      hold_live <= 1'b0;
    end else if (slot_step[1]) begin
      hold_i <= fan_i & {10{live}};
      hold_q <= fan_q & {10{live}};
      hold_code <= fan_code;
      hold_first <= fan_first;
      hold_last <= fan_last;
      hold_live <= live;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_code <= '0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      tap_live <= 1'b0;
    end else if (slot_step[3]) begin
      tap_code <= hold_code;
      tap_first <= hold_first;
      tap_last <= hold_last;
      tap_live <= hold_live;
    end
  end

  // stage 3: products, each coefficient taken as a signed upper and an unsigned lower nibble
  // stage 4 adds the eight narrow products, which balances the two stages.
  logic signed [13:0] product_ic_high;
  logic signed [13:0] product_ic_low;
  logic signed [13:0] product_qs_high;
  logic signed [13:0] product_qs_low;
  logic signed [13:0] product_qc_high;
  logic signed [13:0] product_qc_low;
  logic signed [13:0] product_is_high;
  logic signed [13:0] product_is_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic_high <= '0;
      product_ic_low <= '0;
      product_qs_high <= '0;
      product_qs_low <= '0;
      product_qc_high <= '0;
      product_qc_low <= '0;
      product_is_high <= '0;
      product_is_low <= '0;
    end else begin
      product_ic_high <= signed'(hold_i) * signed'(cosine[7:4]);
      product_ic_low <= signed'(hold_i) * signed'({1'b0, cosine[3:0]});
      product_qs_high <= signed'(hold_q) * signed'(sine[7:4]);
      product_qs_low <= signed'(hold_q) * signed'({1'b0, sine[3:0]});
      product_qc_high <= signed'(hold_q) * signed'(cosine[7:4]);
      product_qc_low <= signed'(hold_q) * signed'({1'b0, cosine[3:0]});
      product_is_high <= signed'(hold_i) * signed'(sine[7:4]);
      product_is_low <= signed'(hold_i) * signed'({1'b0, sine[3:0]});
    end
  end

  // stage 4: rotated sample, arithmetic shift by 7
  logic signed [17:0] rotated_i_full;
  logic signed [17:0] rotated_q_full;
  logic [10:0]        rotated_i;
  logic [10:0]        rotated_q;

  assign rotated_i_full = (18'(product_ic_high) <<< 4) + 18'(product_ic_low) + (18'(product_qs_high) <<< 4) + 18'(product_qs_low);
  assign rotated_q_full = (18'(product_qc_high) <<< 4) + 18'(product_qc_low) - (18'(product_is_high) <<< 4) - 18'(product_is_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_i <= rotated_i_full[17:7];
      rotated_q <= rotated_q_full[17:7];
    end
  end

  // stage 5: accumulator banks, early, prompt and late for I and Q
  // each slot's six accumulators stay in its own bank, which takes a clock only in the cycle in which stage 5
  // may change its slot: while a rotated sample is in flight or the slot restarts. The sums are never cleared
  // after a dump: the first sample of the next period reads the head as zero.
  localparam int EARLY_I = 0;
  localparam int EARLY_Q = 1;
  localparam int PROMPT_I = 2;
  localparam int PROMPT_Q = 3;
  localparam int LATE_I = 4;
  localparam int LATE_Q = 5;

  logic [4:0][5:0][23:0] bank;
  logic [4:0]            bank_enable;
  logic [4:0]            bank_clk;
  logic [5:0][23:0]      head;
  logic [5:0][23:0]      tail;
  logic [5:0][23:0]      dump;
  logic [5:0][23:0]      ring_next;
  logic                  stage_5_valid;
  logic                  restart;
  logic                  restart_next;
  logic                  restart_tap;
  logic                  cosine_live;
  logic                  product_live;

  assign stage_5_valid = |slot_step[8:4];

  // registered, for the cycle ahead, to keep the gate off the adder path
  always_comb begin
    if (slot_step[3]) begin
      restart_tap = hold_first || !hold_live;
    end else begin
      restart_tap = tap_first || !tap_live;
    end
  end

  assign restart_next = !lane_clear && (|slot_step[7:3]) && restart_tap;

  // a rotated sample can differ from zero only three cycles after stage 2 ran, whatever a clear does to the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      cosine_live <= 1'b0;
      product_live <= 1'b0;
      bank_enable <= '1;
    end else begin
      restart <= restart_next;
      cosine_live <= stage_2_valid;
      product_live <= cosine_live;
      bank_enable <= at_head_next & {5{product_live || restart_next}};
    end
  end

  // the selections of the head, the tail and the dump register, each by its own one-hot select
  always_comb begin
    head = '0;
    tail = '0;
    dump = '0;
    for (int b = 0; b < 5; b++) begin
      head = head | (bank[b] & {144{at_head[b]}});
      tail = tail | (bank[b] & {144{at_tail[b]}});
      dump = dump | (bank[b] & {144{at_dump[b]}});
    end
  end

  always_comb begin
    for (int t = 0; t < 6; t++) begin
      logic [23:0] operand;
      logic [23:0] addend;
      logic        chip;
      operand = restart ? 24'd0 : head[t];
      chip = tap_code[2 - t / 2];
      addend = (t % 2 == 0) ? 24'(signed'(rotated_i)) : 24'(signed'(rotated_q));
      ring_next[t] = operand + (addend ^ {24{chip}}) + {23'd0, chip};
    end
  end

  for (genvar b = 0; b < 5; b++) begin : g_bank
    cahaba_clock_gate u_gate (
      .clk(clk),
      .enable(bank_enable[b]),
      .test_enable(scan_mode),
      .gated_clk(bank_clk[b])
    );

    always_ff @(posedge bank_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        bank[b] <= '0;
      end else begin
        bank[b] <= ring_next;
      end
    end
  end

  // dump register: the bank two behind the head, so it holds slot h one cycle after its last sum
  assign dump_early_i = dump[EARLY_I];
  assign dump_early_q = dump[EARLY_Q];
  assign dump_prompt_i = dump[PROMPT_I];
  assign dump_prompt_q = dump[PROMPT_Q];
  assign dump_late_i = dump[LATE_I];
  assign dump_late_q = dump[LATE_Q];

  // dump sequence, counted from the cycle in which slot 0's final sum sits at the tail
  logic        tail_valid;
  logic        tail_start;
  logic        quiet;
  logic [13:1] sequence_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_start <= 1'b0;
      quiet <= 1'b0;
      sequence_step <= '0;
      dump_valid <= 1'b0;
      dump_slot <= '0;
      word_valid <= 1'b0;
    end else if (lane_clear) begin
      tail_valid <= 1'b0;
      tail_start <= 1'b0;
      sequence_step <= '0;
      dump_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      tail_valid <= stage_5_valid && tap_last;
      tail_start <= slot_step[4] && tap_last;
      if (slot_step[4] && tap_last) begin
        quiet <= !tap_live;
      end
      sequence_step <= {sequence_step[12:1], tail_start};
      dump_valid <= tail_valid && !quiet;
      if (tail_start) begin
        dump_slot <= '0;
      end else begin
        dump_slot <= dump_slot + 3'd1;
      end
      word_valid <= sequence_step[10] && !quiet;
    end
  end

  // block scaling: the exponent collects at the tail, the mantissas are taken at the head
  logic [24:0] tail_error_i;
  logic [24:0] tail_error_q;
  logic [24:0] head_error_i;
  logic [24:0] head_error_q;
  logic        scale_shift;

  assign tail_error_i = {tail[EARLY_I][23], tail[EARLY_I]} - {tail[LATE_I][23], tail[LATE_I]};
  assign tail_error_q = {tail[EARLY_Q][23], tail[EARLY_Q]} - {tail[LATE_Q][23], tail[LATE_Q]};
  assign head_error_i = {head[EARLY_I][23], head[EARLY_I]} - {head[LATE_I][23], head[LATE_I]};
  assign head_error_q = {head[EARLY_Q][23], head[EARLY_Q]} - {head[LATE_Q][23], head[LATE_Q]};
  assign scale_shift = |sequence_step[9:5];

  cahaba_block_scaler u_scale_prompt (
    .clk(clk),
    .rst_n(rst_n),
    .tail_valid(tail_valid),
    .tail_start(tail_start),
    .tail_i(tail[PROMPT_I]),
    .tail_q(tail[PROMPT_Q]),
    .head_i(head[PROMPT_I]),
    .head_q(head[PROMPT_Q]),
    .shift(scale_shift),
    .word(word_prompt)
  );

  cahaba_block_scaler u_scale_error (
    .clk(clk),
    .rst_n(rst_n),
    .tail_valid(tail_valid),
    .tail_start(tail_start),
    .tail_i(tail_error_i[24:1]),
    .tail_q(tail_error_q[24:1]),
    .head_i(head_error_i[24:1]),
    .head_q(head_error_q[24:1]),
    .shift(scale_shift),
    .word(word_error)
  );

  // memory port: dump write, then the prefetch of the word that the next dump retires
  logic       write_now;
  logic       prefetch_now;
  logic [7:0] window_size;
  logic [7:0] prefetch_address;
  logic       hist_pending;
  logic       hist_issue;
  logic       hist_issued;
  logic       hist_wait;
  logic       hist_select;
  logic       port_enable;
  logic       port_write;
  logic [7:0] port_address;

  assign write_now = sequence_step[9];
  assign prefetch_now = sequence_step[10];
  assign window_size = 8'd1 << window_log2;
  assign prefetch_address = fan_index + 8'd1 - window_size;
  assign hist_issue = hist_pending && !write_now && !prefetch_now && !hist_issued && !hist_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
    end else begin
      port_enable <= (write_now || prefetch_now || hist_issue) && !lane_clear;
      port_write <= write_now && !lane_clear;
      if (write_now) begin
        port_address <= fan_index;
      end else if (prefetch_now) begin
        port_address <= prefetch_address;
      end else begin
        port_address <= hist_address;
      end
    end
  end

  // a request that arrives while another waits replaces it, since the address is read at issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_pending <= 1'b0;
      hist_issued <= 1'b0;
      hist_wait <= 1'b0;
      hist_done <= 1'b0;
      hist_select <= 1'b0;
    end else if (lane_clear) begin
      hist_pending <= hist_request;
      hist_issued <= 1'b0;
      hist_wait <= 1'b0;
      hist_done <= 1'b0;
    end else begin
      hist_pending <= hist_request || (hist_pending && !hist_issue);
      hist_issued <= hist_issue;
      hist_wait <= hist_issued;
      hist_done <= hist_wait;
      if (hist_issue) begin
        hist_select <= hist_memory;
      end
    end
  end

  logic [63:0] read_prompt;
  logic [63:0] read_error;

  cahaba_sram u_sram_prompt (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data(word_prompt),
    .read_data(read_prompt)
  );

  cahaba_sram u_sram_error (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data(word_error),
    .read_data(read_error)
  );

  // read data goes straight into the capture flops
  logic [63:0] capture_prompt;
  logic [63:0] capture_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_prompt <= '0;
      capture_error <= '0;
    end else begin
      capture_prompt <= read_prompt;
      capture_error <= read_error;
    end
  end

  // prefetched words, loaded only by the prefetch and held until the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_prompt <= '0;
      old_error <= '0;
    end else if (sequence_step[13]) begin
      old_prompt <= capture_prompt;
      old_error <= capture_error;
    end
  end

  assign hist_data = hist_select ? capture_error : capture_prompt;

  // the fan-out index moves to the next dump two cycles after word_valid
  assign word_index = fan_index;

endmodule
