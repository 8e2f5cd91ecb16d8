`ifndef CAHABA_LANES
`define CAHABA_LANES 3
`endif

package cahaba_model_pkg;

  localparam int LANES = `CAHABA_LANES;
  localparam int HYPOTHESES = 5 * LANES;
  localparam int TAP_EARLY = 0;
  localparam int TAP_PROMPT = 1;
  localparam int TAP_LATE = 2;
  localparam int LOG_DEPTH = 8;

  // the code correction of a dump may join the advance after any of the first sixteen samples of the next period
  localparam int CORRECTION_WINDOW = 16;

  int cos_table[256];
  int sin_table[256];
  bit tables_built;

  function automatic void build_tables();
    real angle;
    for (int p = 0; p < 256; p++) begin
      angle = 2.0 * 3.14159265358979323846 * p / 256.0;
      cos_table[p] = $rtoi($floor(127.0 * $cos(angle) + 0.5));
      sin_table[p] = $rtoi($floor(127.0 * $sin(angle) + 0.5));
    end
    tables_built = 1;
  endfunction

  function automatic longint wrap24(longint value);
    longint low;
    low = value & 64'hFF_FFFF;
    if (low[23])
      low = low - 64'h100_0000;
    return low;
  endfunction

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint scale12(longint value, int shift);
    return saturate(value >>> shift, -2048, 2047);
  endfunction

  function automatic longint unsigned encode_word(longint values[10]);
    int shift;
    longint unsigned word;
    longint mantissa;
    bit fits;
    for (shift = 3; shift < 18; shift++) begin
      fits = 1;
      for (int j = 0; j < 10; j++)
        if (values[j] < -(64'sd1 <<< (shift + 5)) || values[j] >= (64'sd1 <<< (shift + 5)))
          fits = 0;
      if (fits)
        break;
    end
    word = longint'(shift - 3) << 60;
    for (int j = 0; j < 10; j++) begin
      mantissa = saturate((values[j] + (64'sd1 <<< (shift - 1))) >>> shift, -32, 31);
      word |= (longint'(mantissa) & 64'h3F) << (6 * j);
    end
    return word;
  endfunction

  function automatic longint word_mantissa(longint unsigned word, int j);
    longint value;
    value = longint'((word >> (6 * j)) & 64'h3F);
    if (value >= 32)
      value -= 64;
    return value;
  endfunction

  function automatic longint word_power(longint unsigned word, int slot);
    longint real_part;
    longint imaginary_part;
    int exponent;
    exponent = int'((word >> 60) & 64'hF);
    real_part = word_mantissa(word, 2 * slot);
    imaginary_part = word_mantissa(word, 2 * slot + 1);
    return (real_part * real_part + imaginary_part * imaginary_part) <<< (2 * exponent);
  endfunction

  typedef struct {
    longint dump;
    longint last_sample;
    realtime write_time;
    bit strobe;
    longint strobe_index;
    int steer;
    bit sideband;
    bit slip;
    bit flag;
    bit locked;
    bit declared;
    bit lost;
    bit lost_false;
    bit stats_valid;
    bit window_good;
    bit bit_done;
    bit bit_value;
    bit bit_allowed;
    bit bit_mandatory;
    bit bit_sync;
    longint prompt_i;
    longint prompt_q;
    longint power_tracked;
    longint power_early;
    longint power_late;
    longint power_offset_max;
    int power_offset_index;
    longint power_offset_rest;
  } dump_result_t;

  typedef struct {
    bit known;
    longint unsigned word;
  } history_word_t;

  class cahaba_model;

    // registers
    int lanes = LANES;
    int unsigned code_length = 1023;
    int unsigned code_taps = 32'h9;
    int unsigned code_seed = 32'h3FF;
    int unsigned code_rate = 32'h2000_0000;
    int unsigned carrier_freq = 0;
    int window_log2 = 4;
    int bit_log2 = 0;
    int sideband_ratio = 8;
    int slip_ratio = 12;
    int lock_ratio = 4;
    int error_ratio = 4;
    int energy_shift = 6;
    longint min_power = 256;
    int kp = 4;
    int ki = 1;
    int code_gain = 8;
    int unsigned offset_freq[HYPOTHESES];
    bit permit;
    bit freeze;
    bit loops_frozen;
    bit gate_pending;
    bit gate_value;
    bit [5:0] park;
    bit [5:0] park_request;
    bit park_pending;
    bit in_reset = 1;
    bit update_void;

    // code and carrier
    bit chips[1024];
    longint position;
    int unsigned carrier_phase;
    int unsigned offset_phase[HYPOTHESES];
    longint accumulator[HYPOTHESES][3][2];

    // code correction waiting for its sample
    bit correction_pending;
    longint correction;
    int correction_age;
    realtime correction_time;
    bit branched;
    longint branched_dump;
    realtime branched_delay;

    // counts
    longint samples;
    longint dumps;
    longint strobes;

    // memories: the newest and the previous word at each address
    longint unsigned memory[LANES][2][256];
    longint memory_dump[LANES][2][256];
    longint unsigned memory_old[LANES][2][256];
    longint memory_old_dump[LANES][2][256];

    // statistics, and what the last dump added to them
    longint sum[HYPOTHESES];
    longint sum_error;
    int fill;
    longint added[HYPOTHESES];
    longint added_error;
    bit added_valid;

    // loops
    longint integrator;
    int steer_word;

    // lock and bit sync
    bit locked;
    bit false_lock;
    bit false_lock_known = 1;
    bit bit_sync;
    bit sideband_seen;
    bit slip_seen;
    int lock_declarations;
    int change_count[16];
    bit have_previous;
    bit previous_sign;
    longint prompt_history[16];

    dump_result_t log[$];

    function new();
      if (!tables_built)
        build_tables();
      for (int g = 0; g < HYPOTHESES; g++)
        offset_freq[g] = 0;
      permit = 0;
      freeze = 0;
      park_request = 0;
      park = 0;
      park_pending = 0;
      in_reset = 1;
      update_void = 0;
      locked = 0;
      false_lock = 0;
      sideband_seen = 0;
      slip_seen = 0;
      lock_declarations = 0;
      for (int k = 0; k < LANES; k++)
        for (int m = 0; m < 2; m++)
          for (int a = 0; a < 256; a++) begin
            memory_dump[k][m][a] = -1;
            memory_old_dump[k][m][a] = -1;
          end
      datapath_reset();
    endfunction

    function cahaba_model clone();
      cahaba_model copy;
      copy = new this;
      return copy;
    endfunction

    function int window();
      return 1 << window_log2;
    endfunction

    function int bit_dumps();
      return 1 << bit_log2;
    endfunction

    function bit cmd_enable();
      return permit && locked;
    endfunction

    function bit stats_valid();
      return fill >= window();
    endfunction

    function bit lane_running(int k);
      return k < lanes && !park[k];
    endfunction

    function bit all_parked();
      for (int k = 0; k < lanes; k++)
        if (!park[k])
          return 0;
      return 1;
    endfunction

    function int unsigned hypothesis_step(int g);
      return g == 0 ? 0 : offset_freq[g];
    endfunction

    function void build_code();
      int unsigned state;
      int unsigned feedback;
      state = code_seed & 10'h3FF;
      for (int c = 0; c < 1024; c++) begin
        chips[c] = state[0];
        feedback = $countones(state & code_taps & 10'h3FF) & 1;
        state = (state >> 1) | (feedback << 9);
      end
    endfunction

    function void restart_statistics();
      fill = 0;
      sum_error = 0;
      for (int g = 0; g < HYPOTHESES; g++)
        sum[g] = 0;
    endfunction

    function void clear_lane(int k);
      for (int h = 0; h < 5; h++) begin
        offset_phase[5 * k + h] = 0;
        for (int t = 0; t < 3; t++) begin
          accumulator[5 * k + h][t][0] = 0;
          accumulator[5 * k + h][t][1] = 0;
        end
      end
    endfunction

    function void datapath_reset();
      position = 0;
      carrier_phase = 0;
      for (int k = 0; k < LANES; k++)
        clear_lane(k);
      correction_pending = 0;
      correction = 0;
      correction_age = 0;
      correction_time = 0;
      branched = 0;
      branched_dump = -1;
      branched_delay = 0;
      samples = 0;
      dumps = 0;
      strobes = 0;
      restart_statistics();
      update_void = 0;
      added_valid = 0;
      integrator = 0;
      steer_word = 0;
      loops_frozen = freeze;
      gate_pending = 0;
      locked = 0;
      false_lock_known = 0;
      bit_sync = 0;
      for (int b = 0; b < 16; b++) begin
        change_count[b] = 0;
        prompt_history[b] = 0;
      end
      have_previous = 0;
      previous_sign = 0;
      park = park_request;
      park_pending = 0;
      log.delete();
      build_code();
    endfunction

    // code chips and period end for a code position, packed as {last, late, prompt, early}
    function bit [3:0] decisions(longint at);
      longint chip_index;
      longint fraction;
      longint length;
      bit early;
      bit prompt;
      bit late;
      bit last;
      length = longint'(code_length);
      chip_index = at >>> 32;
      fraction = at & 64'hFFFF_FFFF;
      prompt = chips[chip_index];
      if (fraction >= 64'h8000_0000) begin
        early = chips[(chip_index + 1) % length];
        late = chips[chip_index];
      end else begin
        early = chips[chip_index];
        late = chips[(chip_index + length - 1) % length];
      end
      last = (at + longint'(code_rate)) >= (length <<< 32);
      return {last, late, prompt, early};
    endfunction

    function longint wrap_position(longint at);
      longint span;
      span = longint'(code_length) <<< 32;
      at = at % span;
      if (at < 0)
        at += span;
      return at;
    endfunction

    function void apply_correction();
      position = wrap_position(position + correction);
      correction_pending = 0;
    endfunction

    // whether this sample's chips depend on the pending correction
    function bit correction_matters();
      return decisions(position) != decisions(wrap_position(position + correction));
    endfunction

    function int samples_to_period_end();
      longint span;
      span = longint'(code_length) <<< 32;
      return int'((span - position + longint'(code_rate) - 1) / longint'(code_rate));
    endfunction

    function longint samples_since_dump();
      if (log.size() == 0)
        return samples;
      return samples - 1 - log[$].last_sample;
    endfunction

    // a sample reaches the lanes unless the read side drains it
    function bit takes_samples();
      return !in_reset && !all_parked();
    endfunction

    function void take_sample(int i_value, int q_value, realtime write_time, output bit dumped, output dump_result_t result);
      bit [3:0] chip_set;
      longint rotated_i;
      longint rotated_q;
      int phase_index;
      int g;
      chip_set = decisions(position);
      for (int k = 0; k < lanes; k++) begin
        if (park[k])
          continue;
        for (int h = 0; h < 5; h++) begin
          g = 5 * k + h;
          phase_index = ((carrier_phase >> 24) + (offset_phase[g] >> 24)) & 255;
          offset_phase[g] += hypothesis_step(g);
          rotated_i = (longint'(i_value) * cos_table[phase_index] + longint'(q_value) * sin_table[phase_index]) >>> 7;
          rotated_q = (longint'(q_value) * cos_table[phase_index] - longint'(i_value) * sin_table[phase_index]) >>> 7;
          for (int t = 0; t < 3; t++) begin
            if (chip_set[t]) begin
              accumulator[g][t][0] = wrap24(accumulator[g][t][0] - rotated_i);
              accumulator[g][t][1] = wrap24(accumulator[g][t][1] - rotated_q);
            end else begin
              accumulator[g][t][0] = wrap24(accumulator[g][t][0] + rotated_i);
              accumulator[g][t][1] = wrap24(accumulator[g][t][1] + rotated_q);
            end
          end
        end
      end
      carrier_phase += carrier_freq;
      position += longint'(code_rate);
      if (position >= (longint'(code_length) <<< 32))
        position -= longint'(code_length) <<< 32;
      samples++;
      if (correction_pending)
        correction_age++;
      dumped = chip_set[3];
      if (dumped)
        dump_period(write_time, result);
    endfunction

    function longint pair_power(longint real_part, longint imaginary_part);
      longint a;
      longint b;
      a = scale12(real_part, energy_shift);
      b = scale12(imaginary_part, energy_shift);
      return a * a + b * b;
    endfunction

    function void write_memory(int k, int m, int address, longint unsigned word);
      memory_old[k][m][address] = memory[k][m][address];
      memory_old_dump[k][m][address] = memory_dump[k][m][address];
      memory[k][m][address] = word;
      memory_dump[k][m][address] = dumps;
    endfunction

    function void dump_period(realtime write_time, output dump_result_t result);
      longint values[10];
      longint unsigned prompt_words[LANES];
      longint unsigned error_words[LANES];
      longint unsigned retired_prompt[LANES];
      longint unsigned retired_error[LANES];
      longint power[HYPOTHESES];
      longint offset_max;
      int offset_index;
      longint offset_rest;
      longint power_tracked;
      longint power_early;
      longint power_late;
      longint error_value;
      longint sum_offset_max;
      longint prompt_sum;
      bit sideband;
      bit slip;
      bit flag;
      bit power_ok;
      bit sideband_ok;
      bit error_ok;
      bit good;
      bit sign;
      bit locked_before;
      bit sync_before;
      int address;
      int retired_address;
      int phase;
      int boundary;
      int count_max;
      int g;

      result = '{default: 0};
      result.dump = dumps;
      result.last_sample = samples - 1;
      result.write_time = write_time;
      locked_before = locked;
      sync_before = bit_sync;
      address = int'(dumps % 256);
      retired_address = int'((dumps + 256 - window()) % 256);

      // prefetched words of dump n - W, read before the write
      for (int k = 0; k < lanes; k++) begin
        retired_prompt[k] = memory[k][0][retired_address];
        retired_error[k] = memory[k][1][retired_address];
      end

      // block-scaled words
      for (int k = 0; k < lanes; k++) begin
        if (park[k])
          continue;
        for (int h = 0; h < 5; h++) begin
          values[2 * h] = accumulator[5 * k + h][TAP_PROMPT][0];
          values[2 * h + 1] = accumulator[5 * k + h][TAP_PROMPT][1];
        end
        prompt_words[k] = encode_word(values);
        for (int h = 0; h < 5; h++) begin
          values[2 * h] = (accumulator[5 * k + h][TAP_EARLY][0] - accumulator[5 * k + h][TAP_LATE][0]) >>> 1;
          values[2 * h + 1] = (accumulator[5 * k + h][TAP_EARLY][1] - accumulator[5 * k + h][TAP_LATE][1]) >>> 1;
        end
        error_words[k] = encode_word(values);
        write_memory(k, 0, address, prompt_words[k]);
        write_memory(k, 1, address, error_words[k]);
      end

      // energy unit
      offset_max = 0;
      offset_index = -1;
      for (int k = 0; k < lanes; k++) begin
        if (park[k])
          continue;
        for (int h = 0; h < 5; h++) begin
          g = 5 * k + h;
          power[g] = pair_power(accumulator[g][TAP_PROMPT][0], accumulator[g][TAP_PROMPT][1]);
          if (g != 0 && (offset_index < 0 || power[g] > offset_max)) begin
            offset_max = power[g];
            offset_index = g;
          end
        end
      end
      // the strongest offset hypothesis but the largest, to tell a sideband seen in one hypothesis alone
      offset_rest = 0;
      for (int k = 0; k < lanes; k++)
        for (int h = 0; h < 5; h++) begin
          g = 5 * k + h;
          if (!park[k] && g != 0 && g != offset_index && power[g] > offset_rest)
            offset_rest = power[g];
        end
      if (park[0]) begin
        power_tracked = 0;
        power_early = 0;
        power_late = 0;
      end else begin
        power_tracked = power[0];
        power_early = pair_power(accumulator[0][TAP_EARLY][0], accumulator[0][TAP_EARLY][1]);
        power_late = pair_power(accumulator[0][TAP_LATE][0], accumulator[0][TAP_LATE][1]);
      end
      sideband = !park[0] && 16 * offset_max > power_tracked * sideband_ratio;
      slip = !park[0] && 16 * (power_early > power_late ? power_early : power_late) > power_tracked * slip_ratio;
      flag = sideband || slip;
      sideband_seen |= sideband;
      slip_seen |= slip;
      result.prompt_i = accumulator[0][TAP_PROMPT][0];
      result.prompt_q = accumulator[0][TAP_PROMPT][1];
      result.power_tracked = power_tracked;
      result.power_early = power_early;
      result.power_late = power_late;
      result.power_offset_max = offset_max;
      result.power_offset_index = offset_index;
      result.power_offset_rest = offset_rest;
      result.sideband = sideband;
      result.slip = slip;
      result.flag = flag;

      // loop filters
      if (!loops_frozen) begin
        if (scale12(accumulator[0][TAP_PROMPT][0], energy_shift) >= 0)
          error_value = scale12(accumulator[0][TAP_PROMPT][1], energy_shift);
        else
          error_value = -scale12(accumulator[0][TAP_PROMPT][1], energy_shift);
        integrator = saturate(integrator + (error_value <<< ki), -64'sd2147483648, 64'sd2147483647);
        steer_word = int'(saturate((integrator + (error_value <<< kp)) >>> 12, -32768, 32767));
        result.strobe = 1;
        result.strobe_index = strobes;
        result.steer = steer_word;
        strobes++;
        correction = saturate((power_early - power_late) <<< code_gain, -(64'sd1 <<< 28), 64'sd1 <<< 28);
        correction_pending = correction != 0;
        correction_age = 0;
        correction_time = write_time;
      end

      // window statistics
      added_valid = !freeze;
      added_error = 0;
      for (int g = 0; g < HYPOTHESES; g++)
        added[g] = 0;
      if (freeze) begin
        restart_statistics();
      end else begin
        for (int k = 0; k < lanes; k++) begin
          if (park[k])
            continue;
          for (int h = 0; h < 5; h++) begin
            added[5 * k + h] = word_power(prompt_words[k], h);
            sum[5 * k + h] += word_power(prompt_words[k], h);
            if (fill >= window())
              sum[5 * k + h] -= word_power(retired_prompt[k], h);
          end
        end
        if (!park[0]) begin
          added_error = word_power(error_words[0], 0);
          sum_error += word_power(error_words[0], 0);
          if (fill >= window())
            sum_error -= word_power(retired_error[0], 0);
        end
        if (fill < window())
          fill++;
      end
      sum_offset_max = 0;
      for (int k = 0; k < lanes; k++) begin
        if (park[k])
          continue;
        for (int h = 0; h < 5; h++) begin
          g = 5 * k + h;
          if (g != 0 && sum[g] > sum_offset_max)
            sum_offset_max = sum[g];
        end
      end
      power_ok = sum[0] >= (min_power <<< 16);
      sideband_ok = 16 * sum_offset_max < sum[0] * lock_ratio;
      error_ok = 16 * sum_error < sum[0] * error_ratio;
      good = stats_valid() && power_ok && sideband_ok && error_ok;
      result.stats_valid = stats_valid();
      result.window_good = good;

      // lock state machine
      if (locked) begin
        if (flag) begin
          result.lost = 1;
          result.lost_false = 1;
        end else if (!freeze && !good) begin
          result.lost = 1;
          result.lost_false = !sideband_ok || !error_ok;
        end
      end else if (good && !flag && park == 0 && park_request == 0 && !freeze && !update_void) begin
        result.declared = 1;
      end

      // a stream break that meets this dump's update leaves lock, and the update counts for nothing
      if (update_void && locked && !result.lost)
        result.lost = 1;
      if (result.declared) begin
        locked = 1;
        false_lock = 0;
        false_lock_known = 1;
        lock_declarations++;
      end
      if (result.lost) begin
        locked = 0;
        if (result.lost_false) begin
          false_lock = 1;
          false_lock_known = 1;
        end
        restart_statistics();
      end
      if (update_void) begin
        restart_statistics();
        update_void = 0;
      end
      result.locked = locked;

      // bit synchronizer
      sign = accumulator[0][TAP_PROMPT][0] < 0;
      phase = int'(dumps % bit_dumps());
      if (have_previous && sign != previous_sign) begin
        change_count[phase]++;
        if (change_count[phase] > 31)
          for (int b = 0; b < 16; b++)
            change_count[b] = change_count[b] >> 1;
      end
      previous_sign = sign;
      have_previous = 1;
      prompt_history[int'(dumps % 16)] = accumulator[0][TAP_PROMPT][0];
      boundary = 0;
      count_max = -1;
      for (int b = 0; b < bit_dumps(); b++)
        if (change_count[b] > count_max) begin
          count_max = change_count[b];
          boundary = b;
        end
      bit_sync = locked && (bit_dumps() == 1 || count_max >= 16);
      result.bit_sync = bit_sync;
      if (int'((dumps + 1) % bit_dumps()) == boundary) begin
        prompt_sum = 0;
        for (int b = 0; b < bit_dumps(); b++)
          prompt_sum += prompt_history[int'((dumps + 16 - b) % 16)];
        result.bit_done = 1;
        result.bit_value = prompt_sum < 0;
        result.bit_allowed = permit && (locked_before || locked) && (sync_before || bit_sync) && !flag;
        result.bit_mandatory = result.bit_allowed && locked_before && locked && sync_before && bit_sync;
      end

      // the loops' clock gate follows LOOP_FREEZE once this dump's work is done
      if (gate_pending) begin
        loops_frozen = gate_value;
        gate_pending = 0;
      end

      for (int k = 0; k < lanes; k++)
        if (!park[k])
          clear_accumulators(k);
      dumps++;
      log.push_back(result);

      // a park written while samples flow reaches the lanes once this dump's work is done
      if (park_pending) begin
        apply_park(park_request);
        park_pending = 0;
      end
      if (log.size() > LOG_DEPTH)
        void'(log.pop_front());
    endfunction

    function void clear_accumulators(int k);
      for (int h = 0; h < 5; h++)
        for (int t = 0; t < 3; t++) begin
          accumulator[5 * k + h][t][0] = 0;
          accumulator[5 * k + h][t][1] = 0;
        end
    endfunction

    // the lanes' gates and the energy and statistics units follow the park mask here
    function void apply_park(bit [5:0] mask);
      bit unparked;
      unparked = 0;
      for (int k = 0; k < lanes; k++)
        if (park[k] && !mask[k]) begin
          clear_lane(k);
          unparked = 1;
        end
      park = mask;
      if (unparked)
        restart_statistics();
    endfunction

    // The lock state machine reads the register at once. The lanes follow at once while no samples
    // flow, and otherwise after the dump of the period in which the write lands.
    function void request_park(bit [5:0] mask, bit after_dump);
      park_request = mask;
      if (mask != 0 && locked) begin
        locked = 0;
        bit_sync = 0;
        restart_statistics();
      end
      if (after_dump) begin
        park_pending = 1;
      end else begin
        apply_park(mask);
        park_pending = 0;
      end
    endfunction

    // the register acts on lock and statistics at once, and the loops' gate after the next dump when
    // the write lands in the middle of a period
    function void set_freeze(bit value, bit gate_after_dump);
      freeze = value;
      if (gate_after_dump) begin
        gate_pending = 1;
        gate_value = value;
      end else begin
        loops_frozen = value;
        gate_pending = 0;
      end
      if (value) begin
        locked = 0;
        bit_sync = 0;
        restart_statistics();
      end
    endfunction

    // a stopped stream also lets a waiting park reach the lanes
    function void stream_break();
      restart_statistics();
      locked = 0;
      bit_sync = 0;
      if (park_pending) begin
        apply_park(park_request);
        park_pending = 0;
      end
    endfunction

    // A break in the first samples after a dump restarts the statistics before that dump's words reach
    // them, so the words open the new window.
    function void stream_break_before_words();
      stream_break();
      if (!added_valid)
        return;
      for (int g = 0; g < HYPOTHESES; g++)
        sum[g] = added[g];
      sum_error = added_error;
      fill = 1;
    endfunction

    function int bit_boundary();
      int boundary;
      int count_max;
      boundary = 0;
      count_max = -1;
      for (int b = 0; b < bit_dumps(); b++)
        if (change_count[b] > count_max) begin
          count_max = change_count[b];
          boundary = b;
        end
      return boundary;
    endfunction

    function void set_datapath_reset(bit value);
      if (value) begin
        in_reset = 1;
        datapath_reset();
      end else begin
        in_reset = 0;
        build_code();
      end
    endfunction

    function void write_register(int address, int unsigned value);
      int g;
      case (address)
        'h03: code_length = value[9:0] < 15 ? 15 : value[9:0];
        'h04: code_taps = value[9:0];
        'h05: code_seed = value[9:0];
        'h06: code_rate = value;
        'h07: carrier_freq = value;
        'h08: write_window(value[3:0] < 4 ? 4 : value[3:0] > 8 ? 8 : int'(value[3:0]));
        'h09: bit_log2 = value[2:0] > 4 ? 4 : int'(value[2:0]);
        'h0A: begin
          sideband_ratio = value[3:0];
          slip_ratio = value[7:4];
          lock_ratio = value[11:8];
          error_ratio = value[15:12];
        end
        'h0B: energy_shift = value[3:0];
        'h0C: min_power = value;
        'h0D: begin
          kp = value[3:0];
          ki = value[7:4];
          code_gain = value[12:8];
        end
        default: begin
          g = address - 'h20;
          if (g > 0 && g < 5 * lanes)
            offset_freq[g] = value;
        end
      endcase
    endfunction

    function void write_window(int log2_value);
      window_log2 = log2_value;
      restart_statistics();
    endfunction

    // the word that a history read returns when served at this dump count
    function history_word_t history(int k, int m, int address, longint count);
      history_word_t value;
      value.known = 0;
      value.word = 0;
      if (memory_dump[k][m][address] >= 0 && memory_dump[k][m][address] < count) begin
        value.known = 1;
        value.word = memory[k][m][address];
      end else if (memory_old_dump[k][m][address] >= 0 && memory_old_dump[k][m][address] < count) begin
        value.known = 1;
        value.word = memory_old[k][m][address];
      end
      return value;
    endfunction

    function bit find_result(longint dump, output dump_result_t result);
      foreach (log[i])
        if (log[i].dump == dump) begin
          result = log[i];
          return 1;
        end
      return 0;
    endfunction

    function bit find_strobe(longint index, output dump_result_t result);
      foreach (log[i])
        if (log[i].strobe && log[i].strobe_index == index) begin
          result = log[i];
          return 1;
        end
      return 0;
    endfunction

    // state that two candidates must share to be merged
    function bit same_state(cahaba_model other);
      if (position != other.position || correction_pending != other.correction_pending)
        return 0;
      if (correction_pending && correction != other.correction)
        return 0;
      if (integrator != other.integrator || locked != other.locked || fill != other.fill)
        return 0;
      for (int g = 0; g < 5 * lanes; g++) begin
        if (sum[g] != other.sum[g])
          return 0;
        for (int t = 0; t < 3; t++)
          if (accumulator[g][t][0] != other.accumulator[g][t][0] || accumulator[g][t][1] != other.accumulator[g][t][1])
            return 0;
      end
      return sum_error == other.sum_error;
    endfunction

  endclass

  // Candidates differ only in the sample that took a dump's code correction, which the
  // specification leaves open, and the observed steering words and history words prune them.
  class cahaba_predictor;

    cahaba_model candidates[$];
    int branch_limit = 32;
    bit overflowed;

    // Where a branch was resolved, the delay from the dump's last sample to the sample before which
    // the correction landed is learnt, and later branches are kept within two samples of those delays.
    bit learned;
    realtime learned_low;
    realtime learned_high;
    longint learned_dump = -1;
    realtime slack = 82.0;

    function new();
      cahaba_model first;
      first = new();
      candidates.push_back(first);
      overflowed = 0;
      learned = 0;
      learned_low = 0;
      learned_high = 0;
      learned_dump = -1;
    endfunction

    function cahaba_model model();
      return candidates[0];
    endfunction

    function int count();
      return candidates.size();
    endfunction

    function void offer_sample(int i_value, int q_value, realtime write_time, output bit taken, output bit dumped, output dump_result_t result);
      cahaba_model next[$];
      cahaba_model branch;
      realtime delay;
      bit in_window;
      bit forced;
      bit candidate_dumped;
      dump_result_t candidate_result;
      taken = candidates[0].takes_samples();
      dumped = 0;
      result = '{default: 0};
      if (!taken)
        return;

      // branch where the correction moves this sample's chips
      foreach (candidates[i]) begin
        if (candidates[i].correction_pending && candidates[i].correction_age >= 1) begin
          delay = write_time - candidates[i].correction_time;
          if (learned) begin
            in_window = delay >= learned_low - slack && delay <= learned_high + slack;
            forced = delay > learned_high + slack;
          end else begin
            in_window = 1;
            forced = candidates[i].correction_age >= CORRECTION_WINDOW;
          end
          if (forced) begin
            candidates[i].apply_correction();
          end else if (in_window && candidates[i].correction_matters()) begin
            branch = candidates[i].clone();
            branch.apply_correction();
            branch.branched = 1;
            branch.branched_dump = branch.dumps - 1;
            branch.branched_delay = delay;
            next.push_back(branch);
          end
        end
        next.push_back(candidates[i]);
      end
      candidates = next;

      foreach (candidates[i]) begin
        candidates[i].take_sample(i_value, q_value, write_time, candidate_dumped, candidate_result);
        if (i == 0) begin
          dumped = candidate_dumped;
          result = candidate_result;
        end
      end
      merge();
    endfunction

    function void merge();
      cahaba_model kept[$];
      bit duplicate;
      foreach (candidates[i]) begin
        duplicate = 0;
        foreach (kept[j])
          if (kept[j].same_state(candidates[i]))
            duplicate = 1;
        if (!duplicate && kept.size() >= branch_limit)
          overflowed = 1;
        else if (!duplicate)
          kept.push_back(candidates[i]);
      end
      candidates = kept;
    endfunction

    // keeps the candidates that sent this word; returns 0 when none did
    function bit observe_steer(longint index, int word, output int expected);
      cahaba_model kept[$];
      dump_result_t result;
      bit found;
      expected = 0;
      found = 0;
      foreach (candidates[i]) begin
        if (candidates[i].find_strobe(index, result)) begin
          if (!found)
            expected = result.steer;
          found = 1;
          if (result.steer == word)
            kept.push_back(candidates[i]);
        end else begin
          kept.push_back(candidates[i]);
        end
      end
      if (kept.size() == 0)
        return 0;
      candidates = kept;
      learn();
      return 1;
    endfunction

    function void learn();
      if (!candidates[0].branched || candidates[0].branched_dump <= learned_dump)
        return;
      foreach (candidates[i])
        if (!candidates[i].branched || candidates[i].branched_dump != candidates[0].branched_dump
            || candidates[i].branched_delay != candidates[0].branched_delay)
          return;
      if (!learned || candidates[0].branched_delay < learned_low)
        learned_low = candidates[0].branched_delay;
      if (!learned || candidates[0].branched_delay > learned_high)
        learned_high = candidates[0].branched_delay;
      learned = 1;
      learned_dump = candidates[0].branched_dump;
    endfunction

    function bit observe_history(int k, int m, int address, longint count, longint unsigned word, output history_word_t expected);
      cahaba_model kept[$];
      history_word_t value;
      expected = candidates[0].history(k, m, address, count);
      foreach (candidates[i]) begin
        value = candidates[i].history(k, m, address, count);
        if (!value.known || value.word == word)
          kept.push_back(candidates[i]);
      end
      if (kept.size() == 0)
        return 0;
      candidates = kept;
      return 1;
    endfunction

    function bit agree_locked();
      foreach (candidates[i])
        if (candidates[i].locked != candidates[0].locked || candidates[i].bit_sync != candidates[0].bit_sync
            || candidates[i].lock_declarations != candidates[0].lock_declarations)
          return 0;
      return 1;
    endfunction

    // register and reset changes reach every candidate
    function void write_register(int address, int unsigned value);
      foreach (candidates[i])
        candidates[i].write_register(address, value);
    endfunction

    function void set_datapath_reset(bit value);
      while (candidates.size() > 1)
        void'(candidates.pop_back());
      candidates[0].set_datapath_reset(value);
      candidates[0].branched = 0;
      learned_dump = -1;
    endfunction

    function void set_permit(bit value);
      foreach (candidates[i])
        candidates[i].permit = value;
    endfunction

    function void set_freeze(bit value, bit gate_after_dump);
      foreach (candidates[i])
        candidates[i].set_freeze(value, gate_after_dump);
    endfunction

    function void request_park(bit [5:0] mask, bit after_dump);
      foreach (candidates[i])
        candidates[i].request_park(mask, after_dump);
    endfunction

    function void stream_break();
      foreach (candidates[i])
        candidates[i].stream_break();
    endfunction

    function void stream_break_before_words();
      foreach (candidates[i])
        candidates[i].stream_break_before_words();
    endfunction

    // the next dump's statistics update meets a stream break
    function void break_at_next_update();
      foreach (candidates[i])
        candidates[i].update_void = 1;
    endfunction

    function void clear_seen(bit sideband, bit slip);
      foreach (candidates[i]) begin
        if (sideband)
          candidates[i].sideband_seen = 0;
        if (slip)
          candidates[i].slip_seen = 0;
      end
    endfunction

    function void clear_false_lock();
      foreach (candidates[i]) begin
        candidates[i].false_lock = 0;
        candidates[i].false_lock_known = 1;
      end
    endfunction

  endclass

endpackage
