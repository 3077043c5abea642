// ============================================================================
// settle_restore.sv  SETTLE corrections back in the laboratory frame
// ============================================================================

module settle_restore (
  input  logic               clk,
  input  logic               run_clk,
  input  logic [7:0]         phase_clk,
  input  logic [7:0]         phase_next,
  input  logic [26:0]        load_atoms,
  input  logic [53:0]        axis_x,
  input  logic [53:0]        axis_y,
  input  logic signed [21:0] a1_x,
  input  logic signed [21:0] a1_y,
  input  logic signed [21:0] b1d_x,
  input  logic signed [21:0] b1d_y,
  input  logic signed [21:0] c1d_x,
  input  logic signed [21:0] c1d_y,
  input  logic signed [21:0] xa3,
  input  logic signed [21:0] ya3,
  input  logic signed [21:0] xb3,
  input  logic signed [21:0] yb3,
  input  logic signed [21:0] xc3,
  input  logic signed [21:0] yc3,
  output logic [26:0]        out_atoms,
  output logic [161:0]       out_delta
);

  // ==========================================================================
  // Copies of frame values
  // ==========================================================================

  logic [26:0]        atoms [0:12];
  logic [53:0]        xn    [1:9];
  logic [53:0]        yn    [1:8];
  logic signed [21:0] ax    [1:7];
  logic signed [21:0] ay    [1:7];
  logic signed [21:0] bx    [1:7];
  logic signed [21:0] by    [1:6];
  logic signed [21:0] cx    [1:7];
  logic signed [21:0] cy    [1:7];

  always_ff @(posedge phase_clk[0]) begin
    atoms[0] <= load_atoms;
    for (int i = 1; i <= 12; i++) begin
      atoms[i] <= atoms[i-1];
    end
  end

  always_ff @(posedge phase_clk[1]) begin
    xn[1] <= axis_x;
    for (int i = 2; i <= 9; i++) begin
      xn[i] <= xn[i-1];
    end
  end

  always_ff @(posedge phase_clk[5]) begin
    yn[1] <= axis_y;
    for (int i = 2; i <= 8; i++) begin
      yn[i] <= yn[i-1];
    end
  end

  always_ff @(posedge phase_clk[3]) begin
    ax[1] <= a1_x;
    for (int i = 2; i <= 7; i++) begin
      ax[i] <= ax[i-1];
    end
  end

  always_ff @(posedge phase_clk[6]) begin
    ay[1] <= a1_y;
    for (int i = 2; i <= 7; i++) begin
      ay[i] <= ay[i-1];
    end
  end

  always_ff @(posedge phase_clk[4]) begin
    bx[1] <= b1d_x;
    cx[1] <= c1d_x;
    for (int i = 2; i <= 7; i++) begin
      bx[i] <= bx[i-1];
      cx[i] <= cx[i-1];
    end
  end

  always_ff @(posedge phase_clk[7]) begin
    by[1] <= b1d_y;
    cy[1] <= c1d_y;
    for (int i = 2; i <= 6; i++) begin
      by[i] <= by[i-1];
    end
    for (int i = 2; i <= 7; i++) begin
      cy[i] <= cy[i-1];
    end
  end

  // ==========================================================================
  // In-plane corrections
  // ==========================================================================

  function automatic logic signed [17:0] clamp18(input logic signed [22:0] value);
    if (value > 23'sd131071) begin
      return 18'sd131071;
    end
    if (value < -23'sd131072) begin
      return -18'sd131072;
    end
    return 18'(value);
  endfunction

  logic signed [17:0] shift_ax;
  logic signed [17:0] shift_ay;
  logic signed [17:0] shift_bx;
  logic signed [17:0] shift_by;
  logic signed [17:0] shift_cx;
  logic signed [17:0] shift_cy;

  // atom H1 at 94
  always_ff @(posedge phase_clk[6]) begin
    shift_bx <= clamp18(23'(xb3) - 23'(bx[7]));
    shift_by <= clamp18(23'(yb3) - 23'(by[6]));
  end

  // atom O at 95
  always_ff @(posedge phase_clk[7]) begin
    shift_ax <= clamp18(23'(xa3) - 23'(ax[7]));
    shift_ay <= clamp18(23'(ya3) - 23'(ay[7]));
  end

  // atom H2 at 96
  always_ff @(posedge phase_clk[0]) begin
    shift_cx <= clamp18(23'(xc3) - 23'(cx[7]));
    shift_cy <= clamp18(23'(yc3) - 23'(cy[7]));
  end

  // ==========================================================================
  // Back to the laboratory frame: H1 at 95..96, O at 97..98, H2 at 99..100
  // ==========================================================================

  logic signed [17:0] lane_result [0:2];
  logic signed [17:0] delta_a [0:2];
  logic signed [17:0] delta_b [0:2];
  logic signed [17:0] delta_c [0:2];

  for (genvar k = 0; k < 3; k++) begin : g_lane
    logic signed [17:0] a;
    logic signed [17:0] b;
    logic               first;
    logic [7:0]         lane_phase;

    always_ff @(posedge clk) begin
      lane_phase <= phase_next;
    end

    // AND-OR select on the one-hot phase, defined for any phase value before reset
    always_comb begin
      a = ({18{lane_phase[7] || lane_phase[1]}} & xn[8][k*18 +: 18])
        | ({18{lane_phase[0] || lane_phase[2] || lane_phase[4]}} & yn[8][k*18 +: 18])
        | ({18{lane_phase[3]}} & xn[9][k*18 +: 18]);
      b = ({18{lane_phase[7]}} & shift_bx)
        | ({18{lane_phase[0]}} & shift_by)
        | ({18{lane_phase[1]}} & shift_ax)
        | ({18{lane_phase[2]}} & shift_ay)
        | ({18{lane_phase[3]}} & shift_cx)
        | ({18{lane_phase[4]}} & shift_cy);
      first = !(lane_phase[0] || lane_phase[2] || lane_phase[4]);
    end

    settle_mac #(
      .A_BITS      (18),
      .B_BITS      (18),
      .HALVES      (1),
      .SHIFT0      (19),
      .RESULT_BITS (18)
    ) u_mac (
      .clk          (run_clk),
      .a            (a),
      .b            (b),
      .first        (first),
      .negate       (1'b0),
      .round_select (2'd0),
      .sum          (),
      .result       (lane_result[k])
    );

    always_ff @(posedge phase_clk[2]) begin
      delta_b[k] <= lane_result[k];
    end

    always_ff @(posedge phase_clk[4]) begin
      delta_a[k] <= lane_result[k];
    end

    always_ff @(posedge phase_clk[6]) begin
      delta_c[k] <= lane_result[k];
    end

    assign out_delta[k*18 +: 18]      = delta_a[k];
    assign out_delta[54 + k*18 +: 18] = delta_b[k];
    assign out_delta[108 + k*18 +: 18] = delta_c[k];
  end

  assign out_atoms = atoms[12];

endmodule
