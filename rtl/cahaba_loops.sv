module cahaba_loops (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        error_valid,
  input  logic [11:0] tracked_i,
  input  logic [11:0] tracked_q,
  input  logic [23:0] power_early,
  input  logic [23:0] power_late,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [4:0]  code_gain,
  input  logic        loops_active,
  output logic [15:0] steer_word,
  output logic        steer_valid,
  output logic [31:0] correction,
  output logic        correction_valid,
  output logic        busy
);

  // errors
  logic               error_take;
  logic signed [12:0] carrier_error;
  logic signed [24:0] code_error;
  logic               error_ready;

  assign error_take = error_valid && loops_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_error <= '0;
      code_error <= '0;
      error_ready <= 1'b0;
    end else begin
      if (error_take) begin
        carrier_error <= tracked_i[11] ? -13'($signed(tracked_q)) : 13'($signed(tracked_q));
        code_error <= $signed({1'b0, power_early}) - $signed({1'b0, power_late});
      end
      error_ready <= error_take;
    end
  end

  // carrier integrator and proportional term
  logic signed [27:0] integral_step;
  logic signed [32:0] integral_sum;
  logic signed [31:0] integrator;
  logic signed [27:0] proportional;
  logic               integral_ready;

  assign integral_step = 28'(carrier_error) <<< ki;
  assign integral_sum = 33'(integrator) + 33'(integral_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      proportional <= '0;
      integral_ready <= 1'b0;
    end else begin
      if (error_ready) begin
        if (integral_sum[32] != integral_sum[31]) begin
          integrator <= integral_sum[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
        end else begin
          integrator <= integral_sum[31:0];
        end
        proportional <= 28'(carrier_error) <<< kp;
      end
      integral_ready <= error_ready;
    end
  end

  // steering word
  logic signed [32:0] steer_sum;
  logic signed [20:0] steer_scaled;

  assign steer_sum = 33'(integrator) + 33'(proportional);
  assign steer_scaled = 21'(steer_sum >>> 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_word <= '0;
      steer_valid <= 1'b0;
    end else begin
      if (integral_ready) begin
        if (steer_scaled > 21'sd32767) begin
          steer_word <= 16'h7fff;
        end else if (steer_scaled < -21'sd32768) begin
          steer_word <= 16'h8000;
        end else begin
          steer_word <= steer_scaled[15:0];
        end
      end
      steer_valid <= integral_ready;
    end
  end

  // code correction, limited to a sixteenth of a chip
  logic signed [29:0] correction_limit;
  logic signed [31:0] correction_shifted;

  assign correction_limit = $signed(30'h1000_0000 >> code_gain);
  assign correction_shifted = 32'(code_error) <<< code_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
      correction_valid <= 1'b0;
    end else begin
      if (error_ready) begin
        if (30'(code_error) > correction_limit) begin
          correction <= 32'sh1000_0000;
        end else if (30'(code_error) < -correction_limit) begin
          correction <= -32'sh1000_0000;
        end else begin
          correction <= correction_shifted;
        end
      end
      correction_valid <= error_ready;
    end
  end

  assign busy = error_ready | integral_ready | steer_valid | correction_valid;

endmodule
