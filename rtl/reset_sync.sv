// ============================================================================
// reset_sync.sv  Reset synchronizer, assertion and release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Both edges of the reset are sampled as data, so running logic sees an
  // assertion only after a clock edge and never inside its setup window.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Scan shift drives the reset from the port. The bypass is built from
  // instantiated cells that synthesis keeps, an AND-OR whose port term is
  // gated by scan_mode alone: with scan_mode at 0 the raw reset has no arc
  // to the output, which a merged multiplexer did not guarantee.
  logic scan_mode_n;

  INVx2_ASAP7_75t_R u_bypass_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass_mux (
    .A1 (rst_in_n),
    .A2 (scan_mode),
    .B1 (stage2),
    .B2 (scan_mode_n),
    .Y  (rst_out_n)
  );

endmodule
