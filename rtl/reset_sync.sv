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

  // scan shift drives the reset from the port
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
