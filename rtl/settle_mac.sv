// ============================================================================
// settle_mac.sv  Multiply-accumulate lane with rounding and saturation
// ============================================================================

module settle_mac #(
  parameter int A_BITS      = 22,
  parameter int B_BITS      = 23,
  parameter int HALVES      = 2,
  parameter int SHIFT0      = 18,
  parameter int SHIFT1      = 18,
  parameter int SHIFT2      = 18,
  parameter int SHIFT3      = 18,
  parameter int RESULT_BITS = 22
) (
  input  logic                            clk,
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  input  logic                            first,
  input  logic                            negate,
  input  logic [1:0]                      round_select,
  output logic signed [A_BITS+B_BITS+1:0] sum,
  output logic signed [RESULT_BITS-1:0]   result
);

  localparam int PRODUCT_BITS = A_BITS + B_BITS;
  localparam int SUM_BITS     = PRODUCT_BITS + 2;
  localparam int LOW_BITS     = B_BITS / 2;

  // ==========================================================================
  // Issue: the product, in two halves for the wide lanes
  // ==========================================================================

  logic signed [PRODUCT_BITS-1:0] product;
  logic                           first_q;
  logic                           negate_q;
  logic [1:0]                     select_q;
  logic [1:0]                     select_qq;

  if (HALVES == 2) begin : g_halves
    logic signed [A_BITS+B_BITS-LOW_BITS-1:0] high_product;
    logic signed [A_BITS+LOW_BITS:0]          low_product;

    always_ff @(posedge clk) begin
      high_product <= a * $signed(b[B_BITS-1:LOW_BITS]);
      low_product  <= a * $signed({1'b0, b[LOW_BITS-1:0]});
    end

    assign product = (PRODUCT_BITS'(high_product) <<< LOW_BITS) + PRODUCT_BITS'(low_product);
  end else begin : g_whole
    always_ff @(posedge clk) begin
      product <= a * b;
    end
  end

  always_ff @(posedge clk) begin
    first_q  <= first;
    negate_q <= negate;
    select_q <= round_select;
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  logic signed [SUM_BITS-1:0] base;

  assign base = first_q ? SUM_BITS'(0) : sum;

  always_ff @(posedge clk) begin
    sum       <= negate_q ? base - SUM_BITS'(product) : base + SUM_BITS'(product);
    select_qq <= select_q;
  end

  // ==========================================================================
  // Round half away from zero, then saturate
  // ==========================================================================

  logic signed [SUM_BITS-1:0] kept;
  logic                       sticky;
  logic                       carry;
  logic signed [SUM_BITS-1:0] rounded;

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
  assign carry   = !(sum[SUM_BITS-1] && kept[0] && !sticky);
  assign rounded = (kept + $signed(SUM_BITS'(carry))) >>> 1;

  localparam logic signed [SUM_BITS-1:0] HIGH = (SUM_BITS'(1) <<< (RESULT_BITS - 1)) - SUM_BITS'(1);
  localparam logic signed [SUM_BITS-1:0] LOW  = -(SUM_BITS'(1) <<< (RESULT_BITS - 1));

  assign result = (rounded > HIGH) ? RESULT_BITS'(HIGH) :
                  (rounded < LOW)  ? RESULT_BITS'(LOW)  :
                                     RESULT_BITS'(rounded);

endmodule
