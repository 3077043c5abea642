// ============================================================================
// shake_bonds.sv  SHAKE bond parameters and old bond vectors
// ============================================================================

module shake_bonds #(
  parameter int LANES = 1
) (
  input  logic                    clk,
  input  logic                    scan_en,

  // writes at load
  input  logic                    parameter_valid,
  input  logic [3:0]              parameter_bond,
  input  logic [27:0]             parameter_word,
  input  logic                    vector_valid,
  input  logic [3:0]              vector_bond,
  input  logic [71:0]             vector,

  // lane reads, stages 5 and 8
  input  logic [LANES-1:0][3:0]   length_bond,
  output logic [LANES-1:0][15:0]  d0sq,
  input  logic [LANES-1:0][3:0]   factor_bond,
  output logic [LANES-1:0][11:0]  factor,
  input  logic [LANES-1:0][3:0]   read_bond,
  output logic [LANES-1:0][71:0]  r_old
);

  localparam int BONDS = 12;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [27:0] word       [BONDS];
  logic [71:0] old_vector [BONDS];

  for (genvar bond = 0; bond < BONDS; bond++) begin : g_bond
    logic        parameter_clock;
    logic        vector_clock;
    logic [27:0] stored_word;
    logic [71:0] stored_vector;

    clock_gate u_parameter_gate (
      .clk         (clk),
      .enable      (parameter_valid && (parameter_bond == bond)),
      .test_enable (scan_en),
      .gated_clk   (parameter_clock)
    );

    clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (vector_valid && (vector_bond == bond)),
      .test_enable (scan_en),
      .gated_clk   (vector_clock)
    );

    always_ff @(posedge parameter_clock) begin
      stored_word <= parameter_word;
    end

    always_ff @(posedge vector_clock) begin
      stored_vector <= vector;
    end

    assign word[bond]       = stored_word;
    assign old_vector[bond] = stored_vector;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      d0sq[lane]   = word[length_bond[lane]][27:12];
      factor[lane] = word[factor_bond[lane]][11:0];
      r_old[lane]  = old_vector[read_bond[lane]];
    end
  end

endmodule
