// ============================================================================
// reduce_unit.sv  Kinetic energy, residual maximum and chain
// ============================================================================

module reduce_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         net_rst_n,

  input  logic         start,
  input  logic         ke_valid,
  input  logic [95:0]  ke_vel,
  input  logic [3:0]   ke_type,
  input  logic [255:0] half_mass,
  input  logic         res_valid,
  input  logic [23:0]  res_value,
  input  logic         step_end,
  input  logic [3:0]   step_tag,
  input  logic         chain_head,
  input  logic         chain_enable,
  input  logic         core_active,

  input  logic         red_in_valid,
  input  logic [63:0]  red_in_data,
  output logic         red_out_valid,
  output logic [63:0]  red_out_data,

  output logic [31:0]  ke_sum,
  output logic [23:0]  res_max
);

  // ==========================================================================
  // Kinetic energy
  // ==========================================================================

  reduce_energy u_energy (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .ke_valid  (ke_valid),
    .ke_vel    (ke_vel),
    .ke_type   (ke_type),
    .half_mass (half_mass),
    .ke_sum    (ke_sum)
  );

  // ==========================================================================
  // Residual maximum
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_max <= '0;
    end else if (start) begin
      res_max <= '0;
    end else if (res_valid & (res_value > res_max)) begin
      res_max <= res_value;
    end
  end

  // ==========================================================================
  // Chain
  // ==========================================================================

  reduce_chain u_chain (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .net_rst_n     (net_rst_n),
    .start         (start),
    .step_end      (step_end),
    .step_tag      (step_tag),
    .chain_head    (chain_head),
    .chain_enable  (chain_enable),
    .core_active   (core_active),
    .ke_sum        (ke_sum),
    .res_max       (res_max),
    .red_in_valid  (red_in_valid),
    .red_in_data   (red_in_data),
    .red_out_valid (red_out_valid),
    .red_out_data  (red_out_data)
  );

endmodule
