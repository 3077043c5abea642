// ============================================================================
// settle_mac.sv  Multiply-accumulate lane with rounding and saturation
// ============================================================================

module settle_mac #(
  parameter int SHIFT0      = 18,
  parameter int SHIFT1      = 18,
  parameter int SHIFT2      = 18,
  parameter int SHIFT3      = 18,
  parameter int RESULT_BITS = 22
) (
  input  logic                          clk,
  input  logic signed [21:0]            a,
  input  logic signed [22:0]            b,
  input  logic                          first,
  input  logic                          negate,
  input  logic [1:0]                    round_select,
  output logic signed [46:0]            sum,
  output logic signed [RESULT_BITS-1:0] result
);

  // ==========================================================================
  // Issue: two half products
  // ==========================================================================

  logic signed [33:0] high_product;
  logic signed [33:0] low_product;
  logic               first_q;
  logic               negate_q;
  logic [1:0]         select_q;
  logic [1:0]         select_qq;

  always_ff @(posedge clk) begin
    high_product <= a * $signed(b[22:11]);
    low_product  <= a * $signed({1'b0, b[10:0]});
    first_q      <= first;
    negate_q     <= negate;
    select_q     <= round_select;
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  logic signed [46:0] product;
  logic signed [46:0] base;

  assign product = (47'(high_product) <<< 11) + 47'(low_product);
  assign base    = first_q ? 47'sd0 : sum;

  always_ff @(posedge clk) begin
    sum       <= negate_q ? base - product : base + product;
    select_qq <= select_q;
  end

  // ==========================================================================
  // Round half away from zero, then saturate
  // ==========================================================================

  logic signed [46:0] kept;
  logic               sticky;
  logic               carry;
  logic signed [46:0] rounded;

  // kept holds one fraction bit; sticky covers the bits below it
  always_comb begin
    case (select_qq)
      2'd0: begin
        kept   = sum >>> (SHIFT0 - 1);
        sticky = |sum[SHIFT0-2:0];
      end
      2'd1: begin
        kept   = sum >>> (SHIFT1 - 1);
        sticky = |sum[SHIFT1-2:0];
      end
      2'd2: begin
        kept   = sum >>> (SHIFT2 - 1);
        sticky = |sum[SHIFT2-2:0];
      end
      default: begin
        kept   = sum >>> (SHIFT3 - 1);
        sticky = |sum[SHIFT3-2:0];
      end
    endcase
  end

  // a negative exact tie rounds down, every other case rounds up
  assign carry   = !(sum[46] && kept[0] && !sticky);
  assign rounded = (kept + $signed(47'(carry))) >>> 1;

  localparam logic signed [46:0] HIGH = (47'sd1 <<< (RESULT_BITS - 1)) - 47'sd1;
  localparam logic signed [46:0] LOW  = -(47'sd1 <<< (RESULT_BITS - 1));

  assign result = (rounded > HIGH) ? RESULT_BITS'(HIGH) :
                  (rounded < LOW)  ? RESULT_BITS'(LOW)  :
                                     RESULT_BITS'(rounded);

endmodule
