// ============================================================================
// settle_rsqrt.sv  Square root and reciprocal square root unit
// ============================================================================

module settle_rsqrt (
  input  logic        clk,
  input  logic [43:0] value,
  input  logic [2:0]  use_code,
  output logic [21:0] result
);

  // use codes: scale of the result and its width
  localparam logic [2:0] USE_AXIS = 3'd0;
  localparam logic [2:0] USE_SEC  = 3'd2;
  localparam logic [2:0] USE_COS  = 3'd3;
  localparam logic [2:0] USE_INVR = 3'd4;
  localparam logic [2:0] USE_ROOT = 3'd5;

  // ==========================================================================
  // Input
  // ==========================================================================

  logic [43:0] value_q;
  logic [2:0]  use_q;

  always_ff @(posedge clk) begin
    value_q <= value;
    use_q   <= use_code;
  end

  // ==========================================================================
  // Normalize by an even shift
  // ==========================================================================

  logic [5:0]  leading;
  logic [4:0]  half_shift;
  logic [43:0] normalized;

  always_comb begin
    leading = 6'd44;
    for (int i = 0; i < 44; i++) begin
      if (value_q[i]) begin
        leading = 6'(43 - i);
      end
    end
  end

  assign half_shift = leading[5:1];
  assign normalized = value_q << {half_shift, 1'b0};

  logic [23:0] mantissa_1;
  logic [4:0]  half_shift_1;
  logic        zero_1;
  logic [2:0]  use_1;

  always_ff @(posedge clk) begin
    mantissa_1   <= normalized[43:20];
    half_shift_1 <= half_shift;
    zero_1       <= (value_q == 44'd0);
    use_1        <= use_q;
  end

  // ==========================================================================
  // Seed
  // ==========================================================================

  logic [8:0]  index;
  logic [12:0] seed_fraction;

  assign index = mantissa_1[23] ? mantissa_1[23:15] : {1'b0, mantissa_1[21:14]};

  settle_rsqrt_table u_table (
    .index (index),
    .seed  (seed_fraction)
  );

  logic [23:0] mantissa_2;
  logic [13:0] seed_2;
  logic [4:0]  half_shift_2;
  logic        zero_2;
  logic [2:0]  use_2;

  always_ff @(posedge clk) begin
    mantissa_2   <= mantissa_1;
    seed_2       <= {1'b1, seed_fraction};
    half_shift_2 <= half_shift_1;
    zero_2       <= zero_1;
    use_2        <= use_1;
  end

  // ==========================================================================
  // Newton step
  // ==========================================================================

  // guess = rnd(mantissa * seed, 13), close to sqrt of the mantissa
  logic [37:0] guess_product;
  logic [24:0] guess_3;
  logic [13:0] seed_3;
  logic [4:0]  half_shift_3;
  logic        zero_3;
  logic [2:0]  use_3;

  assign guess_product = mantissa_2 * seed_2 + 38'd4096;

  always_ff @(posedge clk) begin
    guess_3      <= guess_product[37:13];
    seed_3       <= seed_2;
    half_shift_3 <= half_shift_2;
    zero_3       <= zero_2;
    use_3        <= use_2;
  end

  // check = rnd(guess * seed, 13), close to one
  logic [38:0] check_product;
  logic [25:0] check_4;
  logic [24:0] guess_4;
  logic [13:0] seed_4;
  logic [4:0]  half_shift_4;
  logic        zero_4;
  logic [2:0]  use_4;

  assign check_product = guess_3 * seed_3 + 39'd4096;

  always_ff @(posedge clk) begin
    check_4      <= check_product[38:13];
    guess_4      <= guess_3;
    seed_4       <= seed_3;
    half_shift_4 <= half_shift_3;
    zero_4       <= zero_3;
    use_4        <= use_3;
  end

  // step = 3 * 2^24 + bias - check, kept as 2^25 plus a small excess
  logic               want_root_4;
  logic signed [26:0] excess;
  logic signed [17:0] excess_5;
  logic [24:0]        factor_5;
  logic [4:0]         half_shift_5;
  logic               zero_5;
  logic [2:0]         use_5;

  assign want_root_4 = (use_4 == USE_COS) || (use_4 == USE_ROOT);
  assign excess      = 27'sd16777240 - $signed({1'b0, check_4});

  always_ff @(posedge clk) begin
    excess_5     <= 18'(excess);
    factor_5     <= want_root_4 ? guess_4 : 25'(seed_4);
    half_shift_5 <= half_shift_4;
    zero_5       <= zero_4;
    use_5        <= use_4;
  end

  // rsqrt = rnd(seed * step, 14), sqrt = rnd(guess * step, 25)
  logic               want_root_5;
  logic signed [51:0] step_product;
  logic [51:0]        rounded_product;
  logic [25:0]        mantissa_6;
  logic [4:0]         half_shift_6;
  logic               zero_6;
  logic [2:0]         use_6;

  assign want_root_5     = (use_5 == USE_COS) || (use_5 == USE_ROOT);
  assign step_product    = (52'($signed({1'b0, factor_5})) <<< 25) + $signed({1'b0, factor_5}) * excess_5;
  assign rounded_product = want_root_5 ? 52'(step_product) + 52'd16777216 : 52'(step_product) + 52'd8192;

  always_ff @(posedge clk) begin
    mantissa_6   <= want_root_5 ? 26'(rounded_product[51:25]) : rounded_product[39:14];
    half_shift_6 <= half_shift_5;
    zero_6       <= zero_5;
    use_6        <= use_5;
  end

  // ==========================================================================
  // Scale to the use's format
  // ==========================================================================

  logic signed [6:0] shift;
  logic [21:0]       limit;
  logic              want_root_6;
  logic [25:0]       kept;
  logic [26:0]       rounded;

  always_comb begin
    case (use_6)
      USE_AXIS: shift = 7'sd10 - $signed({2'b0, half_shift_6});
      USE_SEC:  shift = 7'sd16 - $signed({2'b0, half_shift_6});
      USE_COS:  shift = $signed({2'b0, half_shift_6}) - 7'sd8;
      USE_INVR: shift = 7'sd6  - $signed({2'b0, half_shift_6});
      default:  shift = $signed({2'b0, half_shift_6}) + 7'sd2;
    endcase
  end

  assign limit       = (use_6 == USE_SEC || use_6 == USE_COS) ? 22'h3FFFFF : 22'h1FFFFF;
  assign want_root_6 = (use_6 == USE_COS) || (use_6 == USE_ROOT);
  assign kept        = mantissa_6 >> (shift - 7'sd1);
  assign rounded     = ({1'b0, kept} + 27'd1) >> 1;

  always_ff @(posedge clk) begin
    if (zero_6) begin
      result <= want_root_6 ? 22'd0 : limit;
    end else if (shift <= 7'sd0 || rounded > 27'(limit)) begin
      result <= limit;
    end else begin
      result <= 22'(rounded);
    end
  end

endmodule
