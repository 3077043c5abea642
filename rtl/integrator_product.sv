// ============================================================================
// integrator_product.sv  Rounded two-stage signed by unsigned product
// ============================================================================

module integrator_product #(
  parameter int FACTOR_BITS = 24,
  parameter int SHIFT       = 20
) (
  input  logic                                 clk,
  input  logic signed [31:0]                   operand,
  input  logic        [FACTOR_BITS-1:0]        factor,
  output logic signed [32+FACTOR_BITS-SHIFT:0] result
);

  localparam int LOW_BITS   = FACTOR_BITS / 2;
  localparam int HIGH_BITS  = FACTOR_BITS - LOW_BITS;
  localparam int LOW_WIDTH  = 32 + LOW_BITS;
  localparam int HIGH_WIDTH = 32 + HIGH_BITS;
  localparam int SUM_BITS   = 33 + FACTOR_BITS;

  localparam logic [SHIFT-1:0] HALF = SHIFT'(1) << (SHIFT - 1);

  logic        [SHIFT-1:0]      rounding;
  logic signed [LOW_WIDTH-1:0]  low_product;
  logic signed [HIGH_WIDTH-1:0] high_product;
  logic signed [SUM_BITS-1:0]   sum;

  // Rounding to nearest with ties away from zero is x + HALF - (x < 0),
  // shifted arithmetically. The sign of the product is the operand's sign
  // whenever the product is not zero, and a zero product rounds to zero
  // with either constant.
  assign rounding = HALF - SHIFT'(operand[31]);

  // stage 1 half products, rounding in the low one
  always_ff @(posedge clk) begin
    low_product  <= operand * $signed({1'b0, factor[LOW_BITS-1:0]})
                  + LOW_WIDTH'($signed({1'b0, rounding}));
    high_product <= operand * $signed({1'b0, factor[FACTOR_BITS-1:LOW_BITS]});
  end

  // stage 2 alignment and shift
  assign sum    = (SUM_BITS'(high_product) <<< LOW_BITS) + SUM_BITS'(low_product);
  assign result = sum[SUM_BITS-1:SHIFT];

endmodule
