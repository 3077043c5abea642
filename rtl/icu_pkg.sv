// ============================================================================
// icu_pkg.sv  Shared constants of the ICU
// ============================================================================

package icu_pkg;

  // ==========================================================================
  // Memory access
  // ==========================================================================

  localparam int RD_LAT     = 3;
  localparam int ATOM_BITS  = 9;
  localparam int WORD_BITS  = 128;
  localparam int TOPO_BITS  = 64;
  localparam int BPAR_BITS  = 28;

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam int COORD_BITS = 32;
  localparam int DISP_BITS  = 24;
  localparam int TYPES      = 16;
  localparam int SCAN_CHAINS = 16;

  // topology entry kinds
  localparam logic [1:0] KIND_WATER = 2'b01;
  localparam logic [1:0] KIND_GROUP = 2'b10;

endpackage
