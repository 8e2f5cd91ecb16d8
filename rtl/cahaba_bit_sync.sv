module cahaba_bit_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        error_valid,
  input  logic [23:0] tracked_raw_i,
  input  logic [2:0]  bit_log2,
  output logic        bit_ready,
  output logic        bit_value,
  output logic        boundary_found
);

  // dump phase and sign changes
  logic [3:0]  dump_phase;
  logic [3:0]  phase_mask;
  logic [3:0]  sample_phase;
  logic [23:0] sample;
  logic        previous_sign;
  logic        have_previous;
  logic [2:0]  bit_log2_seen;
  logic        restart;
  logic        change;

  assign phase_mask = 4'((5'd1 << bit_log2) - 5'd1);
  assign restart = bit_log2 != bit_log2_seen;
  assign change = error_valid && have_previous && tracked_raw_i[23] != previous_sign;

  // counts stay below 32 because every count is halved when one would pass 31, so five bits hold them
  logic [15:0][4:0] counts;
  logic [4:0]       count_now;
  logic [5:0]       count_next;
  logic             halve;

  assign count_now = counts[dump_phase & phase_mask];
  assign count_next = {1'b0, count_now} + 6'd1;
  assign halve = count_next[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_phase <= '0;
      sample_phase <= '0;
      sample <= '0;
      previous_sign <= 1'b0;
      have_previous <= 1'b0;
      bit_log2_seen <= '0;
      counts <= '0;
    end else begin
      bit_log2_seen <= bit_log2;
      if (restart) begin
        have_previous <= 1'b0;
        counts <= '0;
      end else if (error_valid) begin
        dump_phase <= dump_phase + 1'b1;
        sample_phase <= dump_phase & phase_mask;
        sample <= tracked_raw_i;
        previous_sign <= tracked_raw_i[23];
        have_previous <= 1'b1;
        if (change) begin
          for (int p = 0; p < 16; p++) begin
            if (4'(p) == (dump_phase & phase_mask)) begin
              counts[p] <= halve ? 5'd16 : count_next[4:0];
            end else if (halve) begin
              counts[p] <= counts[p] >> 1;
            end
          end
        end
      end
    end
  end

  // boundary search, one phase a cycle, lowest phase wins a tie
  logic       searching;
  logic [3:0] search_phase;
  logic [4:0] best_count;
  logic [3:0] best_phase;
  logic       search_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_phase <= '0;
      best_count <= '0;
      best_phase <= '0;
      search_done <= 1'b0;
    end else begin
      search_done <= 1'b0;
      if (error_valid && !restart) begin
        searching <= 1'b1;
        search_phase <= '0;
        best_count <= '0;
        best_phase <= '0;
      end else if (searching) begin
        if ((search_phase & ~phase_mask) == '0 && counts[search_phase] > best_count) begin
          best_count <= counts[search_phase];
          best_phase <= search_phase;
        end
        search_phase <= search_phase + 1'b1;
        if (search_phase == 4'd15) begin
          searching <= 1'b0;
          search_done <= 1'b1;
        end
      end
    end
  end

  // bit sums, from the boundary phase to the phase before it
  logic [27:0] bit_sum;
  logic [27:0] bit_sum_next;
  logic [3:0]  last_phase;

  assign bit_sum_next = (sample_phase == best_phase) ? 28'($signed(sample)) : bit_sum + 28'($signed(sample));
  assign last_phase = (best_phase - 1'b1) & phase_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_sum <= '0;
      bit_ready <= 1'b0;
      bit_value <= 1'b0;
      boundary_found <= 1'b0;
    end else begin
      bit_ready <= 1'b0;
      if (restart) begin
        bit_sum <= '0;
        boundary_found <= 1'b0;
      end else if (search_done) begin
        bit_sum <= bit_sum_next;
        boundary_found <= phase_mask == '0 || best_count >= 5'd16;
        if (sample_phase == last_phase) begin
          bit_ready <= 1'b1;
          bit_value <= bit_sum_next[27];
        end
      end
    end
  end

endmodule
