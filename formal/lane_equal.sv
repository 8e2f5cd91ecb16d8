module lane_equal (
  input logic             clk,
  input logic             rst_n,
  input logic             bcast_valid,
  input logic [9:0]       bcast_i,
  input logic [9:0]       bcast_q,
  input logic [7:0]       bcast_phase,
  input logic [2:0]       bcast_code,
  input logic             bcast_last,
  input logic             bcast_first,
  input logic [7:0]       bcast_dump_index,
  input logic [4:0][31:0] offset_freq,
  input logic             lane_clear,
  input logic [3:0]       window_log2,
  input logic             hist_request,
  input logic             hist_memory,
  input logic [7:0]       hist_address,
  input logic [63:0]      read_prompt,
  input logic [63:0]      read_error
);

  // both lanes on one clock, reset and set of inputs, in functional mode
  logic        release_dump_valid;
  logic [2:0]  release_dump_slot;
  logic [23:0] release_dump_prompt_i;
  logic [23:0] release_dump_prompt_q;
  logic [23:0] release_dump_early_i;
  logic [23:0] release_dump_early_q;
  logic [23:0] release_dump_late_i;
  logic [23:0] release_dump_late_q;
  logic        release_word_valid;
  logic [63:0] release_word_prompt;
  logic [63:0] release_word_error;
  logic [63:0] release_old_prompt;
  logic [63:0] release_old_error;
  logic [7:0]  release_word_index;
  logic        release_hist_done;
  logic [63:0] release_hist_data;

  cahaba_lane_release #(.LANE(0)) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .bcast_valid(bcast_valid),
    .bcast_i(bcast_i),
    .bcast_q(bcast_q),
    .bcast_phase(bcast_phase),
    .bcast_code(bcast_code),
    .bcast_last(bcast_last),
    .bcast_first(bcast_first),
    .bcast_dump_index(bcast_dump_index),
    .offset_freq(offset_freq),
    .lane_clear(lane_clear),
    .window_log2(window_log2),
    .hist_request(hist_request),
    .hist_memory(hist_memory),
    .hist_address(hist_address),
    .dump_valid(release_dump_valid),
    .dump_slot(release_dump_slot),
    .dump_prompt_i(release_dump_prompt_i),
    .dump_prompt_q(release_dump_prompt_q),
    .dump_early_i(release_dump_early_i),
    .dump_early_q(release_dump_early_q),
    .dump_late_i(release_dump_late_i),
    .dump_late_q(release_dump_late_q),
    .word_valid(release_word_valid),
    .word_prompt(release_word_prompt),
    .word_error(release_word_error),
    .old_prompt(release_old_prompt),
    .old_error(release_old_error),
    .word_index(release_word_index),
    .hist_done(release_hist_done),
    .hist_data(release_hist_data)
  );

  logic        new_dump_valid;
  logic [2:0]  new_dump_slot;
  logic [23:0] new_dump_prompt_i;
  logic [23:0] new_dump_prompt_q;
  logic [23:0] new_dump_early_i;
  logic [23:0] new_dump_early_q;
  logic [23:0] new_dump_late_i;
  logic [23:0] new_dump_late_q;
  logic        new_word_valid;
  logic [63:0] new_word_prompt;
  logic [63:0] new_word_error;
  logic [63:0] new_old_prompt;
  logic [63:0] new_old_error;
  logic [7:0]  new_word_index;
  logic        new_hist_done;
  logic [63:0] new_hist_data;

  cahaba_lane #(.LANE(0)) u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .bcast_valid(bcast_valid),
    .bcast_i(bcast_i),
    .bcast_q(bcast_q),
    .bcast_phase(bcast_phase),
    .bcast_code(bcast_code),
    .bcast_last(bcast_last),
    .bcast_first(bcast_first),
    .bcast_dump_index(bcast_dump_index),
    .offset_freq(offset_freq),
    .lane_clear(lane_clear),
    .window_log2(window_log2),
    .hist_request(hist_request),
    .hist_memory(hist_memory),
    .hist_address(hist_address),
    .dump_valid(new_dump_valid),
    .dump_slot(new_dump_slot),
    .dump_prompt_i(new_dump_prompt_i),
    .dump_prompt_q(new_dump_prompt_q),
    .dump_early_i(new_dump_early_i),
    .dump_early_q(new_dump_early_q),
    .dump_late_i(new_dump_late_i),
    .dump_late_q(new_dump_late_q),
    .word_valid(new_word_valid),
    .word_prompt(new_word_prompt),
    .word_error(new_word_error),
    .old_prompt(new_old_prompt),
    .old_error(new_old_error),
    .word_index(new_word_index),
    .hist_done(new_hist_done),
    .hist_data(new_hist_data)
  );

  // shared memory read data (formal/sram_shared.sv)
  assign u_release.u_sram_prompt.free_data = read_prompt;
  assign u_new.u_sram_prompt.free_data = read_prompt;
  assign u_release.u_sram_error.free_data = read_error;
  assign u_new.u_sram_error.free_data = read_error;

  // outputs
  always_comb begin
    out_dump_valid: assert (new_dump_valid == release_dump_valid);
    out_dump_slot: assert (new_dump_slot == release_dump_slot);
    out_dump_prompt_i: assert (new_dump_prompt_i == release_dump_prompt_i);
    out_dump_prompt_q: assert (new_dump_prompt_q == release_dump_prompt_q);
    out_dump_early_i: assert (new_dump_early_i == release_dump_early_i);
    out_dump_early_q: assert (new_dump_early_q == release_dump_early_q);
    out_dump_late_i: assert (new_dump_late_i == release_dump_late_i);
    out_dump_late_q: assert (new_dump_late_q == release_dump_late_q);
    out_word_valid: assert (new_word_valid == release_word_valid);
    out_word_prompt: assert (new_word_prompt == release_word_prompt);
    out_word_error: assert (new_word_error == release_word_error);
    out_old_prompt: assert (new_old_prompt == release_old_prompt);
    out_old_error: assert (new_old_error == release_old_error);
    out_word_index: assert (new_word_index == release_word_index);
    out_hist_done: assert (new_hist_done == release_hist_done);
    out_hist_data: assert (new_hist_data == release_hist_data);
  end

  // memory pins
  always_comb begin
    prompt_enable: assert (u_new.u_sram_prompt.enable == u_release.u_sram_prompt.enable);
    prompt_write: assert (u_new.u_sram_prompt.write == u_release.u_sram_prompt.write);
    prompt_address: assert (u_new.u_sram_prompt.address == u_release.u_sram_prompt.address);
    prompt_write_data: assert (u_new.u_sram_prompt.write_data == u_release.u_sram_prompt.write_data);
    error_enable: assert (u_new.u_sram_error.enable == u_release.u_sram_error.enable);
    error_write: assert (u_new.u_sram_error.write == u_release.u_sram_error.write);
    error_address: assert (u_new.u_sram_error.address == u_release.u_sram_error.address);
    error_write_data: assert (u_new.u_sram_error.write_data == u_release.u_sram_error.write_data);
  end

  // registers that both lanes have
  always_comb begin
    same_fan: assert ({u_new.fan_valid, u_new.fan_first, u_new.fan_last, u_new.fan_phase, u_new.fan_i, u_new.fan_q, u_new.fan_code, u_new.fan_index}
      == {u_release.fan_valid, u_release.fan_first, u_release.fan_last, u_release.fan_phase, u_release.fan_i, u_release.fan_q, u_release.fan_code, u_release.fan_index});
    same_primed: assert (u_new.primed == u_release.primed);
    same_step: assert (u_new.step == u_release.step);
    same_frequency: assert (u_new.frequency == u_release.frequency);
    same_fresh: assert (u_new.fresh == u_release.fresh);
    same_phase_index: assert (u_new.phase_index == u_release.phase_index);
    same_cosine: assert ({u_new.cosine, u_new.sine} == {u_release.cosine, u_release.sine});
    same_hold: assert ({u_new.hold_i, u_new.hold_q, u_new.hold_code, u_new.hold_first, u_new.hold_last, u_new.hold_live}
      == {u_release.hold_i, u_release.hold_q, u_release.hold_code, u_release.hold_first, u_release.hold_last, u_release.hold_live});
    same_tap: assert ({u_new.tap_code, u_new.tap_first, u_new.tap_last, u_new.tap_live}
      == {u_release.tap_code, u_release.tap_first, u_release.tap_last, u_release.tap_live});
    same_product: assert ({u_new.product_ic_high, u_new.product_ic_low, u_new.product_qs_high, u_new.product_qs_low,
      u_new.product_qc_high, u_new.product_qc_low, u_new.product_is_high, u_new.product_is_low}
      == {u_release.product_ic_high, u_release.product_ic_low, u_release.product_qs_high, u_release.product_qs_low,
      u_release.product_qc_high, u_release.product_qc_low, u_release.product_is_high, u_release.product_is_low});
    same_rotated: assert ({u_new.rotated_i, u_new.rotated_q} == {u_release.rotated_i, u_release.rotated_q});
    same_restart: assert (u_new.restart == u_release.restart);
    same_sequence: assert ({u_new.tail_valid, u_new.tail_start, u_new.quiet, u_new.sequence_step}
      == {u_release.tail_valid, u_release.tail_start, u_release.quiet, u_release.sequence_step});
    same_scale_prompt: assert ({u_new.u_scale_prompt.exponent, u_new.u_scale_prompt.value_i, u_new.u_scale_prompt.value_q, u_new.u_scale_prompt.word}
      == {u_release.u_scale_prompt.exponent, u_release.u_scale_prompt.value_i, u_release.u_scale_prompt.value_q, u_release.u_scale_prompt.word});
    same_scale_error: assert ({u_new.u_scale_error.exponent, u_new.u_scale_error.value_i, u_new.u_scale_error.value_q, u_new.u_scale_error.word}
      == {u_release.u_scale_error.exponent, u_release.u_scale_error.value_i, u_release.u_scale_error.value_q, u_release.u_scale_error.word});
    same_port: assert ({u_new.port_enable, u_new.port_write, u_new.port_address} == {u_release.port_enable, u_release.port_write, u_release.port_address});
    same_hist: assert ({u_new.hist_pending, u_new.hist_issued, u_new.hist_wait, u_new.hist_done, u_new.hist_select}
      == {u_release.hist_pending, u_release.hist_issued, u_release.hist_wait, u_release.hist_done, u_release.hist_select});
    same_capture: assert ({u_new.capture_prompt, u_new.capture_error} == {u_release.capture_prompt, u_release.capture_error});
    same_old: assert ({u_new.old_prompt, u_new.old_error} == {u_release.old_prompt, u_release.old_error});
  end

  // the new lane's own registers: at_head is one-hot, the stages 2 to 4 run zero behind their live flags,
  // and each enable is either the reset value, with both lanes' banks and rings at zero, or the head bank
  // alone, and a bank that takes no clock would have taken its own value
  logic [4:0] at_head;
  logic [4:0] bank_enable;
  logic [4:0] phase_enable;

  assign at_head = u_new.at_head;
  assign bank_enable = u_new.bank_enable;
  assign phase_enable = u_new.phase_enable;

  always_comb begin
    head_one_hot: assert (at_head == 5'b00001 || at_head == 5'b00010 || at_head == 5'b00100 || at_head == 5'b01000 || at_head == 5'b10000);
    cosine_zero: assert (u_new.cosine_live || {u_new.cosine, u_new.sine} == '0);
    product_zero: assert (u_new.product_live || {u_new.product_ic_high, u_new.product_ic_low, u_new.product_qs_high, u_new.product_qs_low,
      u_new.product_qc_high, u_new.product_qc_low, u_new.product_is_high, u_new.product_is_low} == '0);
    bank_enable_head: assert (bank_enable == '1 || (bank_enable & ~at_head) == '0);
    bank_enable_idle: assert (bank_enable != '0 || (!u_new.restart && {u_new.rotated_i, u_new.rotated_q} == '0));
    bank_enable_reset: assert (bank_enable != '1 || (at_head == 5'b00001 && !u_new.restart && {u_new.rotated_i, u_new.rotated_q} == '0 && u_release.ring == '0));
    phase_enable_head: assert (phase_enable == '1 || (phase_enable & ~at_head) == '0);
    phase_enable_idle: assert (phase_enable != '0 || (!u_new.phase_zero && u_new.frequency == '0));
    phase_enable_reset: assert (phase_enable != '1 || (at_head == 5'b00001 && !u_new.phase_zero && u_new.frequency == '0
      && u_release.offset_phase == '0 && u_release.phase_carry == 1'b0 && u_release.frequency_high == '0));
  end

  // the map from ring positions to banks, one group for each head bank s
  for (genvar s = 0; s < 5; s++) begin : g_head
    for (genvar p = 0; p < 5; p++) begin : g_position
      for (genvar t = 0; t < 6; t++) begin : g_word
        always_comb begin
          if (at_head == 5'(1 << s)) begin
            accumulator: assert (u_release.ring[t][p] == u_new.bank[(s + p) % 5][t]);
          end
        end
      end
    end

    always_comb begin
      if (at_head == 5'(1 << s)) begin
        phase_head: assert (u_release.offset_phase[0] == (u_new.phase_zero ? 32'd0 : u_new.phase_bank[s]));
        phase_1: assert (u_release.offset_phase[1] == u_new.phase_bank[(s + 1) % 5]);
        phase_2: assert (u_release.offset_phase[2] == u_new.phase_bank[(s + 2) % 5]);
        phase_3: assert (u_release.offset_phase[3] == u_new.phase_bank[(s + 3) % 5]);
        phase_tail: assert (u_new.phase_bank[(s + 4) % 5]
          == {u_release.offset_phase[4][31:16] + u_release.frequency_high + 16'(u_release.phase_carry), u_release.offset_phase[4][15:0]});
      end
    end
  end

endmodule
