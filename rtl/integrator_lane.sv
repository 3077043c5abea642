// ============================================================================
// integrator_lane.sv  Kick, scale and drift of one component
// ============================================================================

module integrator_lane (
  input  logic               clk,
  input  logic               first_step,
  input  logic        [23:0] lambda,
  input  logic        [15:0] dt_q,
  input  logic        [23:0] kick,
  input  logic signed [31:0] force_value,
  input  logic signed [31:0] velocity,
  input  logic signed [31:0] position,
  output logic signed [31:0] new_velocity,
  output logic signed [31:0] new_position
);

  // ==========================================================================
  // Saturation
  // ==========================================================================

  function automatic logic signed [31:0] clamp(input logic signed [39:0] value);
    if (value > 40'sh007FFFFFFF) begin
      return 32'sh7FFFFFFF;
    end
    if (value < -40'sh0080000000) begin
      return 32'sh80000000;
    end
    return value[31:0];
  endfunction

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic signed [36:0] kick_result;
  logic signed [34:0] scale_result;
  logic signed [24:0] drift_result;

  logic signed [31:0] velocity_s1;
  logic signed [31:0] velocity_s2;
  logic signed [31:0] delta_s2;
  logic signed [31:0] velocity_s3;
  logic signed [31:0] delta_s3;
  logic signed [31:0] delta_s4;
  logic signed [31:0] scaled_s5;
  logic signed [31:0] delta_s5;
  logic signed [31:0] velocity_s6;
  logic signed [31:0] velocity_s7;
  logic signed [31:0] velocity_s8;
  logic signed [24:0] drift_s8;
  logic signed [31:0] position_pipe [1:8];

  // S1 and S2 kick product, dv
  integrator_product #(
    .FACTOR_BITS (24),
    .SHIFT       (20)
  ) u_kick (
    .clk     (clk),
    .operand (force_value),
    .factor  (kick),
    .result  (kick_result)
  );

  always_ff @(posedge clk) begin
    velocity_s1 <= velocity;
    velocity_s2 <= velocity_s1;
    delta_s2    <= clamp(40'(kick_result));
  end

  // S3 closing half kick
  always_ff @(posedge clk) begin
    if (first_step) begin
      velocity_s3 <= velocity_s2;
    end else begin
      velocity_s3 <= clamp(40'(velocity_s2) + 40'(delta_s2));
    end
    delta_s3 <= delta_s2;
  end

  // S4 and S5 thermostat scale
  integrator_product #(
    .FACTOR_BITS (24),
    .SHIFT       (22)
  ) u_scale (
    .clk     (clk),
    .operand (velocity_s3),
    .factor  (lambda),
    .result  (scale_result)
  );

  always_ff @(posedge clk) begin
    delta_s4  <= delta_s3;
    delta_s5  <= delta_s4;
    scaled_s5 <= clamp(40'(scale_result));
  end

  // S6 opening half kick
  always_ff @(posedge clk) begin
    velocity_s6 <= clamp(40'(scaled_s5) + 40'(delta_s5));
  end

  // S7 and S8 drift product
  integrator_product #(
    .FACTOR_BITS (16),
    .SHIFT       (24)
  ) u_drift (
    .clk     (clk),
    .operand (velocity_s6),
    .factor  (dt_q),
    .result  (drift_result)
  );

  always_ff @(posedge clk) begin
    velocity_s7 <= velocity_s6;
    velocity_s8 <= velocity_s7;
    drift_s8    <= drift_result;
  end

  // S9 drift
  always_ff @(posedge clk) begin
    new_velocity <= velocity_s8;
    new_position <= clamp(40'(position_pipe[8]) + 40'(drift_s8));
  end

  // position carried to S8
  always_ff @(posedge clk) begin
    position_pipe[1] <= position;
    for (int stage = 2; stage <= 8; stage++) begin
      position_pipe[stage] <= position_pipe[stage-1];
    end
  end

endmodule
