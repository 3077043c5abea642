// ============================================================================
// settle_frame.sv  SETTLE frame axes and projections
// ============================================================================

module settle_frame (
  input  logic               clk,
  input  logic               run_clk,
  input  logic [7:0]         phase_clk,
  input  logic [7:0]         phase_next,
  input  logic [16:0]        mass_weight,
  input  logic [59:0]        load_b0,
  input  logic [59:0]        load_c0,
  input  logic [59:0]        load_b1,
  input  logic [59:0]        load_c1,
  input  logic [59:0]        load_s,
  input  logic [21:0]        root_result,
  output logic signed [37:0] norm_sum,
  output logic [53:0]        axis_x,
  output logic [53:0]        axis_y,
  output logic signed [21:0] a1_x,
  output logic signed [21:0] a1_y,
  output logic signed [21:0] a1_z,
  output logic signed [21:0] b1d_x,
  output logic signed [21:0] b1d_y,
  output logic signed [21:0] c1d_x,
  output logic signed [21:0] c1d_y,
  output logic signed [21:0] z_difference,
  output logic signed [21:0] b0_x,
  output logic signed [21:0] b0_y,
  output logic signed [21:0] c0_x,
  output logic signed [21:0] c0_y,
  output logic signed [22:0] b0c0_x,
  output logic signed [22:0] c0b0_y
);

  // ==========================================================================
  // Entry registers and their copies
  // ==========================================================================

  // cycle 0 of a water is the phase-0 cycle that loads entry index 0
  logic signed [19:0] b0 [0:3][0:2];
  logic signed [19:0] c0 [0:4][0:2];
  logic signed [19:0] b1 [0:3][0:2];
  logic signed [19:0] c1 [0:3][0:2];
  logic signed [19:0] s  [0:2];

  always_ff @(posedge phase_clk[0]) begin
    for (int k = 0; k < 3; k++) begin
      b0[0][k] <= load_b0[k*20 +: 20];
      c0[0][k] <= load_c0[k*20 +: 20];
      b1[0][k] <= load_b1[k*20 +: 20];
      c1[0][k] <= load_c1[k*20 +: 20];
      s[k]     <= load_s[k*20 +: 20];
      for (int i = 1; i < 4; i++) begin
        b0[i][k] <= b0[i-1][k];
        c0[i][k] <= c0[i-1][k];
        b1[i][k] <= b1[i-1][k];
        c1[i][k] <= c1[i-1][k];
      end
      c0[4][k] <= c0[3][k];
    end
  end

  // ==========================================================================
  // Root results
  // ==========================================================================

  logic [20:0] root_z;
  logic [20:0] root_x;

  always_ff @(posedge phase_clk[1]) begin
    root_z <= root_result[20:0];
  end

  always_ff @(posedge phase_clk[6]) begin
    root_x <= root_result[20:0];
  end

  // ==========================================================================
  // Lanes 0..2: Z, X, Zn, Xn per component
  // ==========================================================================

  logic signed [17:0] z  [0:1][0:2];
  logic signed [17:0] x  [0:1][0:2];
  logic signed [17:0] zn [0:2];
  logic signed [17:0] xn [0:2];
  logic signed [17:0] axis_lane_result [0:2];

  for (genvar k = 0; k < 3; k++) begin : g_axis
    localparam int I = (k + 1) % 3;
    localparam int J = (k + 2) % 3;

    logic signed [21:0] a;
    logic signed [19:0] b;
    logic               first;
    logic               negate;
    logic [1:0]         round_select;
    logic [7:0]         lane_phase;

    always_ff @(posedge clk) begin
      lane_phase <= phase_next;
    end

    // AND-OR select on the one-hot phase, defined for any phase value before reset
    // Z at 1..2, X at 5..6, Zn at 19, Xn at 23
    always_comb begin
      a = ({22{lane_phase[1]}} & 22'(b0[0][I]))
        | ({22{lane_phase[2]}} & 22'(b0[0][J]))
        | ({22{lane_phase[5]}} & 22'(s[J]))
        | ({22{lane_phase[6]}} & 22'(s[I]))
        | ({22{lane_phase[3]}} & {1'b0, root_z})
        | ({22{lane_phase[7]}} & {1'b0, root_x});
      b = ({20{lane_phase[1]}} & c0[0][J])
        | ({20{lane_phase[2]}} & c0[0][I])
        | ({20{lane_phase[5]}} & 20'(z[0][I]))
        | ({20{lane_phase[6]}} & 20'(z[0][J]))
        | ({20{lane_phase[3]}} & 20'(z[1][k]))
        | ({20{lane_phase[7]}} & 20'(x[1][k]));
      first        = !(lane_phase[2] || lane_phase[6]);
      negate       = lane_phase[2] || lane_phase[6];
      round_select = {1'b0, lane_phase[3] || lane_phase[7]};
    end

    settle_mac #(
      .B_BITS      (20),
      .HALVES      (1),
      .SHIFT0      (17),
      .SHIFT1      (19),
      .RESULT_BITS (18)
    ) u_mac (
      .clk          (run_clk),
      .a            (a),
      .b            (b),
      .first        (first),
      .negate       (negate),
      .round_select (round_select),
      .sum          (),
      .result       (axis_lane_result[k])
    );

    always_ff @(posedge phase_clk[4]) begin
      z[0][k] <= axis_lane_result[k];
      z[1][k] <= z[0][k];
    end

    always_ff @(posedge phase_clk[0]) begin
      x[0][k] <= axis_lane_result[k];
      x[1][k] <= x[0][k];
    end

    always_ff @(posedge phase_clk[5]) begin
      zn[k] <= axis_lane_result[k];
    end

    always_ff @(posedge phase_clk[1]) begin
      xn[k] <= axis_lane_result[k];
    end
  end

  // ==========================================================================
  // Lane 3: squared lengths of Z and X for the root unit
  // ==========================================================================

  logic signed [17:0] norm_a;
  logic               norm_first;
  logic [7:0]         norm_phase;

  always_ff @(posedge clk) begin
    norm_phase <= phase_next;
  end

  // Z squared at 5..7, X squared at 10..12
  always_comb begin
    norm_a = ({18{norm_phase[5]}} & z[0][0])
           | ({18{norm_phase[6]}} & z[0][1])
           | ({18{norm_phase[7]}} & z[0][2])
           | ({18{norm_phase[2]}} & x[0][0])
           | ({18{norm_phase[3]}} & x[0][1])
           | ({18{norm_phase[4]}} & x[0][2]);
    norm_first = !(norm_phase[6] || norm_phase[7] || norm_phase[3] || norm_phase[4]);
  end

  settle_mac #(
    .A_BITS (18),
    .B_BITS (18),
    .HALVES (1)
  ) u_norm (
    .clk          (run_clk),
    .a            (norm_a),
    .b            (norm_a),
    .first        (norm_first),
    .negate       (1'b0),
    .round_select (2'd0),
    .sum          (norm_sum),
    .result       ()
  );

  // ==========================================================================
  // Lanes 4..6: Y, and the z projections and a1 components on two of them
  // ==========================================================================

  function automatic logic signed [17:0] clamp18(input logic signed [21:0] value);
    if (value > 22'sd131071) begin
      return 18'sd131071;
    end
    if (value < -22'sd131072) begin
      return -18'sd131072;
    end
    return 18'(value);
  endfunction

  logic signed [17:0] yn [0:2];
  logic signed [21:0] y_lane_result [0:2];
  logic signed [21:0] b1_z;
  logic signed [21:0] c1_z;
  logic signed [21:0] sum_z;
  logic signed [21:0] sum_x;
  logic signed [21:0] sum_y;

  for (genvar k = 0; k < 3; k++) begin : g_y
    localparam int I = (k + 1) % 3;
    localparam int J = (k + 2) % 3;

    logic signed [21:0] a;
    logic signed [17:0] b;
    logic               first;
    logic               negate;
    logic [1:0]         round_select;
    logic [7:0]         lane_phase;

    always_ff @(posedge clk) begin
      lane_phase <= phase_next;
    end

    // Y at 26..27 on every lane; lane 4 adds b1.z at 22..24 and a1.z at 28,
    // lane 5 adds c1.z at 22..24 and a1.x at 33, lane 6 adds b0.x at 28..30
    // and c0.x at 31..33
    always_comb begin
      a = ({22{lane_phase[2]}} & 22'(zn[I]))
        | ({22{lane_phase[3]}} & 22'(zn[J]))
        | ({22{lane_phase[6]}} & 22'(k == 2 ? b0[3][2] : k == 0 ? b1[2][0] : c1[2][0]))
        | ({22{lane_phase[7]}} & 22'(k == 2 ? c0[3][0] : k == 0 ? b1[2][1] : c1[2][1]))
        | ({22{lane_phase[0]}} & 22'(k == 2 ? c0[3][1] : k == 0 ? b1[2][2] : c1[2][2]))
        | ({22{lane_phase[4] && k == 0}} & sum_z)
        | ({22{lane_phase[4] && k == 2}} & 22'(b0[3][0]))
        | ({22{lane_phase[5] && k == 2}} & 22'(b0[3][1]))
        | ({22{lane_phase[1] && k == 1}} & sum_x)
        | ({22{lane_phase[1] && k == 2}} & 22'(c0[4][2]));
      b = ({18{lane_phase[2]}} & xn[J])
        | ({18{lane_phase[3]}} & xn[I])
        | ({18{lane_phase[6]}} & (k == 2 ? xn[2] : zn[0]))
        | ({18{lane_phase[7]}} & (k == 2 ? xn[0] : zn[1]))
        | ({18{lane_phase[0]}} & (k == 2 ? xn[1] : zn[2]))
        | ({18{lane_phase[4] && k == 0}} & {1'b0, mass_weight})
        | ({18{lane_phase[4] && k == 2}} & xn[0])
        | ({18{lane_phase[5] && k == 2}} & xn[1])
        | ({18{lane_phase[1] && k == 1}} & {1'b0, mass_weight})
        | ({18{lane_phase[1] && k == 2}} & xn[2]);
      first = !(lane_phase[3] || lane_phase[0]
                || (lane_phase[7] && k != 2)
                || (lane_phase[6] && k == 2)
                || (lane_phase[5] && k == 2)
                || (lane_phase[1] && k == 2));
      negate          = lane_phase[3] || (lane_phase[4] && k == 0) || (lane_phase[1] && k == 1);
      round_select[1] = (lane_phase[4] && k == 0) || (lane_phase[1] && k == 1);
      round_select[0] = !(lane_phase[2] || lane_phase[3]
                          || (lane_phase[4] && k == 0)
                          || (lane_phase[1] && k == 1));
    end

    settle_mac #(
      .B_BITS (18),
      .HALVES (1),
      .SHIFT0 (17),
      .SHIFT1 (15),
      .SHIFT2 (18)
    ) u_mac (
      .clk          (run_clk),
      .a            (a),
      .b            (b),
      .first        (first),
      .negate       (negate),
      .round_select (round_select),
      .sum          (),
      .result       (y_lane_result[k])
    );

    always_ff @(posedge phase_clk[5]) begin
      yn[k] <= clamp18(y_lane_result[k]);
    end
  end

  // ==========================================================================
  // Lanes 7..9: x and y projections, a1.y
  // ==========================================================================

  logic signed [21:0] projection_result [7:9];

  for (genvar lane = 7; lane < 10; lane++) begin : g_projection
    logic signed [21:0] a;
    logic signed [17:0] b;
    logic               first;
    logic               round_select_low;
    logic [7:0]         lane_phase;

    always_ff @(posedge clk) begin
      lane_phase <= phase_next;
    end

    // lane 7: b1.x at 26..28, b1.y at 30..32
    // lane 8: c1.x at 26..28, c1.y at 30..32
    // lane 9: b0.y at 30..32, c0.y at 33..35, a1.y at 36
    always_comb begin
      a = ({22{lane_phase[2]}} & 22'(lane == 9 ? c0[4][1] : lane == 7 ? b1[3][0] : c1[3][0]))
        | ({22{lane_phase[3]}} & 22'(lane == 9 ? c0[4][2] : lane == 7 ? b1[3][1] : c1[3][1]))
        | ({22{lane_phase[4] && lane == 9}} & sum_y)
        | ({22{lane_phase[4] && lane != 9}} & 22'(lane == 7 ? b1[3][2] : c1[3][2]))
        | ({22{lane_phase[6]}} & 22'(lane == 7 ? b1[3][0] : lane == 8 ? c1[3][0] : b0[3][0]))
        | ({22{lane_phase[7]}} & 22'(lane == 7 ? b1[3][1] : lane == 8 ? c1[3][1] : b0[3][1]))
        | ({22{lane_phase[0]}} & 22'(lane == 7 ? b1[3][2] : lane == 8 ? c1[3][2] : b0[3][2]))
        | ({22{lane_phase[1] && lane == 9}} & 22'(c0[4][0]));
      b = ({18{lane_phase[2]}} & (lane == 9 ? yn[1] : xn[0]))
        | ({18{lane_phase[3]}} & (lane == 9 ? yn[2] : xn[1]))
        | ({18{lane_phase[4] && lane == 9}} & {1'b0, mass_weight})
        | ({18{lane_phase[4] && lane != 9}} & xn[2])
        | ({18{lane_phase[6]}} & yn[0])
        | ({18{lane_phase[7]}} & yn[1])
        | ({18{lane_phase[0]}} & yn[2])
        | ({18{lane_phase[1] && lane == 9}} & yn[0]);
      first = !(lane_phase[3] || lane_phase[7] || lane_phase[0]
                || (lane_phase[2] && lane == 9)
                || (lane_phase[4] && lane != 9));
      round_select_low = lane_phase[4] && lane == 9;
    end

    settle_mac #(
      .B_BITS (18),
      .HALVES (1),
      .SHIFT0 (15),
      .SHIFT1 (18)
    ) u_mac (
      .clk          (run_clk),
      .a            (a),
      .b            (b),
      .first        (first),
      .negate       (lane == 9 && round_select_low),
      .round_select ({1'b0, round_select_low}),
      .sum          (),
      .result       (projection_result[lane])
    );
  end

  // ==========================================================================
  // Projection results and derived sums
  // ==========================================================================

  logic signed [21:0] b1_x;
  logic signed [21:0] c1_x;
  logic signed [21:0] b1_y;
  logic signed [21:0] c1_y;
  logic signed [21:0] b1d_z;
  logic signed [21:0] c1d_z;

  function automatic logic signed [21:0] clamp22(input logic signed [23:0] value);
    if (value > 24'sd2097151) begin
      return 22'sd2097151;
    end
    if (value < -24'sd2097152) begin
      return -22'sd2097152;
    end
    return 22'(value);
  endfunction

  // b1.z, c1.z at cycle 26
  always_ff @(posedge phase_clk[2]) begin
    b1_z <= y_lane_result[0];
    c1_z <= y_lane_result[1];
    b1_y <= projection_result[7];
    c1_y <= projection_result[8];
    b0_y <= projection_result[9];
  end

  // sum.z at 27, a1.x and c0.x at 35, sum.y at 35
  always_ff @(posedge phase_clk[3]) begin
    sum_z <= clamp22(24'(b1_z) + 24'(c1_z));
    a1_x  <= y_lane_result[1];
    c0_x  <= y_lane_result[2];
    sum_y <= clamp22(24'(b1_y) + 24'(c1_y));
  end

  // a1.z at 30, b1.x and c1.x at 30, a1.y at 38
  always_ff @(posedge phase_clk[6]) begin
    a1_z   <= y_lane_result[0];
    b1_x   <= projection_result[7];
    c1_x   <= projection_result[8];
    a1_y   <= projection_result[9];
    c0b0_y <= 23'(c0_y) - 23'(b0_y);
  end

  // sum.x, b1d.z and c1d.z at 31, b1d.y and c1d.y at 39
  always_ff @(posedge phase_clk[7]) begin
    sum_x <= clamp22(24'(b1_x) + 24'(c1_x));
    b1d_z <= clamp22(24'(b1_z) + 24'(a1_z));
    c1d_z <= clamp22(24'(c1_z) + 24'(a1_z));
    b1d_y <= clamp22(24'(b1_y) + 24'(a1_y));
    c1d_y <= clamp22(24'(c1_y) + 24'(a1_y));
  end

  // b0.x at 32, z difference at 32
  always_ff @(posedge phase_clk[0]) begin
    b0_x         <= y_lane_result[2];
    z_difference <= clamp22(24'(b1d_z) - 24'(c1d_z));
  end

  // b1d.x, c1d.x and the b0 - c0 x difference at 36
  always_ff @(posedge phase_clk[4]) begin
    b1d_x  <= clamp22(24'(b1_x) + 24'(a1_x));
    c1d_x  <= clamp22(24'(c1_x) + 24'(a1_x));
    b0c0_x <= 23'(b0_x) - 23'(c0_x);
  end

  // c0.y at 37
  always_ff @(posedge phase_clk[5]) begin
    c0_y <= projection_result[9];
  end

  for (genvar k = 0; k < 3; k++) begin : g_axis_out
    assign axis_x[k*18 +: 18] = xn[k];
    assign axis_y[k*18 +: 18] = yn[k];
  end

endmodule
