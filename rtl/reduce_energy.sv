// ============================================================================
// reduce_energy.sv  Kinetic energy pipeline and sum
// ============================================================================

module reduce_energy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,

  input  logic         ke_valid,
  input  logic [95:0]  ke_vel,
  input  logic [3:0]   ke_type,
  input  logic [255:0] half_mass,

  output logic [31:0]  ke_sum
);

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // sat(rnd(v, 8), 24), where only the largest positive velocities overflow
  function automatic logic signed [23:0] reduce_velocity(input logic signed [31:0] value);
    logic signed [24:0] rounded;
    rounded = 25'((33'(value) + (value[31] ? 33'sd127 : 33'sd128)) >>> 8);
    if (rounded > 25'sh07FFFFF) begin
      return 24'sh7FFFFF;
    end
    return rounded[23:0];
  endfunction

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic [5:1] stage_valid;
  logic       pipeline_enable;
  logic       pipeline_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], ke_valid};
    end
  end

  assign pipeline_enable = ke_valid | (|stage_valid[4:1]);

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  logic signed [23:0] reduced_r1 [3];
  logic        [15:0] mass_r1;
  logic        [46:0] square_r2  [3];
  logic        [15:0] mass_r2;
  logic        [47:0] square_sum_r3;
  logic        [15:0] mass_r3;
  logic        [55:0] high_r4;
  logic        [55:0] low_r4;
  logic        [63:0] energy_sum;
  logic        [31:0] energy_r5;

  // R1 rounded velocity, mass by type
  always_ff @(posedge pipeline_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      reduced_r1[axis] <= reduce_velocity(ke_vel[axis*32 +: 32]);
    end
    mass_r1 <= half_mass[ke_type*16 +: 16];
  end

  // R2 squares
  always_ff @(posedge pipeline_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      square_r2[axis] <= 47'(48'(reduced_r1[axis]) * 48'(reduced_r1[axis]));
    end
    mass_r2 <= mass_r1;
  end

  // R3 sum of squares
  always_ff @(posedge pipeline_clk) begin
    square_sum_r3 <= 48'(square_r2[0]) + 48'(square_r2[1]) + 48'(square_r2[2]);
    mass_r3       <= mass_r2;
  end

  // R4 partial products, rounding constant in the low one
  always_ff @(posedge pipeline_clk) begin
    high_r4 <= 56'(square_sum_r3) * 56'(mass_r3[15:8]);
    low_r4  <= 56'(square_sum_r3) * 56'(mass_r3[7:0]) + 56'h80000000;
  end

  // R5 atom energy, rnd(sq * HALF_MASS, 32)
  assign energy_sum = (64'(high_r4) << 8) + 64'(low_r4);

  always_ff @(posedge pipeline_clk) begin
    energy_r5 <= energy_sum[63:32];
  end

  // saturating sum
  logic [32:0] total;

  assign total = 33'(ke_sum) + 33'(energy_r5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ke_sum <= '0;
    end else if (start) begin
      ke_sum <= '0;
    end else if (stage_valid[5]) begin
      ke_sum <= total[32] ? 32'hFFFFFFFF : total[31:0];
    end
  end

endmodule
