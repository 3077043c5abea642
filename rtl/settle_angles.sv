// ============================================================================
// settle_angles.sv  SETTLE angles and rotated canonical positions
// ============================================================================

module settle_angles (
  input  logic               clk,
  input  logic               run_clk,
  input  logic [7:0]         phase_clk,
  input  logic [7:0]         phase_next,
  input  logic [21:0]        ra,
  input  logic [21:0]        rb,
  input  logic [21:0]        rc,
  input  logic [21:0]        inverse_ra,
  input  logic [21:0]        inverse_dhh,
  input  logic [21:0]        root_result,
  input  logic signed [21:0] a1_z,
  input  logic signed [21:0] z_difference,
  input  logic signed [21:0] b0_x,
  input  logic signed [21:0] b0_y,
  input  logic signed [21:0] c0_x,
  input  logic signed [21:0] c0_y,
  input  logic signed [21:0] b1d_x,
  input  logic signed [21:0] b1d_y,
  input  logic signed [21:0] c1d_x,
  input  logic signed [21:0] c1d_y,
  input  logic signed [22:0] b0c0_x,
  input  logic signed [22:0] c0b0_y,
  output logic signed [21:0] sphi_square,
  output logic signed [21:0] spsi_square,
  output logic signed [46:0] radius_sum,
  output logic signed [46:0] residual_sum,
  output logic signed [21:0] xa3,
  output logic signed [21:0] ya3,
  output logic signed [21:0] xb3,
  output logic signed [21:0] yb3,
  output logic signed [21:0] xc3,
  output logic signed [21:0] yc3
);

  // ==========================================================================
  // Copies of frame values
  // ==========================================================================

  logic signed [21:0] xb0 [1:4];
  logic signed [21:0] xc0 [1:3];
  logic signed [21:0] yb0 [1:3];
  logic signed [21:0] yc0 [1:3];
  logic signed [22:0] pb  [1:3];
  logic signed [22:0] qb  [1:3];

  always_ff @(posedge phase_clk[0]) begin
    xb0[1] <= b0_x;
    for (int i = 2; i <= 4; i++) begin
      xb0[i] <= xb0[i-1];
    end
  end

  always_ff @(posedge phase_clk[3]) begin
    xc0[1] <= c0_x;
    xc0[2] <= xc0[1];
    xc0[3] <= xc0[2];
  end

  always_ff @(posedge phase_clk[2]) begin
    yb0[1] <= b0_y;
    yb0[2] <= yb0[1];
    yb0[3] <= yb0[2];
  end

  always_ff @(posedge phase_clk[5]) begin
    yc0[1] <= c0_y;
    yc0[2] <= yc0[1];
    yc0[3] <= yc0[2];
  end

  always_ff @(posedge phase_clk[4]) begin
    pb[1] <= b0c0_x;
    pb[2] <= pb[1];
    pb[3] <= pb[2];
  end

  always_ff @(posedge phase_clk[6]) begin
    qb[1] <= c0b0_y;
    qb[2] <= qb[1];
    qb[3] <= qb[2];
  end

  // ==========================================================================
  // Root results
  // ==========================================================================

  logic [21:0] secant_phi;
  logic [21:0] cosine_phi;
  logic [21:0] cosine_psi;
  logic [21:0] inverse_radius;
  logic [21:0] root_residual;

  always_ff @(posedge phase_clk[5]) begin
    secant_phi <= root_result;
  end

  always_ff @(posedge phase_clk[7]) begin
    cosine_phi <= root_result;
  end

  always_ff @(posedge phase_clk[4]) begin
    cosine_psi <= root_result;
  end

  always_ff @(posedge phase_clk[0]) begin
    inverse_radius <= root_result;
  end

  always_ff @(posedge phase_clk[2]) begin
    root_residual <= root_result;
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================

  logic signed [21:0] sphi [0:1];
  logic signed [21:0] upsi;
  logic signed [21:0] spsi;
  logic signed [21:0] spp;
  logic signed [21:0] t1;
  logic signed [21:0] t2;
  logic signed [21:0] ya2 [0:5];
  logic signed [21:0] xb2 [0:3];
  logic signed [21:0] yb2 [0:4];
  logic signed [21:0] yc2 [0:4];
  logic signed [21:0] gamma [0:4];
  logic signed [21:0] alpha [0:1];
  logic signed [21:0] beta  [0:1];
  logic signed [21:0] inverse_radius_square;
  logic signed [21:0] cos_num;
  logic signed [21:0] sin_num;
  logic signed [21:0] cth;
  logic signed [21:0] sth;

  logic signed [21:0] result_a;
  logic signed [21:0] result_b;
  logic signed [21:0] result_c;
  logic signed [21:0] result_d;
  logic signed [21:0] result_e;
  logic signed [21:0] result_f;

  // ==========================================================================
  // Lane a: sphi 31, gamma 40..43, spsi 46, t2 52, xb2 61
  // ==========================================================================

  logic signed [21:0] a_a;
  logic signed [22:0] b_a;
  logic               first_a;
  logic               negate_a;
  logic [1:0]         select_a;
  logic [7:0]         phase_a;

  always_ff @(posedge clk) begin
    phase_a <= phase_next;
  end

  // AND-OR select on the one-hot phase, defined for any phase value before reset
  always_comb begin
    a_a = ({22{phase_a[7]}} & a1_z)
        | ({22{phase_a[0]}} & b0_x)
        | ({22{phase_a[1]}} & b1d_x)
        | ({22{phase_a[2]}} & c0_x)
        | ({22{phase_a[3]}} & c1d_x)
        | ({22{phase_a[6]}} & upsi)
        | ({22{phase_a[4]}} & spp)
        | ({22{phase_a[5]}} & $signed(cosine_psi));
    b_a = ({23{phase_a[7]}} & {1'b0, inverse_ra})
        | ({23{phase_a[0]}} & 23'(b1d_y))
        | ({23{phase_a[1]}} & 23'(b0_y))
        | ({23{phase_a[2]}} & 23'(c1d_y))
        | ({23{phase_a[3]}} & 23'(c0_y))
        | ({23{phase_a[6]}} & {1'b0, secant_phi})
        | ({23{phase_a[4] || phase_a[5]}} & {1'b0, rc});
    first_a     = !(phase_a[1] || phase_a[2] || phase_a[3]);
    negate_a    = phase_a[1] || phase_a[3] || phase_a[5];
    select_a[1] = phase_a[6] || phase_a[4] || phase_a[5];
    select_a[0] = !(phase_a[7] || phase_a[4] || phase_a[5]);
  end

  settle_mac #(
    .SHIFT0 (14),
    .SHIFT1 (18),
    .SHIFT2 (22),
    .SHIFT3 (20)
  ) u_lane_a (
    .clk          (run_clk),
    .a            (a_a),
    .b            (b_a),
    .first        (first_a),
    .negate       (negate_a),
    .round_select (select_a),
    .sum          (),
    .result       (result_a)
  );

  // ==========================================================================
  // Lane b: upsi 39, alpha 64..66, r2 69..70, cos numerator 83..84
  // ==========================================================================

  logic signed [21:0] a_b;
  logic signed [22:0] b_b;
  logic               first_b;
  logic               select_b;
  logic [7:0]         phase_b;

  always_ff @(posedge clk) begin
    phase_b <= phase_next;
  end

  always_comb begin
    a_b = ({22{phase_b[7]}} & z_difference)
        | ({22{phase_b[0]}} & xb2[0])
        | ({22{phase_b[1]}} & yb0[3])
        | ({22{phase_b[2]}} & yc0[3])
        | ({22{phase_b[5]}} & alpha[0])
        | ({22{phase_b[6]}} & beta[0])
        | ({22{phase_b[3]}} & $signed(root_residual))
        | ({22{phase_b[4]}} & gamma[4]);
    b_b = ({23{phase_b[7]}} & {1'b0, inverse_dhh})
        | ({23{phase_b[0]}} & pb[3])
        | ({23{phase_b[1]}} & 23'(yb2[1]))
        | ({23{phase_b[2]}} & 23'(yc2[1]))
        | ({23{phase_b[5]}} & 23'(alpha[0]))
        | ({23{phase_b[6]}} & 23'(beta[0]))
        | ({23{phase_b[3]}} & 23'(alpha[1]))
        | ({23{phase_b[4]}} & 23'(beta[1]));
    first_b  = !(phase_b[1] || phase_b[2] || phase_b[6] || phase_b[4]);
    select_b = phase_b[3] || phase_b[4];
  end

  settle_mac #(
    .SHIFT0 (18),
    .SHIFT1 (21)
  ) u_lane_b (
    .clk          (run_clk),
    .a            (a_b),
    .b            (b_b),
    .first        (first_b),
    .negate       (1'b0),
    .round_select ({1'b0, select_b}),
    .sum          (radius_sum),
    .result       (result_b)
  );

  // ==========================================================================
  // Lane c: beta 64..66, sin numerator 83..84, cth 87
  // ==========================================================================

  logic signed [21:0] a_c;
  logic signed [22:0] b_c;
  logic               first_c;
  logic               negate_c;
  logic [1:0]         select_c;
  logic [7:0]         phase_c;

  always_ff @(posedge clk) begin
    phase_c <= phase_next;
  end

  always_comb begin
    a_c = ({22{phase_c[0]}} & xb2[0])
        | ({22{phase_c[1]}} & xb0[4])
        | ({22{phase_c[2]}} & xc0[3])
        | ({22{phase_c[3]}} & gamma[4])
        | ({22{phase_c[4]}} & $signed(root_residual))
        | ({22{phase_c[7]}} & cos_num);
    b_c = ({23{phase_c[0]}} & qb[3])
        | ({23{phase_c[1]}} & 23'(yb2[1]))
        | ({23{phase_c[2]}} & 23'(yc2[1]))
        | ({23{phase_c[3]}} & 23'(alpha[1]))
        | ({23{phase_c[4]}} & 23'(beta[1]))
        | ({23{phase_c[7]}} & 23'(inverse_radius_square));
    first_c  = !(phase_c[1] || phase_c[2] || phase_c[4]);
    negate_c = phase_c[4];
    select_c = {phase_c[7], phase_c[3] || phase_c[4]};
  end

  settle_mac #(
    .SHIFT0 (18),
    .SHIFT1 (21),
    .SHIFT2 (19)
  ) u_lane_c (
    .clk          (run_clk),
    .a            (a_c),
    .b            (b_c),
    .first        (first_c),
    .negate       (negate_c),
    .round_select (select_c),
    .sum          (),
    .result       (result_c)
  );

  // ==========================================================================
  // Lane d: sphi squared 34, residual 70..72, 1/r^2 81, xa3 91, ya3 92
  // ==========================================================================

  logic signed [21:0] a_d;
  logic signed [22:0] b_d;
  logic               first_d;
  logic               negate_d;
  logic [7:0]         phase_d;

  always_ff @(posedge clk) begin
    phase_d <= phase_next;
  end

  always_comb begin
    a_d = ({22{phase_d[2]}} & sphi[0])
        | ({22{phase_d[6]}} & alpha[0])
        | ({22{phase_d[7]}} & beta[0])
        | ({22{phase_d[0]}} & gamma[3])
        | ({22{phase_d[1]}} & $signed(inverse_radius))
        | ({22{phase_d[3] || phase_d[4]}} & ya2[5]);
    b_d = ({23{phase_d[2]}} & 23'(sphi[0]))
        | ({23{phase_d[6]}} & 23'(alpha[0]))
        | ({23{phase_d[7]}} & 23'(beta[0]))
        | ({23{phase_d[0]}} & 23'(gamma[3]))
        | ({23{phase_d[1]}} & {1'b0, inverse_radius})
        | ({23{phase_d[3]}} & 23'(sth))
        | ({23{phase_d[4]}} & 23'(cth));
    first_d  = !(phase_d[7] || phase_d[0]);
    negate_d = phase_d[0] || phase_d[3];
  end

  settle_mac #(
    .SHIFT0 (20)
  ) u_lane_d (
    .clk          (run_clk),
    .a            (a_d),
    .b            (b_d),
    .first        (first_d),
    .negate       (negate_d),
    .round_select (2'd0),
    .sum          (residual_sum),
    .result       (result_d)
  );

  // ==========================================================================
  // Lane e: ya2 48, spp 49, yb3 90..91, yc3 92..93
  // ==========================================================================

  logic signed [21:0] a_e;
  logic signed [22:0] b_e;
  logic               first_e;
  logic               negate_e;
  logic               select_e;
  logic [7:0]         phase_e;

  always_ff @(posedge clk) begin
    phase_e <= phase_next;
  end

  always_comb begin
    a_e = ({22{phase_e[0]}} & $signed(cosine_phi))
        | ({22{phase_e[1]}} & spsi)
        | ({22{phase_e[2] || phase_e[4]}} & xb2[3])
        | ({22{phase_e[3]}} & yb2[4])
        | ({22{phase_e[5]}} & yc2[4]);
    b_e = ({23{phase_e[0]}} & {1'b0, ra})
        | ({23{phase_e[1]}} & 23'(sphi[1]))
        | ({23{phase_e[2] || phase_e[4]}} & 23'(sth))
        | ({23{phase_e[3] || phase_e[5]}} & 23'(cth));
    first_e  = !(phase_e[3] || phase_e[5]);
    negate_e = phase_e[4];
    select_e = !phase_e[0];
  end

  settle_mac #(
    .SHIFT0 (22),
    .SHIFT1 (20)
  ) u_lane_e (
    .clk          (run_clk),
    .a            (a_e),
    .b            (b_e),
    .first        (first_e),
    .negate       (negate_e),
    .round_select ({1'b0, select_e}),
    .sum          (),
    .result       (result_e)
  );

  // ==========================================================================
  // Lane f: t1 48, spsi squared 49, sth 87, xb3 90..91, xc3 92..93
  // ==========================================================================

  logic signed [21:0] a_f;
  logic signed [22:0] b_f;
  logic               first_f;
  logic               negate_f;
  logic [1:0]         select_f;
  logic [7:0]         phase_f;

  always_ff @(posedge clk) begin
    phase_f <= phase_next;
  end

  always_comb begin
    a_f = ({22{phase_f[0]}} & $signed(cosine_phi))
        | ({22{phase_f[1]}} & spsi)
        | ({22{phase_f[7]}} & sin_num)
        | ({22{phase_f[2] || phase_f[4]}} & xb2[3])
        | ({22{phase_f[3]}} & yb2[4])
        | ({22{phase_f[5]}} & yc2[4]);
    b_f = ({23{phase_f[0]}} & {1'b0, rb})
        | ({23{phase_f[1]}} & 23'(spsi))
        | ({23{phase_f[7]}} & 23'(inverse_radius_square))
        | ({23{phase_f[2] || phase_f[4]}} & 23'(cth))
        | ({23{phase_f[3] || phase_f[5]}} & 23'(sth));
    first_f     = !(phase_f[3] || phase_f[5]);
    negate_f    = phase_f[0] || phase_f[3] || phase_f[4] || phase_f[5];
    select_f[1] = phase_f[7];
    select_f[0] = !(phase_f[0] || phase_f[7]);
  end

  settle_mac #(
    .SHIFT0 (22),
    .SHIFT1 (20),
    .SHIFT2 (19)
  ) u_lane_f (
    .clk          (run_clk),
    .a            (a_f),
    .b            (b_f),
    .first        (first_f),
    .negate       (negate_f),
    .round_select (select_f),
    .sum          (),
    .result       (result_f)
  );

  // ==========================================================================
  // Result registers by write phase
  // ==========================================================================

  function automatic logic signed [21:0] clamp22(input logic signed [22:0] value);
    if (value > 23'sd2097151) begin
      return 22'sd2097151;
    end
    if (value < -23'sd2097152) begin
      return -22'sd2097152;
    end
    return 22'(value);
  endfunction

  // spsi 48, 1/r at 80 is captured above
  always_ff @(posedge phase_clk[0]) begin
    spsi <= result_a;
  end

  // sphi 33, upsi 41, cth and sth 89
  always_ff @(posedge phase_clk[1]) begin
    sphi[0] <= result_a;
    sphi[1] <= sphi[0];
    upsi    <= result_b;
    cth     <= result_c;
    sth     <= result_f;
  end

  // ya2 and t1 50
  always_ff @(posedge phase_clk[2]) begin
    ya2[0] <= result_e;
    for (int i = 1; i <= 5; i++) begin
      ya2[i] <= ya2[i-1];
    end
    t1 <= result_f;
  end

  // spp and spsi squared 51, 1/r^2 83
  always_ff @(posedge phase_clk[3]) begin
    spp                   <= result_e;
    spsi_square           <= result_f;
    inverse_radius_square <= result_d;
  end

  // sphi squared 36, alpha and beta 68
  always_ff @(posedge phase_clk[4]) begin
    sphi_square <= result_d;
    alpha[0]    <= result_b;
    alpha[1]    <= alpha[0];
    beta[0]     <= result_c;
    beta[1]     <= beta[0];
  end

  // gamma 45, xa3, xb3 and yb3 93
  always_ff @(posedge phase_clk[5]) begin
    gamma[0] <= result_a;
    for (int i = 1; i <= 4; i++) begin
      gamma[i] <= gamma[i-1];
    end
    xa3 <= result_d;
    xb3 <= result_f;
    yb3 <= result_e;
  end

  // t2 54, numerators 86, ya3 94
  always_ff @(posedge phase_clk[6]) begin
    t2      <= result_a;
    cos_num <= result_b;
    sin_num <= result_c;
    ya3     <= result_d;
  end

  // yb2 and yc2 55, xb2 63, xc3 and yc3 95
  always_ff @(posedge phase_clk[7]) begin
    yb2[0] <= clamp22(23'(t1) - 23'(t2));
    yc2[0] <= clamp22(23'(t1) + 23'(t2));
    for (int i = 1; i <= 4; i++) begin
      yb2[i] <= yb2[i-1];
      yc2[i] <= yc2[i-1];
    end
    xb2[0] <= result_a;
    for (int i = 1; i <= 3; i++) begin
      xb2[i] <= xb2[i-1];
    end
    xc3 <= result_f;
    yc3 <= result_e;
  end

endmodule
