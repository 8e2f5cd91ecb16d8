`timescale 1ns/1ps

package cahaba_bench_pkg;
  import cahaba_model_pkg::*;

  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_CONTROL = 'h01;
  localparam int ADDRESS_STATUS = 'h02;
  localparam int ADDRESS_CODE_LENGTH = 'h03;
  localparam int ADDRESS_CODE_TAPS = 'h04;
  localparam int ADDRESS_CODE_SEED = 'h05;
  localparam int ADDRESS_CODE_RATE = 'h06;
  localparam int ADDRESS_CARRIER_FREQ = 'h07;
  localparam int ADDRESS_WINDOW = 'h08;
  localparam int ADDRESS_BIT_LOG2 = 'h09;
  localparam int ADDRESS_RATIOS = 'h0A;
  localparam int ADDRESS_ENERGY_SHIFT = 'h0B;
  localparam int ADDRESS_MIN_POWER = 'h0C;
  localparam int ADDRESS_LOOP_GAINS = 'h0D;
  localparam int ADDRESS_STEER = 'h0E;
  localparam int ADDRESS_SAMPLE_COUNT = 'h10;
  localparam int ADDRESS_DUMP_COUNT = 'h11;
  localparam int ADDRESS_DROP_COUNT = 'h12;
  localparam int ADDRESS_HIST_CTRL = 'h13;
  localparam int ADDRESS_HIST_STATUS = 'h14;
  localparam int ADDRESS_HIST_DATA_LO = 'h15;
  localparam int ADDRESS_HIST_DATA_HI = 'h16;
  localparam int ADDRESS_OFFSET_FREQ = 'h20;

  localparam int unsigned CONTROL_DATAPATH_RESET = 32'h1;
  localparam int unsigned CONTROL_CAPTURE_RESET = 32'h2;
  localparam int unsigned CONTROL_LOOP_FREEZE = 32'h4;
  localparam int unsigned CONTROL_CMD_PERMIT = 32'h8;

  localparam int unsigned STATUS_LOCKED = 32'h01;
  localparam int unsigned STATUS_FALSE_LOCK = 32'h02;
  localparam int unsigned STATUS_BIT_SYNC = 32'h04;
  localparam int unsigned STATUS_STATS_VALID = 32'h08;
  localparam int unsigned STATUS_OVERFLOW = 32'h10;
  localparam int unsigned STATUS_STREAM_BREAK = 32'h20;
  localparam int unsigned STATUS_SIDEBAND_SEEN = 32'h40;
  localparam int unsigned STATUS_SLIP_SEEN = 32'h80;

  // bounds the bench allows for the pipeline, in core cycles
  localparam int SETTLE_CYCLES = 200;
  localparam int EVENT_WINDOW_CYCLES = 300;
  localparam int FIRST_EDGE_CYCLES = 12;

  class cahaba_bench;

    virtual cahaba_pins pins;

    // run state
    string test_name;
    int errors;
    int error_limit_per_kind = 5;
    int error_counts[string];
    real clk_period;
    real clk_step;
    real adc_period;
    real adc_cycle;
    int adc_fast_cycles;
    real adc_ppm;  // offset of the adc_clk period in ppm: a negative value runs the ADC fast
    real spi_half;
    bit adc_running;
    bit clk_running;
    bit monitors_on;
    bit checking;
    bit pins_checking;
    longint watchdog_ns;
    int seed;

    cahaba_predictor predictor;
    int lanes;
    int unsigned control;
    int unsigned intended_gains;
    int unsigned loop_gains;

    function void fail(string kind, string message);
      errors++;
      if (!error_counts.exists(kind))
        error_counts[kind] = 0;
      error_counts[kind]++;
      if (error_counts[kind] <= error_limit_per_kind)
        $error("%0t ns %s: %s", $realtime, kind, message);
    endfunction

    function void note(string message);
      $display("%12.1f ns  %s", $realtime, message);
    endfunction

    // core clock edges
    longint clk_cycles;
    realtime clk_edge_time;

    function new(virtual cahaba_pins pins);
      this.pins = pins;
      clk_period = 7.299;
      void'($value$plusargs("period_ns=%f", clk_period));
      clk_step = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
      adc_ppm = 0.0;
      void'($value$plusargs("adc_ppm=%f", adc_ppm));
      adc_period = 40.716 * (1.0 + adc_ppm * 1.0e-6);
      adc_cycle = adc_period;
      adc_fast_cycles = 0;
      adc_running = 1;
      clk_running = 1;

      // every counter and flag from a known value, since a netlist run may fill the rest at random
      errors = 0;
      monitors_on = 0;
      checking = 0;
      pins_checking = 0;
      stream_on = 0;
      hold_model = 0;
      capture_ignoring = 0;
      fast_marker = 0;
      stop_after_dump = 0;
      park_late = 0;
      measuring = 0;
      strobe_learning = 0;
      alignment = -1;
      clear_strobe_latencies();
      samples_sent = 0;
      model_dumps = 0;
      model_samples = 0;
      dut_strobes = 0;
      model_lock_rises = 0;
      model_enable_rises = 0;
      pin_lock_rises = 0;
      pin_enable_rises = 0;
      last_locked = 0;
      last_enable = 0;
      released_bits = 0;
      strobes_checked = 0;
      bits_checked = 0;
      history_checked = 0;
      pin_checks = 0;
      clk_cycles = 0;
      clk_edge_time = 0;
      adc_edge_count = 0;
      adc_edge_time = 0;
      fwd_rise_cycle = 0;
      fwd_edges = 0;
      fwd_previous_1 = 0;
      fwd_previous_2 = 0;
      steer_strobe_previous = 0;
      cmd_valid_previous = 0;
      stat_lock_previous = 0;
      cmd_enable_previous = 0;
      spi_last_rise = 0;
      spi_last_edge = 0;
      control = 32'h3;
      intended_gains = 32'h814;
      loop_gains = 32'h814;
      lanes = LANES;
      source_position = 0;
      source_rate = 32'h2000_0000;
      source_carrier = 0;
      source_defaults();
      source_code(15, 'h240, 'h135);
    endfunction

    // per-cycle work, called from the top module's processes
    function void clk_rising();
      clk_cycles++;
      clk_edge_time = $realtime;
    endfunction

    function void adc_rising();
      adc_edge_count++;
      adc_edge_time = $realtime;
    endfunction

    function void clk_falling();
      if (monitors_on && pins.rst_n) begin
        if (forwarded() !== outputs_previous && !(fwd_previous_1 === 1'b1 && fwd_previous_2 === 1'b0))
          fail("launch phase", $sformatf("forwarded outputs changed from %h to %h outside the launch phase", outputs_previous, forwarded()));
        if (pins.stat_lock === 1'b1 && !stat_lock_previous)
          pin_lock_rises++;
        if (pins.cmd_enable === 1'b1 && !cmd_enable_previous)
          pin_enable_rises++;
        if (pins.scan_out !== 2'b00)
          fail("scan_out", "scan_out not low in functional mode");
      end
      outputs_previous = forwarded();
      fwd_previous_2 = fwd_previous_1;
      fwd_previous_1 = pins.fwd_clk;
      stat_lock_previous = pins.stat_lock === 1'b1;
      cmd_enable_previous = pins.cmd_enable === 1'b1;
      drop_meter();
    endfunction

    function void fwd_rising();
      if (monitors_on && pins.rst_n) begin
        if (fwd_rise_cycle > 0 && clk_cycles - fwd_rise_cycle != 4)
          fail("fwd_clk", $sformatf("fwd_clk period of %0d core cycles", clk_cycles - fwd_rise_cycle));
        if (pins.steer_strobe === 1'b1) begin
          if (steer_strobe_previous)
            fail("steer_strobe", "steer_strobe high for more than one forwarded period");
          else
            steering_seen($signed(pins.steer_data));
        end
        if (pins.cmd_valid === 1'b1) begin
          if (cmd_valid_previous)
            fail("cmd_valid", "cmd_valid high for more than one forwarded period");
          else begin
            if (pins.cmd_enable !== 1'b1)
              fail("cmd_valid", "cmd_valid while cmd_enable is low");
            seen_bits.push_back('{value: pins.cmd_data, seen: $realtime});
          end
        end
        fwd_edges++;
        check_strobes();
        check_bits();
        if (fwd_edges % 4 == 0)
          check_pins();
      end
      fwd_rise_cycle = clk_cycles;
      steer_strobe_previous = pins.steer_strobe === 1'b1;
      cmd_valid_previous = pins.cmd_valid === 1'b1;
    endfunction

    // false-lock latency at the pin, from the earliest last accumulation of the dump's last sample
    function void drop_meter();
      int cycles;
      if (!measuring) begin
        if (drop_requests.size() == 0 || clk_edge_time <= drop_requests[0])
          return;
        void'(drop_requests.pop_front());
        drop_label_now = drop_labels.pop_front();
        edge_first = clk_cycles;
        drop_phase_now = int'((edge_first + FIRST_EDGE_CYCLES - fwd_rise_cycle) % 4);
        measuring = 1;
        if (pins.cmd_enable !== 1'b1) begin
          fail("false lock", $sformatf("cmd_enable already low when the false-lock dump's last sample was written (%s)", drop_label_now));
          measuring = 0;
          return;
        end
      end
      if (pins.cmd_enable === 1'b1 && clk_cycles < edge_first + 400)
        return;
      measuring = 0;
      cycles = int'(clk_cycles - edge_first - FIRST_EDGE_CYCLES);
      drop_figures.push_back(cycles);
      drop_phases.push_back(drop_phase_now);
      if (alignment >= 0)
        note($sformatf("false lock %s at phase %0d, %0d cycles in slot 0 wait: cmd_enable low %0d core cycles after the earliest last accumulation",
                       drop_label_now, drop_phase_now, (alignment - int'((edge_first) % 20) + 20) % 5, cycles));
      else
        note($sformatf("false lock %s at phase %0d: cmd_enable low %0d core cycles after the earliest last accumulation",
                       drop_label_now, drop_phase_now, cycles));
      if (pins.cmd_enable === 1'b1 || cycles > 20)
        fail("false lock", $sformatf("cmd_enable dropped %0d core cycles after the earliest last accumulation (%s), against 20", cycles, drop_label_now));
    endfunction

    function realtime clk_edge_at(longint cycle);
      return clk_edge_time + (cycle - clk_cycles) * 2.0 * clk_step;
    endfunction

    function longint first_clk_edge_after(realtime t);
      longint cycle;
      cycle = clk_cycles + longint'($floor((t - clk_edge_time) / (2.0 * clk_step)));
      while (clk_edge_at(cycle) <= t)
        cycle++;
      while (clk_edge_at(cycle - 1) > t)
        cycle--;
      return cycle;
    endfunction

    // adc edges
    longint adc_edge_count;
    realtime adc_edge_time;

    function realtime adc_edge_at(longint index);
      return adc_edge_time + (index - adc_edge_count) * adc_period;
    endfunction

    // The data changes 5 ns after an edge, and halfway through a cycle shorter than 10 ns, so that the next
    // edge always takes the new sample.
    function real drive_delay();
      return adc_cycle < 10.0 ? adc_cycle / 2.0 : 5.0;
    endfunction

    // watchdog
    task watchdog_process();
      watchdog_ns = 10_000_000;
      void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
      #(watchdog_ns * 1.0);
      fail("watchdog", $sformatf("test %s still running at %0d ns", test_name, watchdog_ns));
      $display("BENCH FAIL");
      $finish;
    endtask

    // signal source
    typedef struct {
      bit on;
      real amplitude;
      int unsigned step;
      int unsigned phase;
      longint delay;
      bit modulated;
    } component_t;

    typedef struct {
      longint apply_at;
      int word;
    } steer_update_t;

    component_t components[4];
    real noise_sigma;
    int unsigned source_carrier;
    int unsigned source_offset;
    longint source_position;
    int unsigned source_rate;
    int source_length;
    bit source_chips[1024];
    int source_bit_dumps;
    int data_mode;
    int data_offset;
    int unsigned data_seed;
    int dc_word;
    int dc_step;
    int dc_delay;
    steer_update_t dc_queue[$];
    bit source_zero;
    component_t pending_components[4];
    real pending_noise;
    bit pending_zero;
    bit pending_switch;

    function void source_code(int length, int unsigned taps, int unsigned seed);
      int unsigned state;
      int unsigned feedback;
      source_length = length;
      state = seed & 10'h3FF;
      for (int c = 0; c < 1024; c++) begin
        source_chips[c] = state[0];
        feedback = $countones(state & taps & 10'h3FF) & 1;
        state = (state >> 1) | (feedback << 9);
      end
    endfunction

    function bit data_bit(longint index);
      int unsigned mixed;
      if (index < 0)
        return 0;
      case (data_mode)
        1: return index[0];
        2: return 0;
        3: begin
          mixed = int'(index >> 2) * 32'h9E37_79B1 + data_seed;
          mixed ^= mixed >> 15;
          mixed *= 32'h85EB_CA6B;
          mixed ^= mixed >> 13;
          return index[0] ^ mixed[7];
        end
        default: begin
          mixed = int'(index) * 32'h9E37_79B1 + data_seed;
          mixed ^= mixed >> 15;
          mixed *= 32'h85EB_CA6B;
          mixed ^= mixed >> 13;
          return mixed[7];
        end
      endcase
    endfunction

    function longint floor_divide(longint value, longint divisor);
      longint quotient;
      quotient = value / divisor;
      if (value < 0 && quotient * divisor != value)
        quotient--;
      return quotient;
    endfunction

    function real gaussian();
      real total;
      total = 0.0;
      for (int k = 0; k < 4; k++)
        total += $urandom / 4294967296.0;
      return (total - 2.0) * 1.7320508;
    endfunction

    function real samples_per_period();
      return real'(source_length) * 4294967296.0 / real'(source_rate);
    endfunction

    // offset step of a number of frequency bins of one integration period
    function int unsigned bin_step(real bin_count);
      real step;
      step = bin_count * 4294967296.0 / samples_per_period();
      if (step < 0)
        step += 4294967296.0;
      return int'(longint'($floor(step + 0.5)));
    endfunction

    function void source_sample(output int i_value, output int q_value);
      real i_sum;
      real q_sum;
      real angle;
      real sign;
      longint span;
      longint position;
      longint epoch;
      longint chip_index;
      int unsigned carrier_step;
      while (dc_queue.size() > 0 && dc_queue[0].apply_at <= samples_sent) begin
        dc_word = dc_queue[0].word;
        void'(dc_queue.pop_front());
      end
      carrier_step = source_carrier + source_offset - int'(longint'(dc_word) * longint'(dc_step));
      span = longint'(source_length) <<< 32;
      i_sum = 0.0;
      q_sum = 0.0;
      for (int c = 0; c < 4; c++) begin
        if (components[c].on) begin
          position = source_position - components[c].delay;
          epoch = floor_divide(position, span);
          chip_index = (position - epoch * span) >>> 32;
          sign = source_chips[chip_index] ? -1.0 : 1.0;
          if (components[c].modulated && data_bit(floor_divide(epoch + data_offset, source_bit_dumps)))
            sign = -sign;
          angle = 2.0 * 3.14159265358979 * real'(components[c].phase) / 4294967296.0;
          i_sum += components[c].amplitude * sign * $cos(angle);
          q_sum += components[c].amplitude * sign * $sin(angle);
        end
        components[c].phase += carrier_step + components[c].step;
      end
      if (!source_zero) begin
        i_sum += noise_sigma * gaussian();
        q_sum += noise_sigma * gaussian();
      end
      i_value = int'(saturate(longint'($floor(i_sum + 0.5)), -512, 511));
      q_value = int'(saturate(longint'($floor(q_sum + 0.5)), -512, 511));
      if (source_zero) begin
        i_value = 0;
        q_value = 0;
      end
      source_position += longint'(source_rate);
    endfunction

    // takes back samples that were generated but never reached the lanes
    function void source_rewind(int count);
      int unsigned carrier_step;
      carrier_step = source_carrier + source_offset - int'(longint'(dc_word) * longint'(dc_step));
      source_position -= longint'(count) * longint'(source_rate);
      for (int c = 0; c < 4; c++)
        components[c].phase -= int'(count) * (carrier_step + components[c].step);
    endfunction

    function void source_defaults();
      for (int c = 0; c < 4; c++)
        components[c] = '{on: 0, amplitude: 0.0, step: 0, phase: 0, delay: 0, modulated: 1};
      noise_sigma = 0.0;
      source_offset = 0;
      source_zero = 0;
      dc_word = 0;
      dc_step = 0;
      dc_delay = 40;
      dc_queue.delete();
      data_mode = 0;
      data_offset = 0;
      data_seed = 32'h1234_5678;
      source_bit_dumps = 1;
      pending_switch = 0;
    endfunction

    // changes the source at the start of the next integration period
    function void switch_at_period(component_t next[4], real noise, bit zero = 0);
      pending_components = next;
      pending_noise = noise;
      pending_zero = zero;
      pending_switch = 1;
    endfunction

    // adc driver
    bit stream_on;
    longint samples_sent;
    longint skip_edge = -1;
    longint release_edge = -1;
    int unsigned release_value;
    int unsigned release_previous;
    longint accept_edge = -1;
    bit capture_ignoring;
    bit hold_model;
    typedef struct {
      int i_value;
      int q_value;
      realtime write_time;
      bit fast;
    } held_sample_t;
    held_sample_t held[$];
    bit fast_marker;
    bit stop_after_dump;
    longint dumps_before;

    function void drive_sample();
      int i_value;
      int q_value;
      realtime write_time;
      if (adc_edge_count == release_edge) begin
        apply_control(release_previous, release_value);
        release_edge = -1;
      end
      if (stream_on && adc_edge_count == skip_edge) begin
        if (!predictor.model().in_reset && predictor.model().log.size() > 0 && predictor.model().samples_since_dump() <= 2) begin
          if (predictor.model().log.size() > 0 && predictor.model().log[$].declared)
            fail("bench", "a missing sample right after the dump that declared lock");
          predictor.stream_break_before_words();
        end else begin
          predictor.stream_break();
        end
        release_in_flight();
        push_state($realtime);
      end
      if (!stream_on || adc_edge_count == skip_edge) begin
        pins.adc_valid = 0;
        pins.adc_i = 10'($urandom);
        pins.adc_q = 10'($urandom);
        return;
      end
      if (capture_ignoring && (accept_edge < 0 || adc_edge_count < accept_edge)) begin
        pins.adc_valid = 1;
        pins.adc_i = 10'($urandom);
        pins.adc_q = 10'($urandom);
        samples_sent++;
        return;
      end
      source_sample(i_value, q_value);
      pins.adc_valid = 1;
      pins.adc_i = i_value[9:0];
      pins.adc_q = q_value[9:0];
      samples_sent++;
      write_time = adc_edge_time + adc_cycle + adc_period;
      if (accept_edge >= 0 && adc_edge_count >= accept_edge) begin
        capture_ignoring = 0;
        accept_edge = -1;
      end
      if (hold_model) begin
        held.push_back('{i_value: i_value, q_value: q_value, write_time: write_time, fast: fast_marker});
        return;
      end
      dumps_before = model_dumps;
      offer(i_value, q_value, write_time);
      if (stop_after_dump && model_dumps != dumps_before) begin
        stream_on = 0;
        stop_after_dump = 0;
        predictor.stream_break();
        push_state($realtime);
      end
    endfunction

    // model bookkeeping
    typedef struct {
      longint index;
      realtime write_time;
    } strobe_expect_t;

    typedef struct {
      longint dump;
      realtime write_time;
      bit value;
      bit allowed;
      bit mandatory;
      bit value_known;
    } bit_expect_t;

    typedef struct {
      int word;
      realtime seen;
      longint cycle;
    } strobe_seen_t;

    typedef struct {
      bit value;
      realtime seen;
    } bit_seen_t;

    typedef struct {
      realtime at;
      bit locked;
      bit enable;
      bit bit_sync;
      bit false_lock;
      bit false_known;
      int lock_rises;
      int enable_rises;
      bit agree;
    } pin_state_t;

    strobe_expect_t expected_strobes[$];
    bit_expect_t expected_bits[$];
    strobe_seen_t seen_strobes[$];
    bit_seen_t seen_bits[$];
    pin_state_t timeline[$];
    dump_result_t recent[$];
    longint model_dumps;
    longint model_samples;
    longint dut_strobes;
    int model_lock_rises;
    int model_enable_rises;
    int pin_lock_rises;
    int pin_enable_rises;
    bit last_locked;
    bit last_enable;
    longint released_bits;
    longint strobes_checked;
    longint bits_checked;
    longint history_checked;
    longint pin_checks;
    realtime drop_requests[$];
    string drop_labels[$];
    string drop_label = "";
    int drop_figures[$];
    int drop_phases[$];
    int alignment = -1;
    int drop_phase_now;
    bit measuring;
    longint edge_first;
    string drop_label_now;

    function void offer(int i_value, int q_value, realtime write_time);
      bit taken;
      bit dumped;
      dump_result_t result;
      predictor.offer_sample(i_value, q_value, write_time, taken, dumped, result);
      if (predictor.overflowed) begin
        fail("bench", "more code-correction candidates than the model keeps");
        predictor.overflowed = 0;
      end
      if (taken)
        model_samples++;
      if (dumped)
        handle_dump(result);
    endfunction

    function void handle_dump(dump_result_t result);
      recent.push_back(result);
      if (recent.size() > 64)
        void'(recent.pop_front());
      model_dumps = predictor.model().dumps;
      if (result.strobe)
        expected_strobes.push_back('{index: result.strobe_index, write_time: result.write_time});
      if (result.bit_done)
        expected_bits.push_back('{dump: result.dump, write_time: result.write_time, value: result.bit_value,
                                  allowed: result.bit_allowed, mandatory: result.bit_mandatory,
                                  value_known: result.bit_mandatory});
      if (result.lost && result.flag && predictor.model().permit) begin
        drop_requests.push_back(result.write_time);
        drop_labels.push_back(drop_label);
      end
      push_state(result.write_time);
      if (pending_switch) begin
        for (int c = 0; c < 4; c++) begin
          pending_components[c].phase = components[c].phase;
          components[c] = pending_components[c];
        end
        noise_sigma = pending_noise;
        source_zero = pending_zero;
        pending_switch = 0;
      end
    endfunction

    function void push_state(realtime at);
      pin_state_t state;
      cahaba_model m;
      m = predictor.model();
      state.at = at;
      if (timeline.size() > 0 && timeline[$].at > at)
        state.at = timeline[$].at;
      state.locked = m.locked;
      state.enable = m.cmd_enable();
      state.bit_sync = m.bit_sync;
      state.false_lock = m.false_lock;
      state.false_known = m.false_lock_known;
      state.agree = predictor.agree_locked();
      if (state.locked && !last_locked)
        model_lock_rises++;
      if (state.enable && !last_enable)
        model_enable_rises++;
      last_locked = state.locked;
      last_enable = state.enable;
      state.lock_rises = model_lock_rises;
      state.enable_rises = model_enable_rises;
      if (timeline.size() > 0) begin
        if (timeline[$].locked == state.locked && timeline[$].enable == state.enable && timeline[$].bit_sync == state.bit_sync
            && timeline[$].false_lock == state.false_lock && timeline[$].false_known == state.false_known
            && timeline[$].agree == state.agree)
          return;
      end
      timeline.push_back(state);
    endfunction

    // offers held samples, leaving out `drop_fast` of the fast ones, which were all zero
    task release_hold(int count, int drop_fast);
      held_sample_t sample;
      int offered;
      hold_model = 0;
      offered = 0;
      while (held.size() > 0) begin
        sample = held.pop_front();
        if (sample.fast && drop_fast > 0) begin
          drop_fast--;
          continue;
        end
        if (count >= 0 && offered >= count)
          continue;
        offer(sample.i_value, sample.q_value, sample.write_time);
        offered++;
      end
      if (drop_fast > 0)
        fail("bench", "more drops than zero samples in the fast stretch");
    endtask

    // forwarded outputs: launch phase, pulse widths and what the board sees
    logic [22:0] outputs_previous;
    logic fwd_previous_1;
    logic fwd_previous_2;
    longint fwd_rise_cycle;
    bit steer_strobe_previous;
    bit cmd_valid_previous;
    bit stat_lock_previous;
    bit cmd_enable_previous;
    int fwd_edges;

    function logic [22:0] forwarded();
      return {pins.steer_data, pins.steer_strobe, pins.cmd_data, pins.cmd_valid, pins.cmd_enable, pins.stat_lock, pins.stat_false_lock, pins.stat_bit_sync};
    endfunction

    function void steering_seen(int word);
      seen_strobes.push_back('{word: word, seen: $realtime, cycle: clk_cycles});
      dc_queue.push_back('{apply_at: samples_sent + dc_delay, word: word});
    endfunction

    function realtime cycles_ns(int cycles);
      return cycles * 2.0 * clk_step;
    endfunction

    // Strobe latencies by the residue, modulo 20 core cycles, of the first clk edge after the last sample's
    // write. The slot counter repeats every 5 cycles and the launch phase every 4, so within one datapath
    // release each residue always gives the same latency.
    bit strobe_learning;
    int strobe_latency[20];
    bit strobe_conflict;

    function void clear_strobe_latencies();
      for (int r = 0; r < 20; r++)
        strobe_latency[r] = -1;
      strobe_conflict = 0;
    endfunction

    function void learn_strobe(realtime write_time, longint seen_cycle);
      longint first;
      int residue;
      first = first_clk_edge_after(write_time);
      residue = int'(first % 20);
      if (strobe_latency[residue] >= 0 && strobe_latency[residue] != seen_cycle - first)
        strobe_conflict = 1;
      strobe_latency[residue] = int'(seen_cycle - first);
    endfunction

    // The wait for slot 0 is (c - r) mod 5 for residue r and the launch wait (k - r - wait) mod 4, to a
    // constant. Returns the c that alone fits the latencies seen, or -1.
    function int slot_alignment();
      int found;
      int seen;
      int offset;
      int slot_wait;
      int predicted;
      bit fits;
      found = -1;
      seen = 0;
      for (int r = 0; r < 20; r++)
        if (strobe_latency[r] >= 0)
          seen++;
      if (strobe_conflict || seen < 12)
        return -1;
      for (int c = 0; c < 5; c++)
        for (int k = 0; k < 4; k++) begin
          fits = 1;
          offset = -1000;
          for (int r = 0; r < 20; r++)
            if (strobe_latency[r] >= 0) begin
              slot_wait = (c - r + 20) % 5;
              predicted = slot_wait + (k - r - slot_wait + 40) % 4;
              if (offset == -1000)
                offset = strobe_latency[r] - predicted;
              else if (strobe_latency[r] - predicted != offset)
                fits = 0;
            end
          if (fits) begin
            if (found >= 0 && found != c)
              return -1;
            found = c;
          end
        end
      return found;
    endfunction

    function void check_strobes();
      strobe_seen_t seen;
      strobe_expect_t expected;
      int expected_word;
      while (seen_strobes.size() > 0) begin
        seen = seen_strobes[0];
        if (!checking) begin
          void'(seen_strobes.pop_front());
          dut_strobes++;
          continue;
        end
        if (expected_strobes.size() == 0 || expected_strobes[0].index != dut_strobes) begin
          if (!hold_model && $realtime > seen.seen + cycles_ns(EVENT_WINDOW_CYCLES)) begin
            fail("steer_strobe", $sformatf("strobe %0d with word %0d that the model did not send", dut_strobes, seen.word));
            void'(seen_strobes.pop_front());
            dut_strobes++;
            continue;
          end
          break;
        end
        expected = expected_strobes.pop_front();
        void'(seen_strobes.pop_front());
        if (seen.seen < expected.write_time + cycles_ns(FIRST_EDGE_CYCLES) || seen.seen > expected.write_time + cycles_ns(EVENT_WINDOW_CYCLES))
          fail("steer timing", $sformatf("strobe %0d seen %0.1f ns after its last sample's write", dut_strobes, seen.seen - expected.write_time));
        strobes_checked++;
        if (strobe_learning)
          learn_strobe(expected.write_time, seen.cycle);
        if (!predictor.observe_steer(dut_strobes, seen.word, expected_word))
          fail("steer_data", $sformatf("steering word %0d is %0d, the model gives %0d", dut_strobes, seen.word, expected_word));
        dut_strobes++;
      end
      if (checking && !hold_model && expected_strobes.size() > 0
          && $realtime > expected_strobes[0].write_time + cycles_ns(EVENT_WINDOW_CYCLES) && seen_strobes.size() == 0) begin
        fail("steer_strobe", $sformatf("no strobe for steering word %0d", expected_strobes[0].index));
        void'(expected_strobes.pop_front());
        dut_strobes++;
      end
    endfunction

    function void check_bits();
      bit_seen_t seen;
      bit_expect_t expected;
      bit matched;
      while (seen_bits.size() > 0) begin
        seen = seen_bits[0];
        if (!checking) begin
          void'(seen_bits.pop_front());
          continue;
        end
        while (expected_bits.size() > 0 && expected_bits[0].write_time + cycles_ns(EVENT_WINDOW_CYCLES) < seen.seen) begin
          expected = expected_bits.pop_front();
          if (expected.mandatory)
            fail("cmd_valid", $sformatf("no command bit for dump %0d", expected.dump));
        end
        if (expected_bits.size() == 0 || expected_bits[0].write_time + cycles_ns(FIRST_EDGE_CYCLES) > seen.seen) begin
          if (hold_model || (expected_bits.size() == 0 && $realtime < seen.seen + cycles_ns(EVENT_WINDOW_CYCLES)))
            break;
          fail("cmd_valid", $sformatf("command bit %0d released where the model releases none", seen.value));
          void'(seen_bits.pop_front());
          continue;
        end
        expected = expected_bits.pop_front();
        void'(seen_bits.pop_front());
        released_bits++;
        if (expected.value_known)
          bits_checked++;
        if (!expected.allowed)
          fail("cmd_valid", $sformatf("command bit of dump %0d left the chip, and the model suppresses it", expected.dump));
        else if (expected.value_known && expected.value != seen.value)
          fail("cmd_data", $sformatf("command bit of dump %0d is %0d, the model gives %0d", expected.dump, seen.value, expected.value));
      end
      if (checking && !hold_model) begin
        while (expected_bits.size() > 0 && expected_bits[0].write_time + cycles_ns(EVENT_WINDOW_CYCLES) < $realtime) begin
          expected = expected_bits.pop_front();
          if (expected.mandatory)
            fail("cmd_valid", $sformatf("no command bit for dump %0d", expected.dump));
        end
      end
    endfunction

    // pins must match the model once its state has been steady for the settling time
    function void check_pins();
      pin_state_t state;
      realtime now;
      if (!checking || !pins_checking || hold_model)
        return;
      now = $realtime;
      while (timeline.size() >= 2 && timeline[1].at <= now - cycles_ns(SETTLE_CYCLES))
        void'(timeline.pop_front());
      if (timeline.size() == 0 || timeline[0].at > now - cycles_ns(SETTLE_CYCLES))
        return;
      if (timeline.size() >= 2 && timeline[1].at <= now)
        return;
      state = timeline[0];
      if (!state.agree)
        return;
      pin_checks++;
      if (pins.stat_lock !== state.locked)
        fail("stat_lock", $sformatf("stat_lock is %b, the model gives %b (dump %0d)", pins.stat_lock, state.locked, model_dumps));
      if (pins.cmd_enable !== state.enable)
        fail("cmd_enable", $sformatf("cmd_enable is %b, the model gives %b (dump %0d)", pins.cmd_enable, state.enable, model_dumps));
      if (pins.stat_bit_sync !== state.bit_sync)
        fail("stat_bit_sync", $sformatf("stat_bit_sync is %b, the model gives %b (dump %0d)", pins.stat_bit_sync, state.bit_sync, model_dumps));
      if (state.false_known && pins.stat_false_lock !== state.false_lock)
        fail("stat_false_lock", $sformatf("stat_false_lock is %b, the model gives %b (dump %0d)", pins.stat_false_lock, state.false_lock, model_dumps));
      if (pin_lock_rises != state.lock_rises)
        fail("stat_lock", $sformatf("stat_lock rose %0d times, the model %0d", pin_lock_rises, state.lock_rises));
      if (pin_enable_rises != state.enable_rises)
        fail("cmd_enable", $sformatf("cmd_enable rose %0d times, the model %0d", pin_enable_rises, state.enable_rises));
    endfunction

    // false-lock latency at the pin, from the earliest last accumulation of the dump's last sample

    // spi host, mode 0
    realtime spi_last_rise;
    realtime spi_last_edge;

    task spi_frame(input bit read, input int address, input int unsigned data, output int unsigned result,
                             input int cut_edge = 0, input real cs_release = 25.0);
      bit [47:0] frame;
      result = 0;
      frame = {read, 7'(address), 8'h00, data};
      if ($realtime < spi_last_rise + 100.0)
        #(spi_last_rise + 100.0 - $realtime);
      pins.spi_cs_n = 0;
      for (int spi_edge = 1; spi_edge <= 48; spi_edge++) begin
        pins.spi_mosi = frame[48 - spi_edge];
        #(spi_half - 1.0);
        if (spi_edge >= 17)
          result[48 - spi_edge] = pins.spi_miso;
        #1.0;
        pins.spi_sclk = 1;
        spi_last_edge = $realtime;
        if (spi_edge == cut_edge) begin
          #(spi_half);
          pins.spi_sclk = 0;
          #5.0;
          pins.spi_cs_n = 1;
          spi_last_rise = $realtime;
          return;
        end
        if (spi_edge == 48 && cs_release < spi_half) begin
          #(cs_release);
          pins.spi_cs_n = 1;
          spi_last_rise = $realtime;
          #(spi_half - cs_release);
          pins.spi_sclk = 0;
        end else begin
          #(spi_half);
          pins.spi_sclk = 0;
        end
      end
      if (pins.spi_cs_n == 0) begin
        #(cs_release - spi_half);
        pins.spi_cs_n = 1;
        spi_last_rise = $realtime;
      end
    endtask

    task spi_write(int address, int unsigned value);
      int unsigned ignored;
      spi_frame(0, address, value, ignored);
    endtask

    task spi_read(int address, output int unsigned value);
      spi_frame(1, address, 0, value);
    endtask

    // starts a frame so that its last rising edge falls at the given time
    task spi_write_at(int address, int unsigned value, realtime last_edge);
      realtime start;
      start = last_edge - 47.0 * 2.0 * spi_half - spi_half;
      if (start < $realtime) begin
        fail("bench", "spi frame scheduled in the past");
        start = $realtime;
      end
      #(start - $realtime);
      spi_write(address, value);
    endtask

    task expect_register(int address, int unsigned mask, int unsigned expected, string what);
      int unsigned value;
      spi_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail("register", $sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value, expected, mask));
    endtask

    task read_status(output int unsigned value);
      spi_read(ADDRESS_STATUS, value);
    endtask

    function int unsigned lane_mask();
      return (1 << lanes) - 1;
    endfunction

    // a bit still in flight may leave before a drop of cmd_enable or be held back by it
    function void release_in_flight();
      foreach (expected_bits[k])
        if (expected_bits[k].write_time > $realtime - cycles_ns(EVENT_WINDOW_CYCLES))
          expected_bits[k].mandatory = 0;
    endfunction

    // set for a write that lands after the point at which the running period takes park changes
    bit park_late;

    // control writes reach the model after the frame's last edge
    function void apply_control(int unsigned previous, int unsigned value);
      bit park_after_dump;
      if ((!value[3] && previous[3]) || (value[2] && !previous[2]) || (value[13:8] & ~previous[13:8]) != 0 || (value[0] && !previous[0]))
        release_in_flight();
      if (value[0] && !previous[0]) begin
        predictor.set_datapath_reset(1);
        clear_expectations();
      end
      if (value[13:8] != previous[13:8]) begin
        park_after_dump = stream_on && !value[0] && !previous[0] && predictor.model().samples_since_dump() > 8;
        if (park_late)
          park_after_dump = 1;
        else if (park_after_dump && (previous[13:8] & ~value[13:8] & lane_mask()) != 0)
          fail("bench", "a lane unparked while samples flow, which the model does not follow");
        predictor.request_park(6'(value[13:8] & lane_mask()), park_after_dump);
      end
      if (value[3] != previous[3])
        predictor.set_permit(value[3]);
      if (value[2] != previous[2])
        predictor.set_freeze(value[2], stream_on && !value[0] && predictor.model().samples_since_dump() > 8);
      if (!value[0] && previous[0]) begin
        predictor.set_datapath_reset(0);
        model_samples = 0;
        model_dumps = 0;
        dut_strobes = 0;
        source_position = 0;
      end
      push_state($realtime);
    endfunction

    function void clear_expectations();
      expected_strobes.delete();
      expected_bits.delete();
      seen_strobes.delete();
      seen_bits.delete();
      dut_strobes = 0;
      model_dumps = 0;
      model_samples = 0;
    endfunction

    task write_control(int unsigned value);
      int unsigned previous;
      if (control[0] && !value[0])
        restore_code_gain();
      previous = control;
      spi_write(ADDRESS_CONTROL, value);
      control = value;
      apply_control(previous, value);
    endtask

    task write_config(int address, int unsigned value);
      spi_write(address, value);
      predictor.write_register(address, value);
      if (address == ADDRESS_LOOP_GAINS) begin
        intended_gains = value;
        loop_gains = value;
      end
    endtask

    // The code loop pulls the replica between two sample positions over the first dumps after a
    // release, and its gain is then set to 0, so that noise cannot walk it across a sample position,
    // where the sample that takes a correction would decide the chips and the model would branch.
    task hold_code(longint target);
      cahaba_model m;
      m = predictor.model();
      if (loop_gains[12:8] == 0 || target - model_dumps < 3 || model_dumps < 2 || !stream_on || hold_model || m.in_reset
          || m.samples_since_dump() < 2 || m.samples_since_dump() > 10)
        return;
      loop_gains = loop_gains & ~32'h1F00;
      spi_write(ADDRESS_LOOP_GAINS, loop_gains);
      predictor.write_register(ADDRESS_LOOP_GAINS, loop_gains);
    endtask

    // the gains that the run set, back in place while the datapath is held
    task restore_code_gain();
      if (loop_gains != intended_gains) begin
        spi_write(ADDRESS_LOOP_GAINS, intended_gains);
        predictor.write_register(ADDRESS_LOOP_GAINS, intended_gains);
        loop_gains = intended_gains;
      end
    endtask

    // releases the datapath so that the first sample taken is the one written at the next adc edge
    task release_datapath(int unsigned value);
      longint target;
      restore_code_gain();
      target = adc_edge_count + 80;
      skip_edge = target - 2;
      release_edge = target - 1;
      release_previous = control;
      release_value = value;
      spi_write_at(ADDRESS_CONTROL, value, adc_edge_at(target) + 2.0);
      control = value;
      while (!(adc_edge_count > target))
        @(negedge pins.adc_clk);
    endtask

    // releases the capture reset; samples captured from the third adc edge after it are accepted
    task release_capture(int unsigned value);
      longint target;
      target = adc_edge_count + 80;
      capture_ignoring = 1;
      accept_edge = target + 2;
      spi_write_at(ADDRESS_CONTROL, value, adc_edge_at(target) + 2.0);
      control = value;
      while (!(adc_edge_count > target + 3))
        @(negedge pins.adc_clk);
    endtask

    // chip reset, with pins.spi_cs_n held high across the release
    task chip_reset();
      monitors_on = 0;
      checking = 0;
      stream_on = 0;
      hold_model = 0;
      held.delete();
      capture_ignoring = 0;
      accept_edge = -1;
      skip_edge = -1;
      release_edge = -1;
      pins.spi_cs_n = 1;
      pins.spi_sclk = 0;
      pins.spi_mosi = 0;
      pins.scan_mode = 0;
      pins.scan_en = 0;
      pins.scan_in = 0;
      pins.rst_n = 0;
      #100.0;
      pins.rst_n = 1;
      repeat (4) @(posedge pins.clk);
      control = 32'h3;
      intended_gains = 32'h814;
      loop_gains = 32'h814;
      predictor = new();
      timeline.delete();
      clear_expectations();
      model_lock_rises = 0;
      model_enable_rises = 0;
      pin_lock_rises = 0;
      pin_enable_rises = 0;
      last_locked = 0;
      last_enable = 0;
      fwd_rise_cycle = 0;
      outputs_previous = forwarded();
      monitors_on = 1;
    endtask

    // configuration of a run
    typedef struct {
      int code_length;
      int unsigned taps;
      int unsigned seed;
      int unsigned code_rate;
      int unsigned carrier;
      int window_log2;
      int bit_log2;
      int unsigned ratios;
      int energy_shift;
      int unsigned min_power;
      int unsigned gains;
    } setup_t;

    setup_t setup;

    function void setup_defaults();
      setup.code_length = 15;
      setup.taps = 'h240;
      setup.seed = 'h135;
      setup.code_rate = 32'h2000_0000;
      setup.carrier = 32'h0A3D_70A4;
      setup.window_log2 = 4;
      setup.bit_log2 = 0;
      setup.ratios = 32'h44C8;
      setup.energy_shift = 4;
      setup.min_power = 256;
      setup.gains = (8 << 8) | (7 << 4) | 10;
    endfunction

    // hypothesis offsets in frequency bins of one period
    real offset_bins[30] = '{0, 5, -5, 10, -10, 15, -15, 3, -3, 7, -7, 9, -9, 11, -11, 13, -13, 17, -17, 19,
                             -19, 21, -21, 23, -23, 25, -25, 27, -27, 29};

    // the lane count that ID reports must be the one that the build gives the model
    task expect_id(string what);
      int unsigned id;
      spi_read(ADDRESS_ID, id);
      if (id != (32'hCA4B_0100 | LANES))
        fail("register", $sformatf("%s: ID reads 0x%08h, the build has %0d lanes", what, id, LANES));
    endtask

    task bring_up(bit start = 1);
      chip_reset();
      expect_id("bring-up");
      predictor = new();
      source_rate = setup.code_rate;
      source_carrier = setup.carrier;
      source_code(setup.code_length, setup.taps, setup.seed);
      write_config(ADDRESS_CODE_LENGTH, setup.code_length);
      write_config(ADDRESS_CODE_TAPS, setup.taps);
      write_config(ADDRESS_CODE_SEED, setup.seed);
      write_config(ADDRESS_CODE_RATE, setup.code_rate);
      write_config(ADDRESS_CARRIER_FREQ, setup.carrier);
      write_config(ADDRESS_WINDOW, setup.window_log2);
      write_config(ADDRESS_BIT_LOG2, setup.bit_log2);
      write_config(ADDRESS_RATIOS, setup.ratios);
      write_config(ADDRESS_ENERGY_SHIFT, setup.energy_shift);
      write_config(ADDRESS_MIN_POWER, setup.min_power);
      write_config(ADDRESS_LOOP_GAINS, setup.gains);
      for (int g = 1; g < 5 * lanes; g++)
        write_config(ADDRESS_OFFSET_FREQ + g, bin_step(offset_bins[g]));
      write_control(CONTROL_DATAPATH_RESET);
      write_control(0);
      checking = 1;
      pins_checking = 1;
      if (start)
        stream_on = 1;
    endtask

    // the tracked signal: amplitude, noise, carrier offset in bins, data
    // The received code lags by half a sample, so the code loop settles in the middle between two
    // sample positions and seldom moves the chips across one, which keeps the model's candidates few.
    function longint code_lag();
      return longint'(source_rate) / 2;
    endfunction

    function void source_tracked(real amplitude, real noise, real offset, int bit_dumps);
      source_defaults();
      components[0].on = 1;
      components[0].delay = code_lag();
      components[0].amplitude = amplitude;
      noise_sigma = noise;
      source_offset = bin_step(offset);
      source_bit_dumps = bit_dumps;
    endfunction

    // waiting on the model
    task wait_dumps(int count);
      longint target;
      target = model_dumps + count;
      while (!(model_dumps >= target)) begin
        @(negedge pins.adc_clk);
        hold_code(target);
        narrow_model(target);
      end
    endtask

    // Where the code loop dithers across a sample position, several candidates can send the same
    // steering words. An error word read back from lane 0 tells them apart.
    task narrow_model(longint target);
      longint unsigned word;
      int unsigned status;
      int address;
      cahaba_model m;
      m = predictor.model();
      if (predictor.count() <= 4 || target - model_dumps < 3 || model_dumps < 2 || !checking || hold_model || !stream_on
          || m.in_reset || m.park[0] || m.park_request[0])
        return;
      address = int'((model_dumps - 2) % 256);
      history_read(0, 1, address, word, status);
      history_verify(0, 1, address, word, status, "error word read back to narrow the model");
    endtask

    task wait_lock(int limit, string what);
      longint target;
      target = model_dumps + limit;
      while (!(predictor.model().locked || model_dumps >= target)) begin
        @(negedge pins.adc_clk);
        hold_code(target);
        narrow_model(target);
      end
      if (!predictor.model().locked)
        fail("lock", $sformatf("%s: the model found no lock within %0d dumps", what, limit));
      else
        note($sformatf("%s: lock declared at dump %0d", what, model_dumps - 1));
    endtask

    task settle();
      #(cycles_ns(SETTLE_CYCLES + 20));
    endtask

    // stops the stream in the middle of a period; the gap is a stream break
    task stop_stream();
      while (!(predictor.model().samples_since_dump() >= 30 && predictor.model().samples_to_period_end() >= 20))
        @(negedge pins.adc_clk);
      @(posedge pins.adc_clk);
      stream_on = 0;
      predictor.stream_break();
      push_state($realtime);
      #(3.0 * adc_period);
    endtask

    // stops the stream right after a period's last sample, so that the next period starts afresh
    task stop_at_boundary();
      stop_after_dump = 1;
      while (stream_on)
        @(negedge pins.adc_clk);
      #(3.0 * adc_period);
    endtask

    task start_stream();
      @(posedge pins.adc_clk);
      stream_on = 1;
    endtask

    task clear_status(int unsigned bits);
      spi_write(ADDRESS_STATUS, bits);
      if (bits & STATUS_FALSE_LOCK) begin
        predictor.clear_false_lock();
        push_state($realtime);
      end
      predictor.clear_seen(bits[6], bits[7]);
    endtask

    task expect_status(int unsigned mask, int unsigned expected, string what);
      int unsigned value;
      read_status(value);
      if ((value & mask) != (expected & mask))
        fail("STATUS", $sformatf("%s: STATUS reads 0x%02h, expected 0x%02h under mask 0x%02h", what, value, expected, mask));
    endtask

    // the model's status bits that the register file mirrors
    task expect_model_status(string what);
      cahaba_model m;
      int unsigned expected;
      m = predictor.model();
      expected = (m.locked ? STATUS_LOCKED : 0) | (m.bit_sync ? STATUS_BIT_SYNC : 0) | (m.stats_valid() ? STATUS_STATS_VALID : 0);
      if (predictor.count() == 1)
        expect_status(STATUS_LOCKED | STATUS_BIT_SYNC | STATUS_STATS_VALID, expected, what);
    endtask

    // history reads
    task history_read(int lane, int memory, int address, output longint unsigned word, output int unsigned status);
      int unsigned low;
      int unsigned high;
      spi_write(ADDRESS_HIST_CTRL, (lane << 9) | (memory << 8) | address);
      spi_read(ADDRESS_HIST_STATUS, status);
      spi_read(ADDRESS_HIST_DATA_LO, low);
      spi_read(ADDRESS_HIST_DATA_HI, high);
      word = {high, low};
    endtask

    task history_verify(int lane, int memory, int address, longint unsigned word, int unsigned status, string what);
      longint count;
      history_word_t expected;
      if (status[2:0] != 3'b010) begin
        fail("history", $sformatf("%s: HIST_STATUS 0x%08h after a read of lane %0d", what, status, lane));
        return;
      end
      count = model_dumps;
      while (count > 0 && (count % 256) != status[15:8])
        count--;
      if (model_dumps - count > 2) begin
        fail("history", $sformatf("%s: HIST_STATUS dump count %0d, the model is at %0d", what, status[15:8], model_dumps));
        return;
      end
      history_checked++;
      if (!predictor.observe_history(lane, memory, address, count, word, expected))
        fail("history", $sformatf("%s: lane %0d memory %0d address %0d reads %016h, the model gives %016h", what, lane, memory, address, word, expected.word));
    endtask

    task history_check(int lane, int memory, int address, string what);
      longint unsigned word;
      int unsigned status;
      history_read(lane, memory, address, word, status);
      history_verify(lane, memory, address, word, status, what);
    endtask

    task history_refused(int lane, string what);
      longint unsigned previous_word;
      longint unsigned word;
      int unsigned status;
      int unsigned low;
      int unsigned high;
      spi_read(ADDRESS_HIST_DATA_LO, low);
      spi_read(ADDRESS_HIST_DATA_HI, high);
      previous_word = {high, low};
      history_read(lane, 0, 3, word, status);
      if (status[2:0] != 3'b110)
        fail("history", $sformatf("%s: HIST_STATUS 0x%08h, expected DONE and ERROR", what, status));
      if (word != previous_word)
        fail("history", $sformatf("%s: data registers changed on a refused read", what));
    endtask

    // both memories of every running lane at the address of one dump
    task history_dump(longint dump, string what);
      cahaba_model m;
      m = predictor.model();
      for (int k = 0; k < lanes; k++)
        if (!m.park[k] && !m.park_request[k]) begin
          history_check(k, 0, int'(dump % 256), what);
          history_check(k, 1, int'(dump % 256), what);
        end
    endtask

    // the last few dumps of every running lane, both memories
    task history_recent(int depth, string what);
      cahaba_model m;
      m = predictor.model();
      for (int k = 0; k < lanes; k++) begin
        if (m.park[k] || m.park_request[k])
          continue;
        for (int d = 1; d <= depth; d++)
          if (model_dumps - d >= 0) begin
            history_check(k, 0, int'((model_dumps - d) % 256), what);
            history_check(k, 1, int'((model_dumps - d) % 256), what);
          end
      end
    endtask

    // writes that the model takes at a dump land in the middle of a period
    task write_control_mid(int unsigned value);
      wait_dumps(1);
      write_control(value);
    endtask

    task write_config_mid(int address, int unsigned value);
      wait_dumps(1);
      write_config(address, value);
    endtask

    task figure(string name, string value);
      $display("FIGURE %s %s", name, value);
    endtask

    function string ns_text(realtime t);
      return $sformatf("%0d", longint'(t));
    endfunction

    // a dump that drops lock, and the dumps until it is declared again
    // checks resume from the pins as they are, after a stretch the model did not follow
    function void start_checking();
      checking = 1;
      model_lock_rises = pin_lock_rises;
      model_enable_rises = pin_enable_rises;
      last_locked = 0;
      last_enable = 0;
      timeline.delete();
      push_state($realtime);
    endfunction

    task expect_relock(int limit, string what);
      wait_lock(limit, what);
    endtask

    task wait_bit_sync(int limit, string what);
      longint target;
      target = model_dumps + limit;
      while (!(predictor.model().bit_sync || model_dumps >= target)) begin
        @(negedge pins.adc_clk);
        hold_code(target);
        narrow_model(target);
      end
      if (!predictor.model().bit_sync)
        fail("bit sync", $sformatf("%s: the model found no bit sync within %0d dumps", what, limit));
      else
        note($sformatf("%s: bit sync at dump %0d", what, model_dumps - 1));
    endtask

    // the write time of the last sample of the next dump, called right after a dump
    function realtime next_dump_write();
      return adc_edge_at(adc_edge_count + predictor.model().samples_to_period_end() + 2);
    endfunction

    function realtime after_accumulation(realtime write_time, int cycles);
      return clk_edge_at(first_clk_edge_after(write_time) + FIRST_EDGE_CYCLES + cycles) + 1.0;
    endfunction

    function component_t tone(real amplitude, real bin_count, longint delay = 0);
      component_t c;
      c.on = 1;
      c.amplitude = amplitude;
      c.step = bin_step(bin_count);
      c.phase = 0;
      c.delay = delay + code_lag();
      c.modulated = 1;
      return c;
    endfunction

    // sustained workload at the full adc rate
    task test_workload();
      int saturate;
      int unsigned first;
      int unsigned second;
      int unsigned count;
      int unsigned drops;
      longint sent_start;
      real mean_word;
      real residual;
      int words;
      component_t next[4];

      setup_defaults();
      setup.bit_log2 = 1;
      source_tracked(200.0, 30.0, 0.1, 2);
      data_mode = 3;
      components[1] = tone(40.0, 10.0);
      dc_step = 14240;

      // lanes saturated by samples faster than 27.4 Msps; +saturate=0 leaves this part out, so that the ADC clock
      // keeps its own period through the whole run, as the power run needs
      bring_up(0);
      checking = 0;
      saturate = 1;
      void'($value$plusargs("saturate=%d", saturate));
      if (saturate) begin
        adc_period = 33.0;
        stream_on = 1;
        #3000.0;
        // both frames start on a core clock edge, 10000 cycles apart, so they sample the count at the same phase
        @(posedge pins.clk);
        fork
          spi_read(ADDRESS_SAMPLE_COUNT, first);
          repeat (10000) @(posedge pins.clk);
        join
        spi_read(ADDRESS_SAMPLE_COUNT, second);
        figure("cycles_per_sample", $sformatf("%0.3f", 10000.0 / real'(second - first)));
        if (second - first != 2000)
          fail("throughput", $sformatf("%0d samples in 10000 core cycles with the lanes saturated", second - first));
        stream_on = 0;
        #500.0;
        expect_status(STATUS_OVERFLOW, STATUS_OVERFLOW, "saturated lanes drop samples");
        adc_period = 40.716 * (1.0 + adc_ppm * 1.0e-6);
      end
      write_control(CONTROL_DATAPATH_RESET);
      clear_status(32'hF2);
      source_tracked(200.0, 30.0, 0.1, 2);
      data_mode = 3;
      components[1] = tone(40.0, 10.0);
      dc_step = 14240;
      write_control(0);
      start_checking();

      // acquisition, carrier pull-in, lock and command bits
      figure("load_start_ns", ns_text($realtime));
      sent_start = samples_sent;
      spi_read(ADDRESS_DROP_COUNT, drops);
      start_stream();
      wait_lock(120, "acquisition");
      write_control_mid(CONTROL_CMD_PERMIT);
      wait_bit_sync(200, "workload");
      wait_dumps(40);
      expect_model_status("locked with bit sync");
      wait_dumps(1);
      expect_register(ADDRESS_STEER, 32'hFFFF_FFFF, predictor.model().steer_word & 32'hFFFF, "STEER holds the last word");
      words = 0;
      mean_word = 0.0;
      for (int k = 0; k < 8; k++) begin
        wait_dumps(1);
        mean_word += real'(dc_word);
        words++;
      end
      mean_word /= words;
      residual = real'($signed(source_offset)) - mean_word * dc_step;
      note($sformatf("carrier offset %0d, removed by steering %0.0f, residual %0.4f bins", $signed(source_offset), mean_word * dc_step,
                     residual / real'(bin_step(1.0))));
      if (residual > 0.02 * bin_step(1.0) || residual < -0.02 * bin_step(1.0))
        fail("carrier", $sformatf("steering leaves %0.4f bins of the carrier offset", residual / real'(bin_step(1.0))));
      history_recent(1, "workload");
      figure("load_end_ns", ns_text($realtime));

      // samples lost at the nominal rate
      stop_stream();
      #500.0;
      spi_read(ADDRESS_SAMPLE_COUNT, count);
      spi_read(ADDRESS_DROP_COUNT, second);
      figure("samples_lost", $sformatf("%0d", (samples_sent - sent_start) - count));
      if (count != model_samples)
        fail("SAMPLE_COUNT", $sformatf("SAMPLE_COUNT %0d, the model took %0d", count, model_samples));
      if (second != drops)
        fail("DROP_COUNT", $sformatf("%0d samples dropped at the nominal rate", second - drops));

      // idle: lanes parked and loops frozen while samples arrive
      write_control(CONTROL_CMD_PERMIT | CONTROL_LOOP_FREEZE | (lane_mask() << 8));
      figure("idle_start_ns", ns_text($realtime));
      start_stream();
      #20000.0;
      figure("idle_end_ns", ns_text($realtime));
      spi_read(ADDRESS_SAMPLE_COUNT, second);
      if (second != count)
        fail("SAMPLE_COUNT", "samples taken while every lane is parked");
      expect_status(STATUS_OVERFLOW | STATUS_LOCKED, 0, "idle");

      // requalify, then a sideband takes over at the end
      stop_stream();
      write_control(CONTROL_CMD_PERMIT | CONTROL_DATAPATH_RESET);
      write_control(CONTROL_CMD_PERMIT);
      start_stream();
      wait_lock(120, "requalification");
      wait_dumps(4);
      next = components;
      next[2] = tone(300.0, 5.0);
      drop_label = "sideband";
      switch_at_period(next, noise_sigma);
      wait_dumps(3);
      settle();
      expect_status(STATUS_FALSE_LOCK | STATUS_SIDEBAND_SEEN | STATUS_LOCKED, STATUS_FALSE_LOCK | STATUS_SIDEBAND_SEEN, "sideband false lock");
      if (drop_figures.size() == 0)
        fail("false lock", "no false-lock drop was measured");
    endtask

    // each domain reset alone, in mid-traffic, and an access right after it
    task test_resets();
      int unsigned value;
      int unsigned count;
      int unsigned drops;
      longint unsigned word;
      int unsigned status;
      int taken;

      setup_defaults();
      source_tracked(200.0, 30.0, 0.0, 1);
      dc_step = 14240;

      // reset values, with the first frame right after the release
      chip_reset();
      write_config(ADDRESS_CODE_SEED, 32'h2A5);
      expect_register(ADDRESS_CODE_SEED, 32'hFFFF_FFFF, 32'h2A5, "first frame after rst_n");
      expect_id("reset value");
      expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h3, "CONTROL reset");
      expect_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset");
      expect_register(ADDRESS_CODE_LENGTH, 32'hFFFF_FFFF, 32'h3FF, "CODE_LENGTH reset");
      expect_register(ADDRESS_CODE_TAPS, 32'hFFFF_FFFF, 32'h9, "CODE_TAPS reset");
      expect_register(ADDRESS_CODE_RATE, 32'hFFFF_FFFF, 32'h2000_0000, "CODE_RATE reset");
      expect_register(ADDRESS_CARRIER_FREQ, 32'hFFFF_FFFF, 32'h0, "CARRIER_FREQ reset");
      expect_register(ADDRESS_WINDOW, 32'hFFFF_FFFF, 32'h4, "WINDOW reset");
      expect_register(ADDRESS_BIT_LOG2, 32'hFFFF_FFFF, 32'h0, "BIT_LOG2 reset");
      expect_register(ADDRESS_RATIOS, 32'hFFFF_FFFF, 32'h44C8, "RATIOS reset");
      expect_register(ADDRESS_ENERGY_SHIFT, 32'hFFFF_FFFF, 32'h6, "ENERGY_SHIFT reset");
      expect_register(ADDRESS_MIN_POWER, 32'hFFFF_FFFF, 32'h100, "MIN_POWER reset");
      expect_register(ADDRESS_LOOP_GAINS, 32'hFFFF_FFFF, 32'h814, "LOOP_GAINS reset");
      expect_register(ADDRESS_STEER, 32'hFFFF_FFFF, 32'h0, "STEER reset");
      expect_register(ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF, 32'h0, "SAMPLE_COUNT reset");
      expect_register(ADDRESS_DUMP_COUNT, 32'hFFFF_FFFF, 32'h0, "DUMP_COUNT reset");
      expect_register(ADDRESS_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT reset");
      expect_register(ADDRESS_HIST_CTRL, 32'hFFFF_FFFF, 32'h0, "HIST_CTRL reset");
      expect_register(ADDRESS_HIST_STATUS, 32'hFFFF_FFFF, 32'h0, "HIST_STATUS reset");
      expect_register(ADDRESS_HIST_DATA_LO, 32'hFFFF_FFFF, 32'h0, "HIST_DATA_LO reset");
      expect_register(ADDRESS_HIST_DATA_HI, 32'hFFFF_FFFF, 32'h0, "HIST_DATA_HI reset");
      expect_register(ADDRESS_OFFSET_FREQ + 1, 32'hFFFF_FFFF, 32'h0, "OFFSET_FREQ reset");

      // field widths, clamps and unmapped addresses
      spi_write(ADDRESS_WINDOW, 2);
      expect_register(ADDRESS_WINDOW, 32'hFFFF_FFFF, 4, "WINDOW below 4");
      spi_write(ADDRESS_WINDOW, 12);
      expect_register(ADDRESS_WINDOW, 32'hFFFF_FFFF, 8, "WINDOW above 8");
      spi_write(ADDRESS_BIT_LOG2, 7);
      expect_register(ADDRESS_BIT_LOG2, 32'hFFFF_FFFF, 4, "BIT_LOG2 above 4");
      spi_write(ADDRESS_CODE_LENGTH, 3);
      expect_register(ADDRESS_CODE_LENGTH, 32'hFFFF_FFFF, 15, "CODE_LENGTH below 15");
      spi_write(ADDRESS_CODE_LENGTH, 32'hFFFF_FC40);
      expect_register(ADDRESS_CODE_LENGTH, 32'hFFFF_FFFF, 32'h40, "CODE_LENGTH field");
      spi_write(ADDRESS_OFFSET_FREQ, 32'h1234_5678);
      expect_register(ADDRESS_OFFSET_FREQ, 32'hFFFF_FFFF, 0, "OFFSET_FREQ[0]");
      spi_write(ADDRESS_OFFSET_FREQ + 5 * lanes, 32'h1234_5678);
      expect_register(ADDRESS_OFFSET_FREQ + 5 * lanes, 32'hFFFF_FFFF, 0, "OFFSET_FREQ beyond the lanes");
      spi_write(ADDRESS_OFFSET_FREQ + 5 * lanes - 1, 32'h8765_4321);
      expect_register(ADDRESS_OFFSET_FREQ + 5 * lanes - 1, 32'hFFFF_FFFF, 32'h8765_4321, "last OFFSET_FREQ");
      spi_write('h0F, 32'hFFFF_FFFF);
      expect_register('h0F, 32'hFFFF_FFFF, 0, "unmapped 0x0F");
      spi_write('h17, 32'hFFFF_FFFF);
      expect_register('h17, 32'hFFFF_FFFF, 0, "unmapped 0x17");
      spi_write('h7F, 32'hFFFF_FFFF);
      expect_register('h7F, 32'hFFFF_FFFF, 0, "unmapped 0x7F");
      spi_write(ADDRESS_CONTROL, 32'hFFFF_FFF3);
      expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h3 | ((lane_mask() << 8) & 32'h3F00), "CONTROL fields");
      spi_write(ADDRESS_CONTROL, 32'h3);
      spi_write(ADDRESS_STATUS, 32'hFF);
      expect_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 0, "STATUS after W1C");
      history_refused(0, "history read while the datapath is held");
      expect_register(ADDRESS_HIST_CTRL, 32'hFFFF_FFFF, 32'h3, "HIST_CTRL after a refused read");

      // locked, with traffic
      bring_up();
      wait_lock(80, "resets");
      write_control_mid(CONTROL_CMD_PERMIT);
      wait_dumps(6);

      // pins.spi_cs_n alone: cut frames write nothing, the next frame works
      wait_dumps(1);
      begin
        int unsigned ignored;
        spi_frame(0, ADDRESS_RATIOS, 32'h1111, ignored, 40);
        spi_frame(0, ADDRESS_RATIOS, 32'h1111, ignored, 47);
        spi_frame(1, ADDRESS_RATIOS, 0, ignored, 20);
      end
      expect_register(ADDRESS_RATIOS, 32'hFFFF_FFFF, setup.ratios, "frames cut short");
      begin
        int unsigned ignored;
        spi_frame(0, ADDRESS_MIN_POWER, 32'h101, ignored, 0, 10.0);
      end
      predictor.write_register(ADDRESS_MIN_POWER, 32'h101);
      expect_register(ADDRESS_MIN_POWER, 32'hFFFF_FFFF, 32'h101, "spi_cs_n raised 10 ns after the last edge");
      write_config(ADDRESS_MIN_POWER, 32'h102);
      write_config(ADDRESS_MIN_POWER, 32'h100);
      expect_register(ADDRESS_MIN_POWER, 32'hFFFF_FFFF, 32'h100, "back-to-back frames");
      wait_dumps(2);
      expect_model_status("locked through the spi frames");

      // datapath_reset alone while locked
      write_control_mid(CONTROL_CMD_PERMIT | CONTROL_DATAPATH_RESET);
      expect_register(ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF, 0, "SAMPLE_COUNT in datapath reset");
      expect_register(ADDRESS_DUMP_COUNT, 32'hFFFF_FFFF, 0, "DUMP_COUNT in datapath reset");
      history_refused(0, "history read in datapath reset");
      spi_read(ADDRESS_DROP_COUNT, drops);
      #12000.0;
      expect_register(ADDRESS_DROP_COUNT, 32'hFFFF, drops, "the read side drains in datapath reset");
      expect_status(STATUS_OVERFLOW | STATUS_LOCKED, 0, "datapath reset");
      settle();
      release_datapath(CONTROL_CMD_PERMIT);
      history_read(0, 0, 255, word, status);
      if (status[2:0] != 3'b010)
        fail("history", $sformatf("history read right after the datapath release: HIST_STATUS 0x%08h", status));
      expect_relock(80, "after datapath reset");
      history_check(0, 0, 0, "dump 0 after the datapath release");
      history_check(0, 1, 0, "dump 0 after the datapath release");
      wait_dumps(4);

      // capture_reset alone while locked: samples near the write are held until SAMPLE_COUNT tells
      clear_status(STATUS_STREAM_BREAK);
      wait_dumps(1);
      while (!(predictor.model().samples_since_dump() >= 4))
        @(negedge pins.adc_clk);
      hold_model = 1;
      spi_write(ADDRESS_CONTROL, control | CONTROL_CAPTURE_RESET);
      control = control | CONTROL_CAPTURE_RESET;
      #(3.0 * adc_period);
      capture_ignoring = 1;
      #200.0;
      spi_read(ADDRESS_SAMPLE_COUNT, count);
      taken = int'(count - model_samples);
      if (taken < 0 || taken > held.size())
        fail("capture reset", $sformatf("SAMPLE_COUNT %0d with %0d samples held at the capture reset", count, held.size()));
      else
        source_rewind(held.size() - taken);
      release_hold(taken, 0);
      predictor.stream_break();
      push_state($realtime);
      spi_read(ADDRESS_DROP_COUNT, drops);
      #4000.0;
      expect_register(ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF, count, "adc_valid ignored in capture reset");
      expect_register(ADDRESS_DROP_COUNT, 32'hFFFF, drops, "nothing dropped in capture reset");
      expect_status(STATUS_STREAM_BREAK | STATUS_OVERFLOW | STATUS_LOCKED, STATUS_STREAM_BREAK, "capture reset");
      release_capture(control & ~CONTROL_CAPTURE_RESET);
      expect_relock(80, "after capture reset");
      wait_dumps(2);
      expect_register(ADDRESS_SAMPLE_COUNT, 32'h0, 0, "");
      history_recent(1, "after capture reset");

      // pins.rst_n alone, in the middle of a frame and of the sample stream
      wait_dumps(1);
      fork
        begin
          int unsigned ignored;
          spi_frame(0, ADDRESS_MIN_POWER, 32'h155, ignored);
        end
        begin
          #600.0;
          monitors_on = 0;
          pins.rst_n = 0;
          #20.0;
          if (pins.cmd_enable !== 1'b0 || pins.stat_lock !== 1'b0 || pins.cmd_valid !== 1'b0 || pins.steer_strobe !== 1'b0 || pins.stat_false_lock !== 1'b0 || pins.stat_bit_sync !== 1'b0)
            fail("rst_n", "forwarded outputs not low 20 ns into rst_n");
        end
      join
      checking = 0;
      pins.spi_cs_n = 1;
      #200.0;
      pins.rst_n = 1;
      #1.0;
      spi_write(ADDRESS_CODE_SEED, 32'h1C3);
      expect_register(ADDRESS_CODE_SEED, 32'hFFFF_FFFF, 32'h1C3, "first frame after rst_n in traffic");
      expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h3, "CONTROL after rst_n");
      expect_register(ADDRESS_MIN_POWER, 32'hFFFF_FFFF, 32'h100, "MIN_POWER after rst_n");
      expect_register(ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF, 0, "SAMPLE_COUNT after rst_n");
      expect_register(ADDRESS_DROP_COUNT, 32'hFFFF_FFFF, 0, "adc_valid ignored while the capture is held");
      if (pins.cmd_enable !== 1'b0 || pins.stat_lock !== 1'b0 || pins.steer_strobe !== 1'b0)
        fail("rst_n", "forwarded outputs after rst_n");
      stream_on = 0;

      // rst_n in shift mode, where every internal reset follows the pin and the core runs while it is high.
      // The mode changes while clk, spi_sclk and adc_clk are all low, so that no test mux makes an edge.
      spi_write(ADDRESS_CONTROL, 32'h109);
      expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h109, "CONTROL before rst_n in shift mode");
      monitors_on = 0;
      adc_running = 0;
      #(2.0 * adc_period);
      @(negedge pins.clk);
      pins.scan_mode = 1;
      #100.0;
      pins.rst_n = 0;
      #100.0;
      pins.rst_n = 1;
      repeat (100) @(posedge pins.clk);
      @(negedge pins.clk);
      pins.scan_mode = 0;
      adc_running = 1;
      #200.0;
      expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h3, "CONTROL after rst_n in shift mode");
      expect_register(ADDRESS_CODE_SEED, 32'hFFFF_FFFF, 32'h3FF, "CODE_SEED after rst_n in shift mode");
      expect_register(ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF, 0, "SAMPLE_COUNT after rst_n in shift mode");
    endtask

    // The late chip of the first samples after a datapath release is chip L - 1, the code's last, which the
    // code generator finds by walking the code eight chips a cycle. With a code of 17 chips that chip lies in
    // the third block of eight, and a walk that stops a block short reads chip 8, which differs from chip 16
    // in this code. The error word of dump 0 holds four samples' late products with that chip.
    task test_code_end_chip();
      setup_defaults();
      setup.code_length = 17;
      source_tracked(200.0, 30.0, 0.0, 1);
      bring_up();
      if (source_chips[16] == source_chips[8])
        fail("bench", "the code of 17 chips has chip 16 equal to chip 8");
      wait_dumps(2);
      history_check(0, 1, 0, "error word of dump 0 with a code of 17 chips");
      history_check(lanes - 1, 1, 0, "error word of dump 0 with a code of 17 chips");
      history_check(0, 1, 1, "error word of dump 1 with a code of 17 chips");
    endtask

    // fifo full and empty, stream pauses, and the drain while nothing takes samples
    task test_fifo();
      int unsigned drops;
      int unsigned count;
      int unsigned status;
      int unsigned sent_base;
      longint gap_dump;

      setup_defaults();
      source_tracked(200.0, 30.0, 0.0, 1);
      dc_step = 14240;
      bring_up();
      sent_base = samples_sent;
      wait_lock(80, "fifo");
      write_control_mid(CONTROL_CMD_PERMIT);
      wait_dumps(4);

      // a long adc period, still within the gap threshold
      clear_status(STATUS_STREAM_BREAK);
      wait_dumps(1);
      while (!(predictor.model().samples_since_dump() >= 20))
        @(negedge pins.adc_clk);
      @(posedge pins.adc_clk);
      adc_period = 45.0;
      @(posedge pins.adc_clk);
      adc_period = 40.716 * (1.0 + adc_ppm * 1.0e-6);
      wait_dumps(2);
      expect_status(STATUS_STREAM_BREAK | STATUS_LOCKED, STATUS_LOCKED, "adc period of 45 ns");

      // One sample missing, a gap of about 11 core cycles. It follows the first sample of a period, so
      // the lanes' rings turn idle for five cycles while that sample's sums stand in them.
      wait_dumps(1);
      while (!(predictor.model().samples_since_dump() == 1))
        @(negedge pins.adc_clk);
      skip_edge = adc_edge_count + 1;
      wait_dumps(1);
      gap_dump = model_dumps - 1;
      // the status first, since the history reads of every lane outlast the window of 16 dumps at four lanes
      expect_status(STATUS_STREAM_BREAK | STATUS_LOCKED, STATUS_STREAM_BREAK, "one missing sample");
      history_dump(gap_dump, "a sample missing after the first of a period");
      expect_relock(80, "after a missing sample");
      clear_status(STATUS_STREAM_BREAK);

      // pins.adc_clk stopped for three periods
      wait_dumps(1);
      while (!(predictor.model().samples_since_dump() >= 20))
        @(negedge pins.adc_clk);
      @(negedge pins.adc_clk);
      #10.0;
      adc_running = 0;
      predictor.stream_break();
      push_state($realtime);
      #120.0;
      adc_running = 1;
      wait_dumps(1);
      expect_status(STATUS_STREAM_BREAK | STATUS_LOCKED, STATUS_STREAM_BREAK, "adc_clk stopped");
      expect_relock(80, "after adc_clk stopped");

      // overflow while locked: zero samples at 71 Msps, so whichever are dropped the model can follow
      clear_status(STATUS_STREAM_BREAK | STATUS_OVERFLOW);
      spi_read(ADDRESS_DROP_COUNT, drops);
      wait_dumps(1);
      while (!(predictor.model().samples_since_dump() >= 12))
        @(negedge pins.adc_clk);
      @(posedge pins.adc_clk);
      hold_model = 1;
      fast_marker = 1;
      source_zero = 1;
      adc_period = 14.0;
      repeat (24) @(posedge pins.adc_clk);
      adc_period = 40.716 * (1.0 + adc_ppm * 1.0e-6);
      repeat (5) @(posedge pins.adc_clk);
      #6.0;
      stream_on = 0;
      fast_marker = 0;
      source_zero = 0;
      #(3.0 * adc_period);
      spi_read(ADDRESS_DROP_COUNT, count);
      if (count - drops == 0 || count - drops > 24)
        fail("overflow", $sformatf("%0d samples dropped by 24 samples at 71 Msps", count - drops));

      // the dropped zeros never reached the lanes, so the signal takes them back
      source_rewind(int'(count - drops));
      release_hold(-1, int'(count - drops));
      predictor.stream_break();
      push_state($realtime);
      start_stream();
      read_status(status);
      if ((status & (STATUS_OVERFLOW | STATUS_STREAM_BREAK)) != (STATUS_OVERFLOW | STATUS_STREAM_BREAK))
        fail("STATUS", $sformatf("STATUS 0x%02h after an overflow", status));
      expect_relock(80, "after an overflow");
      wait_dumps(2);
      history_recent(1, "after an overflow");

      // datapath reset with samples arriving: the read side drains
      spi_read(ADDRESS_DROP_COUNT, drops);
      clear_status(STATUS_OVERFLOW);
      write_control_mid(CONTROL_CMD_PERMIT | CONTROL_DATAPATH_RESET);
      #12000.0;
      expect_register(ADDRESS_DROP_COUNT, 32'hFFFF, drops, "datapath reset drains");
      expect_register(ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF, 0, "datapath reset takes nothing");
      expect_status(STATUS_OVERFLOW, 0, "datapath reset drains");
      release_datapath(CONTROL_CMD_PERMIT);
      wait_dumps(3);
      history_check(0, 0, 0, "first sample after the datapath release");
      history_check(0, 1, 0, "first sample after the datapath release");
      expect_relock(80, "after the drain");

      // every lane parked with samples arriving
      stop_stream();
      write_control(CONTROL_CMD_PERMIT | (lane_mask() << 8));
      spi_read(ADDRESS_SAMPLE_COUNT, count);
      start_stream();
      #12000.0;
      expect_register(ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF, count, "every lane parked");
      expect_register(ADDRESS_DROP_COUNT, 32'hFFFF, drops, "every lane parked drains");
      expect_status(STATUS_OVERFLOW | STATUS_LOCKED, 0, "every lane parked");
      stop_stream();
      write_control(CONTROL_CMD_PERMIT | CONTROL_DATAPATH_RESET);
      write_control(CONTROL_CMD_PERMIT);
      start_stream();
      wait_lock(80, "after every lane was parked");

      // counts agree once the stream stops
      stop_stream();
      #500.0;
      expect_register(ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF, int'(model_samples), "SAMPLE_COUNT");
      expect_register(ADDRESS_DUMP_COUNT, 32'hFFFF_FFFF, int'(model_dumps), "DUMP_COUNT");

      // Four writes 3 ns apart span 9 ns, so at least two of them land in one core cycle whatever the phase,
      // and the synchronized write pointer steps by more than 1. At 5.5 ns apart a quarter of the phases give no such step.
      start_stream();
      wait_lock(80, "before the write pointer step");
      clear_status(STATUS_STREAM_BREAK);
      wait_dumps(1);
      while (!(predictor.model().samples_since_dump() >= 20))
        @(negedge pins.adc_clk);
      // The clock generator makes the four short cycles itself, from the next rising edge on, and the bench
      // waits by time: a class process waiting for each 3 ns edge of the pin missed some of them in the
      // simulator's coverage build, which left adc_clk at 3 ns. The model breaks the stream 1 ns after the
      // first short cycle starts, before the chip can see a step of 2 (two writes and two synchronizer edges later).
      @(posedge pins.adc_clk);
      adc_fast_cycles = 4;
      #(adc_cycle + 1.0);
      predictor.stream_break();
      push_state($realtime);
      #(4 * 3.0);
      wait_dumps(1);
      expect_status(STATUS_STREAM_BREAK | STATUS_OVERFLOW | STATUS_LOCKED, STATUS_STREAM_BREAK, "write pointer step of more than 1");
      expect_relock(80, "after a write pointer step of more than 1");
      clear_status(STATUS_STREAM_BREAK);
      stop_stream();
      #500.0;
      expect_register(ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF, int'(model_samples), "SAMPLE_COUNT after the write pointer step");
    endtask

    // Moves the running period's last sample so that the first clk edge after its write falls on the given
    // residue modulo 20 core cycles, or keeps it for a residue below 0, and returns the residue. Each stretched
    // ADC cycle is one core period longer (48 ns, within the gap threshold) and comes after the code
    // correction has landed, so the model keeps its candidates.
    task steer_residue(int residue, output int result);
      real nominal;
      int stretches;
      while (!(predictor.model().samples_since_dump() >= 20))
        @(negedge pins.adc_clk);
      result = int'(first_clk_edge_after(next_dump_write()) % 20);
      if (residue < 0 || residue == result)
        return;
      nominal = adc_period;
      stretches = (residue + 20 - result) % 20;
      @(posedge pins.adc_clk);
      adc_period = nominal + 2.0 * clk_step;
      repeat (stretches) @(posedge pins.adc_clk);
      adc_period = nominal;

      // the cycle that starts here is the last stretched one, which the prediction only sees once it ends
      @(posedge pins.adc_clk);
      @(negedge pins.adc_clk);
      result = int'(first_clk_edge_after(next_dump_write()) % 20);
      if (result != residue)
        fail("bench", $sformatf("the last sample's write moved to residue %0d, not %0d", result, residue));
    endtask

    // false locks on a sideband, a harmonic, a code slip and a hypothesis of the last lane, each on a dump
    // that ends a bit and at a chosen phase of fwd_clk
    task false_lock_trial(string kind, int residue, int write_cycle, output int steered);
      component_t next[4];
      component_t saved[4];
      longint flag_dump;
      realtime write_time;
      realtime last_edge;
      int boundary;
      int target;
      dump_result_t result;

      saved = components;
      next = components;
      target = 5 * (lanes - 1) + 3;
      case (kind)
        "sideband": next[2] = tone(300.0, 5.0);
        "harmonic": next[2] = tone(300.0, 15.0);
        "sideband below": next[2] = tone(300.0, -10.0);
        "last lane": next[2] = tone(300.0, offset_bins[target]);
        default: next[0].delay = components[0].delay + (longint'(1) <<< 32);
      endcase

      // the dump after next must end a bit
      forever begin
        wait_dumps(1);
        boundary = predictor.model().bit_boundary();
        if ((model_dumps + 2) % predictor.model().bit_dumps() == boundary && predictor.model().locked)
          break;
      end
      drop_label = kind;
      switch_at_period(next, noise_sigma);
      wait_dumps(1);
      flag_dump = model_dumps;
      steer_residue(residue, steered);
      write_time = next_dump_write();

      // the host writes its permission again in the cycles after the drop
      last_edge = after_accumulation(write_time, write_cycle);
      fork
        spi_write_at(ADDRESS_CONTROL, control, last_edge);
        wait_dumps(1);
      join
      if (!predictor.model().find_result(flag_dump, result) || !result.flag || !result.bit_done)
        fail("bench", $sformatf("%s: dump %0d is not a flagged dump that ends a bit", kind, flag_dump));
      if (kind == "last lane" && (result.power_offset_index != target || 16 * result.power_offset_rest > result.power_tracked * setup.ratios[3:0]))
        fail("bench", $sformatf("%s: dump %0d is not flagged by hypothesis %0d alone", kind, flag_dump, target));
      settle();
      case (kind)
        "code slip":
          expect_status(STATUS_FALSE_LOCK | STATUS_SLIP_SEEN | STATUS_LOCKED, STATUS_FALSE_LOCK | STATUS_SLIP_SEEN, kind);
        default:
          expect_status(STATUS_FALSE_LOCK | STATUS_SIDEBAND_SEEN | STATUS_LOCKED, STATUS_FALSE_LOCK | STATUS_SIDEBAND_SEEN, kind);
      endcase
      if (kind == "last lane")
        history_check(lanes - 1, 0, int'(flag_dump % 256), "the dump that a hypothesis of the last lane flagged");
      clear_status(STATUS_SIDEBAND_SEEN | STATUS_SLIP_SEEN);
      switch_at_period(saved, noise_sigma);
      expect_relock(120, $sformatf("after the %s false lock", kind));
      wait_bit_sync(200, kind);
    endtask

    task test_false_locks();
      int worst[4];
      int largest;
      int first;
      int steered;
      string kinds[4] = '{"sideband", "harmonic", "code slip", "sideband below"};

      setup_defaults();
      setup.bit_log2 = 1;

      // a small code loop gain, so that the code slip moves the replica by a fraction of a sample only
      setup.gains = (4 << 8) | (7 << 4) | 10;
      source_tracked(200.0, 30.0, 0.0, 2);
      data_mode = 3;
      dc_step = 14240;
      bring_up();
      clear_strobe_latencies();
      strobe_learning = 1;
      wait_lock(80, "false locks");
      write_control_mid(CONTROL_CMD_PERMIT);
      wait_bit_sync(200, "false locks");
      strobe_learning = 0;

      // The four trips fall on residues 5 cycles apart, so each waits the same for slot 0 and meets another
      // phase of fwd_clk. Where the strobes gave the slot alignment, that wait is the longest, 4 cycles.
      alignment = slot_alignment();
      first = alignment < 0 ? -1 : (alignment + 1) % 5;
      if (alignment < 0)
        note("the steering strobes leave the slot alignment open, so the trips keep the first trip's wait for slot 0");
      for (int k = 0; k < 4; k++) begin
        if (k == 2)
          clear_status(STATUS_FALSE_LOCK);
        false_lock_trial(kinds[k], first < 0 ? -1 : (first + 5 * k) % 20, 6 + k, steered);
        if (first < 0)
          first = steered;
      end
      false_lock_trial("last lane", -1, 10, steered);

      // the largest latency over the four phases of fwd_clk
      worst = '{-1, -1, -1, -1};
      foreach (drop_figures[k])
        if (drop_figures[k] > worst[drop_phases[k]])
          worst[drop_phases[k]] = drop_figures[k];
      largest = -1;
      for (int phase = 0; phase < 4; phase++) begin
        if (worst[phase] < 0)
          fail("false lock", $sformatf("no false lock was tripped at phase %0d of fwd_clk", phase));
        else
          note($sformatf("false lock at phase %0d: %0d core cycles at most", phase, worst[phase]));
        if (worst[phase] > largest)
          largest = worst[phase];
      end
      if (largest > 20)
        fail("false lock", $sformatf("a false lock took %0d core cycles", largest));
      figure("false_lock_cycles", $sformatf("%0d", largest));
    endtask

    // window statistics: every restart of the fill count, and exact return to zero
    task test_window();
      component_t next[4];
      longint park_dump;
      setup_defaults();
      source_tracked(400.0, 30.0, 0.0, 1);
      setup.energy_shift = 5;
      dc_step = 7120;

      // from power-up
      bring_up();
      wait_lock(80, "window from power-up");
      wait_dumps(24);

      // after datapath reset, with large words left in the memories
      stop_stream();
      write_control(CONTROL_DATAPATH_RESET);
      components[0].amplitude = 100.0;
      write_control(0);
      start_stream();
      wait_lock(80, "window after datapath reset");
      wait_dumps(4);

      // a write of WINDOW restarts the statistics
      write_config_mid(ADDRESS_WINDOW, 5);
      expect_relock(80, "window of 32");
      wait_dumps(2);
      expect_model_status("window of 32");
      write_config_mid(ADDRESS_WINDOW, 4);
      expect_relock(80, "window of 16 again");

      // unparking the last lane restarts them; the unpark lands between periods, with the stream stopped
      write_control_mid(1 << (8 + lanes - 1));
      park_dump = model_dumps;
      wait_dumps(4);
      expect_model_status("a lane parked");
      stop_at_boundary();
      write_control(0);
      start_stream();
      expect_relock(80, "after unparking");
      wait_dumps(2);
      history_recent(1, "after unparking");
      history_check(lanes - 1, 0, int'(park_dump % 256), "the period in which the park was written");
      history_check(lanes - 1, 1, int'(park_dump % 256), "the period in which the park was written");

      // removed signal: the sums must reach exactly zero after W dumps
      stop_stream();
      write_control(CONTROL_DATAPATH_RESET);
      write_config(ADDRESS_RATIOS, 32'h4FC1);
      write_config(ADDRESS_MIN_POWER, 0);
      components[0].amplitude = 200.0;
      components[1] = tone(100.0, 3.0);
      write_control(0);
      start_stream();
      wait_dumps(40);
      if (predictor.model().locked)
        fail("bench", "the per-dump sideband test should hold lock off");
      expect_model_status("sideband held off by the per-dump test");
      next = components;
      next[0].on = 0;
      next[1].on = 0;
      switch_at_period(next, 0.0, 1);
      wait_dumps(2);
      if (!predictor.model().locked)
        fail("bench", "the model should lock on the first zero dump");
      wait_dumps(16);
      if (predictor.model().locked)
        fail("bench", "the model should lose lock when the sums reach zero");
      settle();
      expect_model_status("sums at zero");
    endtask

    // a window of 256 dumps, with the history wrapping
    task test_wrap();
      realtime write_time;
      longint unsigned word;
      int unsigned status;
      int address;
      setup_defaults();
      setup.window_log2 = 8;
      source_tracked(200.0, 30.0, 0.0, 1);
      dc_step = 14240;
      bring_up();
      wait_lock(300, "window of 256");
      write_control_mid(CONTROL_CMD_PERMIT);
      wait_dumps(8);
      expect_model_status("window of 256");
      history_check(0, 0, int'((model_dumps - 1) % 256), "newest word");
      history_check(0, 0, int'(model_dumps % 256), "oldest word");
      history_check(1, 1, int'((model_dumps + 5) % 256), "wrapped word");
      history_check(lanes - 1, 0, int'((model_dumps + 100) % 256), "wrapped word");

      // a history read that meets the dump write on its address
      for (int k = 0; k < 6; k++) begin
        wait_dumps(1);
        write_time = next_dump_write();
        address = int'(model_dumps % 256);
        spi_write_at(ADDRESS_HIST_CTRL, ((k % lanes) << 9) | ((k % 2) << 8) | address, after_accumulation(write_time, 2 * k - 2));
        spi_read(ADDRESS_HIST_STATUS, status);
        begin
          int unsigned low;
          int unsigned high;
          spi_read(ADDRESS_HIST_DATA_LO, low);
          spi_read(ADDRESS_HIST_DATA_HI, high);
          word = {high, low};
        end
        history_verify(k % lanes, k % 2, address, word, status, "history read meeting a dump write");
      end
      wait_dumps(20);
      expect_model_status("window of 256 after wrapping");
    endtask

    // bit sync, command gating, and the early-minus-late power against alternating bits
    task test_bitsync();
      component_t next[4];
      int clear_dumps;
      int agree;
      int disagree;
      setup_defaults();
      setup.bit_log2 = 2;
      source_tracked(200.0, 30.0, 0.0, 4);
      data_mode = 3;
      data_offset = 2;
      dc_step = 14240;
      bring_up();
      wait_lock(80, "bit sync");
      wait_bit_sync(250, "four dumps a bit, no permission");
      wait_dumps(8);
      expect_model_status("bit sync without permission");
      write_control_mid(CONTROL_CMD_PERMIT);
      released_bits = 0;
      wait_dumps(48);
      if (released_bits < 10)
        fail("cmd_valid", $sformatf("%0d bits released in 48 dumps", released_bits));
      write_control_mid(0);
      wait_dumps(12);

      // eight dumps a bit, alternating data
      stop_stream();
      write_control(CONTROL_DATAPATH_RESET);
      write_config(ADDRESS_BIT_LOG2, 3);
      source_bit_dumps = 8;
      data_mode = 1;
      data_offset = 3;
      write_control(CONTROL_CMD_PERMIT);
      start_stream();
      wait_lock(80, "eight dumps a bit");
      wait_bit_sync(200, "eight dumps a bit");
      released_bits = 0;
      wait_dumps(24);
      if (released_bits < 2)
        fail("cmd_valid", $sformatf("%0d bits released in 24 dumps", released_bits));

      // Alternating bits every dump and the code a chip off. The code loop's gain is 0 from here on, so
      // the replica stays where the datapath release put it, aligned to the sample.
      stop_stream();
      write_control(CONTROL_DATAPATH_RESET);
      write_config(ADDRESS_BIT_LOG2, 0);
      write_config(ADDRESS_LOOP_GAINS, (0 << 8) | (7 << 4) | 10);
      source_bit_dumps = 1;
      data_mode = 1;
      components[0].delay = longint'(1) <<< 32;
      write_control(CONTROL_CMD_PERMIT);
      start_stream();
      wait_dumps(24);
      if (predictor.model().locked)
        fail("bench", "the model locks with the code a chip off");
      expect_model_status("code a chip off with alternating bits");
      components[0].delay = 0;

      // Alternating bits every dump, with echoes half a chip early and half a chip late in opposite
      // signs: early minus late alternates in sign from dump to dump while every per-dump test passes,
      // so only the windowed early-minus-late power can hold lock off.
      stop_stream();
      write_control(CONTROL_DATAPATH_RESET);
      write_config(ADDRESS_RATIOS, 32'h24F8);
      components[0].amplitude = 150.0;
      components[1] = tone(66.0, 0.0, -(longint'(1) <<< 31) - code_lag());
      components[2] = tone(-66.0, 0.0, (longint'(1) <<< 31) - code_lag());
      components[1].phase = components[0].phase;
      components[2].phase = components[0].phase;
      noise_sigma = 20.0;
      write_control(CONTROL_CMD_PERMIT);
      start_stream();
      wait_dumps(48);
      if (predictor.model().locked)
        fail("bench", "the model locks with the early and late echoes");
      clear_dumps = 0;
      foreach (recent[k])
        if (recent[k].stats_valid && !recent[k].flag)
          clear_dumps++;
      if (clear_dumps < 16)
        fail("bench", $sformatf("only %0d dumps of the echo test had valid statistics and a clear flag", clear_dumps));
      expect_model_status("early and late echoes with alternating bits");
      next = components;
      next[1].on = 0;
      next[2].on = 0;
      switch_at_period(next, noise_sigma);
      wait_lock(40, "echoes removed");
    endtask

    // parked lanes, refused history reads, and loop freezes
    task test_lanes();
      component_t next[4];
      component_t saved[4];
      int park_lane;
      longint park_dump;
      realtime write_time;
      setup_defaults();
      source_tracked(200.0, 30.0, 0.0, 1);
      data_mode = 3;
      dc_step = 14240;
      bring_up();
      park_lane = lanes - 1;
      wait_lock(80, "lanes");
      write_control_mid(CONTROL_CMD_PERMIT);
      wait_dumps(4);

      // A parked lane drops lock at once and refuses history reads. The park lands in the middle of a
      // period, so the lane still completes that period and writes its words.
      write_control_mid(CONTROL_CMD_PERMIT | (1 << (8 + park_lane)));
      park_dump = model_dumps;
      wait_dumps(2);
      settle();
      expect_model_status("a lane parked");
      history_refused(park_lane, "history read of a parked lane");
      history_check(0, 0, int'((model_dumps - 1) % 256), "history read after a refused one");
      history_refused(lanes, "history read of the first absent lane");
      history_refused(7, "history read of an absent lane");
      expect_register(ADDRESS_HIST_STATUS, 32'h4, 32'h4, "");
      history_check(1, 1, int'((model_dumps - 1) % 256), "history read after an absent lane");

      // a strong tone on a parked lane's hypothesis is masked
      clear_status(STATUS_SIDEBAND_SEEN);
      saved = components;
      next = components;
      next[2] = tone(300.0, offset_bins[5 * park_lane + 2]);
      switch_at_period(next, noise_sigma);
      wait_dumps(5);
      expect_status(STATUS_SIDEBAND_SEEN, 0, "sideband on a parked lane");
      switch_at_period(saved, noise_sigma);
      wait_dumps(2);

      // unparked between periods: the lane's first dump is a full period
      stop_at_boundary();
      write_control(CONTROL_CMD_PERMIT);
      start_stream();
      wait_dumps(2);
      history_recent(1, "first dumps after unparking");
      history_check(park_lane, 0, int'(park_dump % 256), "the period in which the park was written");
      history_check(park_lane, 1, int'(park_dump % 256), "the period in which the park was written");
      expect_relock(80, "after unparking");

      // frozen loops drop lock and stop steering
      write_control_mid(CONTROL_CMD_PERMIT | CONTROL_LOOP_FREEZE);
      wait_dumps(4);
      expect_model_status("loops frozen");
      write_control_mid(CONTROL_CMD_PERMIT);
      expect_relock(80, "after the loops ran again");

      // a freeze written right after a dump's last accumulation
      wait_dumps(1);
      write_time = next_dump_write();
      spi_write_at(ADDRESS_CONTROL, CONTROL_CMD_PERMIT | CONTROL_LOOP_FREEZE, after_accumulation(write_time, 2));
      control = CONTROL_CMD_PERMIT | CONTROL_LOOP_FREEZE;
      apply_control(CONTROL_CMD_PERMIT, control);
      wait_dumps(4);
      write_control_mid(CONTROL_CMD_PERMIT);
      expect_relock(80, "after a freeze right after a dump");

      // a carrier phase error that the downconverter never removes: the integrator and the steering
      // word run into both of their limits
      stop_stream();
      write_control(CONTROL_CMD_PERMIT | CONTROL_DATAPATH_RESET);
      write_config(ADDRESS_ENERGY_SHIFT, 3);
      write_config(ADDRESS_LOOP_GAINS, (8 << 8) | (15 << 4) | 15);
      dc_step = 0;
      components[0].phase = 32'h2000_0000;
      write_control(CONTROL_CMD_PERMIT);
      start_stream();
      wait_dumps(40);
      if (predictor.model().steer_word != 32767 || predictor.model().integrator != 64'sd2147483647)
        fail("bench", $sformatf("steering %0d and integrator %0d short of their upper limits", predictor.model().steer_word, predictor.model().integrator));
      components[0].phase -= 32'h4000_0000;
      wait_dumps(80);
      if (predictor.model().steer_word != -32768 || predictor.model().integrator != -64'sd2147483648)
        fail("bench", $sformatf("steering %0d and integrator %0d short of their lower limits", predictor.model().steer_word, predictor.model().integrator));

    endtask

    // block scaling at full scale, and a sideband 8 dB below the tracked hypothesis
    task test_scaling();
      component_t next[4];
      cahaba_model m;
      longint first_dump;
      bit found;
      int levels[19] = '{0, 1, 1, 2, 3, 4, 6, 9, 12, 17, 24, 34, 48, 68, 96, 136, 192, 272, 300};
      setup_defaults();
      setup.code_length = 1023;
      setup.taps = 'h9;
      setup.seed = 'h3FF;
      setup.carrier = 32'h2000_0000;
      setup.energy_shift = 11;
      setup.gains = 32'h814;
      // the code aligned to the sample, so that early and late balance exactly and no correction moves it
      source_tracked(725.0, 0.0, 0.0, 1);
      components[0].delay = 0;
      data_mode = 2;
      bring_up();
      wait_dumps(2);
      m = predictor.model();
      if (((m.memory[0][0][0] >> 60) & 4'hF) != 15)
        fail("bench", $sformatf("full-scale prompt word has exponent %0d", (m.memory[0][0][0] >> 60) & 4'hF));
      for (int k = 0; k < lanes; k++) begin
        history_check(k, 0, 0, "full-scale word");
        history_check(k, 1, 0, "full-scale word");
      end
      history_check(0, 0, 1, "full-scale word");

      stop_stream();
      write_control(CONTROL_DATAPATH_RESET);
      write_config(ADDRESS_CODE_LENGTH, 500);
      write_config(ADDRESS_CARRIER_FREQ, 32'h0A3D_70A4);
      write_config(ADDRESS_ENERGY_SHIFT, 10);
      source_code(500, 'h9, 'h3FF);
      source_carrier = 32'h0A3D_70A4;
      components[0].amplitude = 340.0;
      components[0].delay = code_lag();
      components[1] = tone(340.0 * 0.398, 3.0);
      components[2] = tone(12.0, offset_bins[11]);
      noise_sigma = 10.0;
      write_control(0);
      start_stream();
      wait_lock(20, "sideband 8 dB below a full-scale prompt");
      history_recent(2, "sideband 8 dB below");

      // Every exponent from 0 to 9 in the prompt memory and from 0 to 8 in the error memory of every lane.
      // Every hypothesis takes the signal, half a chip late, and its amplitude steps by at most a factor of
      // 2 from one period to the next, so no exponent is skipped. The rotation's rounding more than halves
      // the sums at an amplitude of 1, so one period adds the same signal seven chips later.
      stop_stream();
      write_control(CONTROL_DATAPATH_RESET);
      write_config(ADDRESS_CODE_LENGTH, 63);
      write_config(ADDRESS_CARRIER_FREQ, 0);
      write_config(ADDRESS_LOOP_GAINS, 0);
      for (int g = 1; g < 5 * lanes; g++)
        write_config(ADDRESS_OFFSET_FREQ + g, 0);
      source_code(63, 'h9, 'h3FF);
      source_carrier = 0;
      source_defaults();
      data_mode = 2;
      components[0] = tone(real'(levels[0]), 0.0, (longint'(1) <<< 31) - code_lag());
      write_control(0);
      start_stream();
      first_dump = model_dumps;
      for (int level = 1; level < $size(levels); level++) begin
        next = components;
        next[0].amplitude = real'(levels[level]);
        next[1] = next[0];
        next[1].on = level == 2;
        next[1].delay = next[0].delay + (longint'(7) <<< 32);
        switch_at_period(next, 0.0);
        wait_dumps(1);
      end
      wait_dumps(1);
      stop_stream();
      m = predictor.model();
      for (int k = 0; k < lanes; k++)
        for (int memory = 0; memory < 2; memory++)
          for (int exponent = 0; exponent < 10 - memory; exponent++) begin
            found = 0;
            for (longint d = first_dump; d < first_dump + $size(levels) && !found; d++)
              if (((m.memory[k][memory][d % 256] >> 60) & 4'hF) == exponent) begin
                history_check(k, memory, int'(d % 256), $sformatf("exponent %0d", exponent));
                found = 1;
              end
            if (!found)
              fail("bench", $sformatf("no word of exponent %0d in lane %0d memory %0d", exponent, k, memory));
          end
    endtask

    // outputs that rst_n clears at once
    function void expect_outputs_reset(string what);
      if (pins.cmd_enable !== 1'b0 || pins.stat_lock !== 1'b0 || pins.cmd_valid !== 1'b0 || pins.steer_strobe !== 1'b0
          || pins.stat_false_lock !== 1'b0 || pins.stat_bit_sync !== 1'b0 || pins.scan_out !== 2'b00)
        fail("rst_n", $sformatf("%s: forwarded outputs %h and scan_out %b not low", what, forwarded(), pins.scan_out));
    endfunction

    // stops clk low, pulses rst_n and starts the clock again only after the release
    task reset_clock_stopped(string what);
      monitors_on = 0;
      checking = 0;
      stream_on = 0;
      clk_running = 0;
      @(negedge pins.clk);
      #(4.0 * clk_step);
      pins.spi_cs_n = 1;
      pins.rst_n = 0;
      #20.0;
      expect_outputs_reset({what, ", 20 ns into rst_n with clk stopped"});
      #200.0;
      pins.rst_n = 1;
      #200.0;
      expect_outputs_reset({what, ", rst_n released with clk stopped"});
      clk_running = 1;
      repeat (4) @(posedge pins.clk);
      #1.0;
    endtask

    // the first frame after a reset, and registers that no clock gate loads
    task expect_reset_registers(string what);
      write_config(ADDRESS_CODE_SEED, 32'h2A5);
      expect_register(ADDRESS_CODE_SEED, 32'hFFFF_FFFF, 32'h2A5, {what, ": first frame"});
      expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h3, {what, ": CONTROL"});
      expect_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ": STATUS"});
      expect_register(ADDRESS_DUMP_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ": DUMP_COUNT"});
      expect_register(ADDRESS_HIST_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ": HIST_STATUS"});
      expect_register(ADDRESS_HIST_DATA_LO, 32'hFFFF_FFFF, 32'h0, {what, ": HIST_DATA_LO"});
    endtask

    // traffic from the code registers alone, for runs that need dumps but no lock
    task start_traffic();
      chip_reset();
      predictor = new();
      source_rate = setup.code_rate;
      source_carrier = setup.carrier;
      source_code(setup.code_length, setup.taps, setup.seed);
      write_config(ADDRESS_CODE_LENGTH, setup.code_length);
      write_config(ADDRESS_CODE_TAPS, setup.taps);
      write_config(ADDRESS_CODE_SEED, setup.seed);
      write_config(ADDRESS_CARRIER_FREQ, setup.carrier);
      write_control(CONTROL_DATAPATH_RESET);
      write_control(0);
      checking = 1;
      pins_checking = 1;
      stream_on = 1;
    endtask

    // each reset alone in every cycle of a dump's sequence and of a history read, with the first access
    // after it
    task test_reset_slots();
      realtime at;
      longint unsigned word;
      int unsigned status;
      int unsigned previous;
      int lane;
      string what;

      setup_defaults();
      source_tracked(200.0, 30.0, 0.0, 1);
      dc_step = 14240;

      // rst_n with clk stopped, from the dump register through the dump write and the prefetch
      for (int offset = 0; offset <= 12; offset += 3) begin
        start_traffic();
        wait_dumps(2);
        at = after_accumulation(recent[$].write_time, offset);
        #(at - $realtime);
        what = $sformatf("rst_n with clk stopped %0d cycles after a dump's last accumulation", offset);
        reset_clock_stopped(what);
        expect_reset_registers(what);
      end

      // rst_n while a history read of lane 2 or above waits or is served, with clk running and stopped
      for (int offset = 0; offset < 12 * (lanes - 2); offset++) begin
        lane = 2 + offset / 12;
        spi_write(ADDRESS_CONTROL, CONTROL_CAPTURE_RESET);
        at = $realtime + 500.0 + 48.0 * 2.0 * spi_half;
        what = $sformatf("rst_n %0d cycles after the edge 48 of a history request to lane %0d%s", offset % 6, lane,
                         offset % 12 < 6 ? "" : ", clk stopped");
        fork
          spi_write_at(ADDRESS_HIST_CTRL, (lane << 9) | ((offset % 12) << 3), at);
          begin
            #(clk_edge_at(first_clk_edge_after(at) + offset % 6) + 1.0 - $realtime);
            if (offset % 12 < 6) begin
              monitors_on = 0;
              pins.rst_n = 0;
              #20.0;
              expect_outputs_reset(what);
              #200.0;
              pins.rst_n = 1;
              repeat (4) @(posedge pins.clk);
              #1.0;
            end else begin
              reset_clock_stopped(what);
            end
          end
        join
        expect_register(ADDRESS_HIST_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ": HIST_STATUS"});
        expect_register(ADDRESS_HIST_DATA_LO, 32'hFFFF_FFFF, 32'h0, {what, ": HIST_DATA_LO"});
        history_refused(lane, {what, ": a read while the datapath is held"});
      end

      // datapath_reset alone, landing in each cycle of a dump's sequence; the first access after the
      // release is a history read
      bring_up();
      for (int offset = -4; offset <= 14; offset += 3) begin
        what = $sformatf("datapath_reset %0d cycles after a dump's last accumulation", offset);
        note(what);
        wait_dumps(1);
        checking = 0;
        at = after_accumulation(next_dump_write(), offset);
        spi_write_at(ADDRESS_CONTROL, CONTROL_DATAPATH_RESET, at - cycles_ns(3));
        previous = control;
        control = CONTROL_DATAPATH_RESET;
        apply_control(previous, control);
        if (offset < 0) begin
          expect_register(ADDRESS_DUMP_COUNT, 32'hFFFF_FFFF, 0, {what, ": DUMP_COUNT"});
          history_refused(lanes - 1, {what, ": a read while the datapath is held"});
        end
        release_datapath(0);
        start_checking();
        history_read(lanes - 1, 0, 255, word, status);
        if (status[2:0] != 3'b010)
          fail("history", $sformatf("%s: read right after the release, HIST_STATUS 0x%08h", what, status));
        wait_dumps(2);
        history_check(lanes - 1, 0, int'((model_dumps - 1) % 256), what);
        history_check(lanes - 2, 0, int'((model_dumps - 1) % 256), what);
      end
    endtask

    // history reads that meet a dump write or a prefetch, parks and unparks landing in every slot, and
    // frames cut at every edge
    task test_park_slots();
      longint unsigned word;
      int unsigned status;
      int unsigned previous;
      int unsigned ignored;
      int lane;
      int memory;
      int address;
      int step;
      int offset;
      longint park_dump;
      string what;

      setup_defaults();
      source_tracked(200.0, 30.0, 0.0, 1);
      dc_step = 14240;
      bring_up();
      wait_dumps(18);

      // The request lands from before the dump register to after the prefetch, on the address that the
      // dump writes or on the one that the prefetch reads. Lanes 1 and up take turns, so that each sees
      // both memories at both addresses and every slot.
      for (offset = -6; offset <= 14; offset++) begin
        wait_dumps(1);
        lane = 1 + (offset + 6) % (lanes - 1);
        memory = (offset + 6) / (lanes - 1) % 2;
        address = ((offset + 6) / (2 * (lanes - 1)) % 2 == 0) ? int'(model_dumps % 256) : int'((model_dumps + 1 - 16) % 256);
        what = $sformatf("history read of lane %0d landing %0d cycles after a dump's last accumulation", lane, offset);
        spi_write_at(ADDRESS_HIST_CTRL, (lane << 9) | (memory << 8) | address, after_accumulation(next_dump_write(), offset));
        spi_read(ADDRESS_HIST_STATUS, status);
        spi_read(ADDRESS_HIST_DATA_LO, ignored);
        word[31:0] = ignored;
        spi_read(ADDRESS_HIST_DATA_HI, ignored);
        word[63:32] = ignored;
        history_verify(lane, memory, address, word, status, what);
      end

      // every lane from 1 up is parked in each slot after a period's last sample, and unparked in each
      // slot after the last sample before a pause
      for (int trial = 0; trial < 5 * (lanes - 1); trial++) begin
        lane = 1 + trial % (lanes - 1);
        step = trial / (lanes - 1);
        offset = 2 * step - 6 + trial % (lanes - 1);
        what = $sformatf("lane %0d parked %0d cycles after a dump's last accumulation", lane, offset);
        note(what);
        wait_dumps(1);
        park_dump = model_dumps;
        spi_write_at(ADDRESS_CONTROL, 1 << (8 + lane), after_accumulation(next_dump_write(), offset));
        previous = control;
        control = 1 << (8 + lane);
        apply_control(previous, control);
        wait_dumps(2);
        history_refused(lane, what);
        history_check(1 + lane % (lanes - 1), 1, int'((model_dumps - 1) % 256), {what, ", the next lane"});

        offset = 3 * step + trial % (lanes - 1);
        what = $sformatf("lane %0d unparked %0d cycles after the last accumulation before a pause", lane, offset);
        note(what);
        wait_dumps(1);
        stop_after_dump = 1;
        spi_write_at(ADDRESS_CONTROL, 0, after_accumulation(next_dump_write(), offset));
        if (stream_on)
          fail("bench", "the stream still runs after the unpark");
        previous = control;
        control = 0;
        apply_control(previous, control);
        #(3.0 * adc_period);
        start_stream();
        wait_dumps(2);
        history_check(lane, 0, int'((model_dumps - 1) % 256), {what, ", first full period"});
        history_check(lane, 1, int'((model_dumps - 2) % 256), {what, ", first full period"});
        history_check(lane, step % 2, int'(park_dump % 256), {what, ", the period in which the park was written"});
      end

      // frames cut short at every edge write nothing and read nothing, and the next frame works
      for (int cut = 1; cut <= 47; cut++) begin
        spi_frame(0, ADDRESS_MIN_POWER, 32'h200 + cut, ignored, cut);
        spi_frame(1, ADDRESS_HIST_CTRL, 0, ignored, cut);
      end
      expect_register(ADDRESS_MIN_POWER, 32'hFFFF_FFFF, setup.min_power, "writes cut at every edge");
      history_check(lanes - 1, 0, int'((model_dumps - 1) % 256), "after frames cut at every edge");
    endtask

    // A frame in scan_mode, clocked by clk, starts at the first clk edge after scan_mode rises. spi_cs_n
    // is high but for a pulse in the middle, which the SPI logic must ignore.
    task scan_mode_frame(input bit read, input int address, input int unsigned data, output int unsigned result);
      bit [47:0] frame;
      real functional_step;
      frame = {read, 7'(address), 8'h00, data};
      result = 0;
      monitors_on = 0;
      stream_on = 0;
      adc_running = 0;
      #(3.0 * adc_period);
      functional_step = clk_step;
      @(negedge pins.clk);
      pins.spi_cs_n = 1;
      pins.spi_sclk = 0;
      pins.spi_mosi = frame[47];
      pins.scan_mode = 1;
      clk_step = 20.0;
      for (int spi_edge = 1; spi_edge <= 48; spi_edge++) begin
        @(posedge pins.clk);
        @(negedge pins.clk);
        if (spi_edge < 16 && pins.spi_miso !== 1'b0)
          fail("scan_mode", $sformatf("spi_miso high after edge %0d of a frame in scan_mode", spi_edge));
        if (spi_edge >= 16 && spi_edge < 48)
          result[47 - spi_edge] = pins.spi_miso;
        if (spi_edge < 48)
          pins.spi_mosi = frame[47 - spi_edge];
        if (spi_edge == 20)
          pins.spi_cs_n = 0;
        if (spi_edge == 30)
          pins.spi_cs_n = 1;
      end
      repeat (12) @(posedge pins.clk);
      @(negedge pins.clk);
      pins.scan_mode = 0;
      clk_step = functional_step;
      adc_running = 1;
      #200.0;
    endtask

    // scan_mode driven at RTL with scan_en low, so that a netlist's chains hold their functional values:
    // the test muxes put the SPI logic on clk, and every internal reset follows rst_n
    task test_scan_mode();
      realtime at;
      real functional_step;
      int unsigned value;
      string what;

      setup_defaults();
      source_tracked(200.0, 30.0, 0.0, 1);
      dc_step = 14240;

      // a write and a read in scan_mode, each a frame of 48 clk edges with spi_cs_n high
      chip_reset();
      scan_mode_frame(0, ADDRESS_CODE_SEED, 32'h1C3, value);
      expect_register(ADDRESS_CODE_SEED, 32'hFFFF_FFFF, 32'h1C3, "write in scan_mode with spi_cs_n high");
      scan_mode_frame(1, ADDRESS_ID, 0, value);
      if (value != (32'hCA4B_0100 | LANES))
        fail("scan_mode", $sformatf("ID read in scan_mode with spi_cs_n high returns 0x%08h", value));
      scan_mode_frame(1, ADDRESS_CODE_SEED, 0, value);
      if (value != 32'h1C3)
        fail("scan_mode", $sformatf("CODE_SEED read in scan_mode with spi_cs_n high returns 0x%08h", value));
      write_config(ADDRESS_CODE_TAPS, 32'h3A);
      expect_register(ADDRESS_CODE_TAPS, 32'hFFFF_FFFF, 32'h3A, "first frame after scan_mode");

      // rst_n in scan_mode with clk stopped, from the dump register through the prefetch; clk starts again at
      // the scan shift rate after the release
      for (int offset = 1; offset <= 13; offset += 3) begin
        start_traffic();
        wait_dumps(2);
        at = after_accumulation(recent[$].write_time, offset);
        #(at - $realtime);
        what = $sformatf("rst_n in scan_mode with clk stopped %0d cycles after a dump's last accumulation", offset);
        monitors_on = 0;
        checking = 0;
        stream_on = 0;
        clk_running = 0;
        @(negedge pins.clk);
        #(4.0 * clk_step);
        adc_running = 0;
        #(3.0 * adc_period);
        pins.spi_cs_n = 1;
        pins.scan_mode = 1;
        #20.0;
        pins.rst_n = 0;
        #20.0;
        expect_outputs_reset(what);
        #100.0;
        pins.rst_n = 1;
        functional_step = clk_step;
        clk_step = 20.0;
        #100.0;
        clk_running = 1;
        repeat (20) @(posedge pins.clk);
        @(negedge pins.clk);
        pins.scan_mode = 0;
        clk_step = functional_step;
        adc_running = 1;
        #200.0;
        expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h3, {what, ": CONTROL"});
        expect_register(ADDRESS_CODE_SEED, 32'hFFFF_FFFF, 32'h3FF, {what, ": CODE_SEED"});
        expect_register(ADDRESS_SAMPLE_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ": SAMPLE_COUNT"});
        expect_register(ADDRESS_DUMP_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ": DUMP_COUNT"});
        expect_register(ADDRESS_HIST_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ": HIST_STATUS"});
        expect_register(ADDRESS_STATUS, STATUS_LOCKED | STATUS_BIT_SYNC | STATUS_STATS_VALID, 32'h0, {what, ": STATUS"});
      end

      // a whole bring-up after the last of them
      bring_up();
      wait_dumps(3);
      history_recent(1, "after rst_n in scan_mode");
    endtask

    // Edges of a dump's sequence are counted from the last accumulation of its last sample (edge 0). A write whose
    // edge 48 falls 1 ns after edge p is held by the register file from edge p + 3, and a unit that takes the
    // setting at edge t uses the new value when p + 3 < t. From four lanes on the energy unit takes its settings
    // one edge earlier, through its own register stage.
    function int shift_taken_edge();
      return LANES > 3 ? -3 : -2;
    endfunction

    function int ratios_taken_edge();
      return LANES > 3 ? -1 : 0;
    endfunction

    // The window test takes LOCK_RATIO and ERROR_RATIO as it begins, once the 5 LANES + 1 sums have taken the
    // dump's words, and the update ends once the ring has turned again.
    function int test_taken_edge();
      return 12 + 5 * LANES;
    endfunction

    function int update_edge();
      return test_taken_edge() + 12 + 5 * LANES;
    endfunction

    // the running period takes park changes 24 cycles after its last sample is taken (edge -10)
    function int park_taken_edge();
      return 14;
    endfunction

    // a stream break is registered this many edges after the first clk edge that follows the last FIFO write
    // before a gap
    localparam int BREAK_DELAY = 11;

    // +part=NAME runs one part of a sweep alone, to see each part against a faulty build
    function bit part_on(string name);
      string chosen;
      if (!$value$plusargs("part=%s", chosen))
        return 1;
      return chosen == name;
    endfunction

    // the slot alignment, learnt from the steering strobes
    task learn_alignment(string what);
      int limit;
      clear_strobe_latencies();
      strobe_learning = 1;
      limit = 80;
      while (slot_alignment() < 0 && limit > 0) begin
        wait_dumps(1);
        limit--;
      end
      strobe_learning = 0;
      alignment = slot_alignment();
      if (alignment < 0)
        fail("bench", $sformatf("%s: the steering strobes leave the slot alignment open", what));
    endtask

    // edge 0 of the next dump, called right after a dump
    function longint next_edge_zero();
      longint first;
      first = first_clk_edge_after(next_dump_write());
      return first + FIRST_EDGE_CYCLES + (alignment - int'(first % 20) + 20) % 5;
    endfunction

    // Writes a register with edge 48 just after the given edge of a dump's sequence. The model judges that dump
    // with `judged` and takes `value` once the frame ends.
    task write_in_dump(int address, int unsigned value, int unsigned judged, int position, output longint edge_zero);
      realtime last_edge;
      forever begin
        wait_dumps(1);
        edge_zero = next_edge_zero();
        last_edge = clk_edge_at(edge_zero + position) + 1.0;
        if (last_edge - 96.0 * spi_half > $realtime + 200.0)
          break;
      end
      note($sformatf("%s, dump %0d", drop_label, model_dumps));
      predictor.write_register(address, judged);
      spi_write_at(address, value, last_edge);
      predictor.write_register(address, value);
    endtask

    // ENERGY_SHIFT and RATIOS written in every cycle of a dump's judgement and of its window test, from the lower
    // to the higher value. Each value holds lock alone, and a dump or a window test that takes a mix of the two
    // drops it: a shift of 8 on slot 0 and 6 on the rest flags the code slip and the sideband, and the mixed bits of
    // 0x1777 and 0x8888 give limits of 0 or 4, below the sideband at 5.5/16 and the early or late power at about
    // 5/16 of the tracked power, and an ERROR_RATIO of 0.
    task test_settings_in_dump();
      longint edge_zero;
      int unsigned judged;
      int unsigned status;

      setup_defaults();
      setup.ratios = 32'h1777;
      setup.energy_shift = 8;
      source_tracked(200.0, 30.0, 0.0, 1);
      components[1] = tone(200.0 * $sqrt(5.5 / 16.0), offset_bins[1]);
      dc_step = 14240;
      bring_up();
      wait_lock(80, "settings within a dump");
      write_control_mid(CONTROL_CMD_PERMIT);
      learn_alignment("settings within a dump");
      if (alignment < 0)
        return;
      clear_status(STATUS_FALSE_LOCK | STATUS_SIDEBAND_SEEN | STATUS_SLIP_SEEN);

      for (int position = -10; position <= 6 && part_on("shift"); position++) begin
        drop_label = $sformatf("ENERGY_SHIFT 8 to 6 at edge %0d", position);
        write_in_dump(ADDRESS_ENERGY_SHIFT, 6, position + 3 < shift_taken_edge() ? 6 : 8, position, edge_zero);
        write_config(ADDRESS_ENERGY_SHIFT, 8);
        if (!predictor.model().locked)
          fail("bench", $sformatf("%s: the model left lock", drop_label));
      end

      for (int position = -6; position <= update_edge() + 2; position++) begin
        if (!part_on(position < 8 ? "ratios" : "test"))
          continue;
        drop_label = $sformatf("RATIOS 0x1777 to 0x8888 at edge %0d", position);
        judged = position + 3 < ratios_taken_edge() ? 32'h0088 : 32'h0077;
        judged |= position + 3 < test_taken_edge() ? 32'h8800 : 32'h1700;
        write_in_dump(ADDRESS_RATIOS, 32'h8888, judged, position, edge_zero);
        write_config(ADDRESS_RATIOS, 32'h1777);
        if (!predictor.model().locked)
          fail("bench", $sformatf("%s: the model left lock", drop_label));
      end
      drop_label = "";
      expect_status(STATUS_LOCKED | STATUS_FALSE_LOCK | STATUS_SIDEBAND_SEEN | STATUS_SLIP_SEEN, STATUS_LOCKED,
                    "settings written within dumps");
    endtask

    // Breaks the stream so that the break is registered at the given edge of the next dump's sequence: the
    // FIFO writes after that dump's last one are moved by whole core cycles, and one adc_clk period then lasts 12
    // core cycles, which no sample misses.
    task break_at_edge(int position, output longint edge_zero);
      longint last_write;
      longint target;
      longint first;
      int later;
      int stretches;
      real nominal;
      nominal = adc_period;
      forever begin
        wait_dumps(1);
        if (predictor.model().samples_to_period_end() > 40)
          break;
      end
      last_write = adc_edge_count + predictor.model().samples_to_period_end() + 2;
      edge_zero = next_edge_zero();
      target = edge_zero + position;
      later = 0;
      for (int m = 1; m < 20; m++) begin
        first = first_clk_edge_after(adc_edge_at(last_write + m));
        if (first + BREAK_DELAY <= target)
          later = m;
      end
      first = first_clk_edge_after(adc_edge_at(last_write + later));
      stretches = int'(target - BREAK_DELAY - first);
      if (later < 2 || stretches < 0 || stretches >= later) begin
        fail("bench", $sformatf("no FIFO write places a break at edge %0d", position));
        return;
      end
      predictor.break_at_next_update();
      while (!(adc_edge_count >= last_write - 1))
        @(negedge pins.adc_clk);
      if (stretches > 0) begin
        adc_period = nominal + 2.0 * clk_step;
        repeat (stretches) @(negedge pins.adc_clk);
        adc_period = nominal;
      end
      while (!(adc_edge_count >= last_write + later - 1))
        @(negedge pins.adc_clk);
      adc_period = 24.0 * clk_step;
      @(negedge pins.adc_clk);
      adc_period = nominal;
    endtask

    // A stream break in the cycle before a statistics update ends, and in the cycles around it, locked and on the
    // update that would declare lock. The break leaves lock and restarts the window, so lock comes only with the
    // W-th dump after it.
    task test_break_at_update();
      longint edge_zero;
      longint break_dump;
      setup_defaults();
      source_tracked(200.0, 30.0, 0.0, 1);
      data_mode = 3;
      dc_step = 14240;
      bring_up();
      wait_lock(80, "breaks at the update");
      write_control_mid(CONTROL_CMD_PERMIT);
      learn_alignment("breaks at the update");
      if (alignment < 0)
        return;
      for (int trial = 0; trial < 4; trial++) begin
        if (part_on("locked")) begin
          clear_status(STATUS_STREAM_BREAK);
          drop_label = $sformatf("break at edge %0d while locked", update_edge() - 1 - trial);
          note(drop_label);
          if (!predictor.model().locked)
            fail("bench", $sformatf("%s: the model is not locked", drop_label));
          break_at_edge(update_edge() - 1 - trial, edge_zero);
          wait_dumps(2);
          expect_status(STATUS_LOCKED | STATUS_STREAM_BREAK, STATUS_STREAM_BREAK, drop_label);
        end else begin
          write_control_mid(control | CONTROL_LOOP_FREEZE);
          write_control_mid(control & ~CONTROL_LOOP_FREEZE);
        end

        // the update that would declare lock again
        while (!(predictor.model().fill == predictor.model().window() - 2))
          wait_dumps(1);
        clear_status(STATUS_STREAM_BREAK);
        drop_label = $sformatf("break at edge %0d on the update that would declare lock", update_edge() - 1 - trial);
        note(drop_label);
        break_at_edge(update_edge() - 1 - trial, edge_zero);
        break_dump = model_dumps - 1;
        wait_dumps(2);
        expect_status(STATUS_LOCKED | STATUS_STREAM_BREAK, STATUS_STREAM_BREAK, drop_label);
        wait_lock(40, drop_label);
        if (model_dumps - 1 - break_dump != predictor.model().window())
          fail("bench", $sformatf("%s: the model declared lock %0d dumps after the break", drop_label, model_dumps - 1 - break_dump));
      end
      drop_label = "";
    endtask

    // A lane unparked between the point at which the running period takes park changes and the end of its
    // statistics update, after a full and good window of the running lanes. Lock waits until the lane runs and
    // W dumps have followed its restart.
    task test_unpark_at_update();
      longint edge_zero;
      longint unpark_dump;
      realtime last_edge;
      int unsigned previous;
      setup_defaults();
      source_tracked(200.0, 30.0, 0.0, 1);
      dc_step = 14240;
      bring_up();
      wait_lock(80, "unparks at the update");
      write_control_mid(CONTROL_CMD_PERMIT);
      learn_alignment("unparks at the update");
      if (alignment < 0)
        return;
      for (int position = park_taken_edge() - 3; position <= update_edge() + 2; position += 6) begin
        write_control_mid(CONTROL_CMD_PERMIT | (1 << 9));
        wait_dumps(predictor.model().window() + 3);
        if (!predictor.model().stats_valid())
          fail("bench", "the running lanes' window is not full");
        drop_label = $sformatf("lane 1 unparked at edge %0d", position);
        note(drop_label);
        forever begin
          wait_dumps(1);
          edge_zero = next_edge_zero();
          last_edge = clk_edge_at(edge_zero + position) + 1.0;
          if (last_edge - 96.0 * spi_half > $realtime + 200.0)
            break;
        end
        spi_write_at(ADDRESS_CONTROL, CONTROL_CMD_PERMIT, last_edge);
        unpark_dump = model_dumps;
        previous = control;
        control = CONTROL_CMD_PERMIT;
        park_late = 1;
        apply_control(previous, control);
        park_late = 0;
        wait_dumps(3);
        expect_status(STATUS_LOCKED, 0, drop_label);
      end
      wait_lock(40, drop_label);
      if (model_dumps - 1 - unpark_dump != predictor.model().window())
        fail("bench", $sformatf("%s: the model declared lock %0d dumps after the unpark", drop_label, model_dumps - 1 - unpark_dump));
      drop_label = "";
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "resets": begin
          test_resets();
          test_code_end_chip();
        end
        "fifo": test_fifo();
        "false_locks": begin
          test_false_locks();
          test_settings_in_dump();
        end
        "window": begin
          test_window();
          test_break_at_update();
        end
        "wrap": test_wrap();
        "bitsync": test_bitsync();
        "lanes": test_lanes();
        "scaling": test_scaling();
        "reset_slots": test_reset_slots();
        "park_slots": begin
          test_park_slots();
          test_unpark_at_update();
        end
        "scan_mode": test_scan_mode();
        default: fail("bench", $sformatf("no test named %s", name));
      endcase
    endtask

    task run();
      errors = 0;
      spi_half = 25.0;
      pins.rst_n = 1;
      pins.spi_cs_n = 0;
      pins.spi_sclk = 0;
      pins.spi_mosi = 0;
      pins.adc_valid = 0;
      pins.adc_i = 0;
      pins.adc_q = 0;
      pins.scan_mode = 0;
      pins.scan_en = 0;
      pins.scan_in = 0;
      monitors_on = 0;
      checking = 0;
      pins_checking = 0;
      stream_on = 0;
      seed = 20240611;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      source_defaults();
      setup_defaults();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      note($sformatf("test %s", test_name));
      fork
        watchdog_process();
      join_none
      #10.0;
      run_test(test_name);
      settle();
      note($sformatf("checked %0d steering words, %0d command bits, %0d history words and the status pins %0d times",
                     strobes_checked, bits_checked, history_checked, pin_checks));
      foreach (error_counts[kind])
        if (error_counts[kind] > error_limit_per_kind)
          $display("%s: %0d errors in all", kind, error_counts[kind]);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
