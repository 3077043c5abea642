// ============================================================================
// xcheck_fab_reset_stuck.sv  Fabric reset never reaching the register block
// ============================================================================

// The synchronized fabric reset is held released from time zero, as if its
// synchronizer were left out, so the register block keeps its power-up
// state and the reset check must find its outputs unknown.
module xcheck_fab_reset_stuck;

  initial begin
    force xcheck_tb.u_icu.fab_reset_n = 1'b1;
  end

endmodule
