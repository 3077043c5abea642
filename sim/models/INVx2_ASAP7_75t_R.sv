// ============================================================================
// INVx2_ASAP7_75t_R.sv  Behavioural model of the inverter cell
// ============================================================================

module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
