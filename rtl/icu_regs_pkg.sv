// ============================================================================
// icu_regs_pkg.sv  Register map and command path formats
// ============================================================================

package icu_regs_pkg;

  // ==========================================================================
  // Register word addresses (byte offset / 4)
  // ==========================================================================

  localparam logic [9:0] ADDR_CONTROL      = 10'h000;
  localparam logic [9:0] ADDR_STATUS       = 10'h001;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0] ADDR_KE_SUM       = 10'h004;
  localparam logic [9:0] ADDR_RES_MAX      = 10'h005;
  localparam logic [9:0] ADDR_STEP_CYCLES  = 10'h006;
  localparam logic [9:0] ADDR_STEP_COUNTS  = 10'h007;
  localparam logic [9:0] ADDR_CHAIN_STATUS = 10'h008;
  localparam logic [9:0] ADDR_CHAIN_KE     = 10'h009;
  localparam logic [9:0] ADDR_CHAIN_RES    = 10'h00A;
  localparam logic [9:0] ADDR_WIN_CMD      = 10'h010;
  localparam logic [7:0] ADDR_WIN_DATA     = 8'h05;     // 0x050..0x05C, bits [9:2]
  localparam logic [7:0] ADDR_WIN_RDATA    = 8'h06;     // 0x060..0x06C, bits [9:2]
  localparam logic [3:0] ADDR_PARAM        = 4'h1;      // 0x100..0x1FC, bits [9:6]

  // ==========================================================================
  // Parameter indices (word offset from 0x100)
  // ==========================================================================

  localparam int PARAM_SLOTS       = 64;
  localparam int PARAM_STEP_CONFIG = 0;
  localparam int PARAM_LAMBDA      = 1;
  localparam int PARAM_DT_Q        = 2;
  localparam int PARAM_INV_DT      = 3;
  localparam int PARAM_TOL         = 4;
  localparam int PARAM_WATER       = 5;
  localparam int PARAM_GROUP       = 6;
  localparam int PARAM_KC          = 16;
  localparam int PARAM_HALF_MASS   = 32;
  localparam int PARAM_SETTLE      = 48;
  localparam int PARAM_LAST        = 53;

  // STEP_CONFIG fields
  localparam int CONFIG_FIRST_STEP   = 12;
  localparam int CONFIG_TAG          = 16;
  localparam int CONFIG_CHAIN_HEAD   = 24;
  localparam int CONFIG_CHAIN_ENABLE = 25;

  // writable bits of each parameter word, zero for an unmapped slot
  function automatic logic [31:0] param_mask(input int index);
    if (index == PARAM_STEP_CONFIG) begin
      return 32'h030F_13FF;
    end else if (index == PARAM_DT_Q) begin
      return 32'h0000_FFFF;
    end else if (index >= PARAM_LAMBDA && index <= PARAM_TOL) begin
      return 32'h00FF_FFFF;
    end else if (index == PARAM_WATER || index == PARAM_GROUP) begin
      return 32'h01FF_00FF;
    end else if (index >= PARAM_KC && index < PARAM_HALF_MASS) begin
      return 32'h00FF_FFFF;
    end else if (index >= PARAM_HALF_MASS && index < PARAM_SETTLE) begin
      return 32'h0000_FFFF;
    end else if (index >= PARAM_SETTLE && index <= PARAM_LAST) begin
      return 32'hFFFF_FFFF;
    end
    return 32'h0000_0000;
  endfunction

  function automatic logic [31:0] param_reset(input int index);
    if (index == PARAM_LAMBDA) begin
      return 32'h0040_0000;
    end
    return 32'h0000_0000;
  endfunction

  // ==========================================================================
  // CONTROL, STATUS and IRQ bits
  // ==========================================================================

  localparam int CONTROL_START    = 0;
  localparam int CONTROL_RELOADED = 1;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_DONE       = 1;
  localparam int STATUS_ABORTED    = 2;
  localparam int STATUS_ITER_CAP   = 3;
  localparam int STATUS_WIN_BUSY   = 4;
  localparam int STATUS_CORE_RESET = 5;
  localparam int STATUS_SYNC       = 6;
  localparam int STATUS_STALE      = 7;

  localparam int IRQ_DONE    = 0;
  localparam int IRQ_ABORTED = 1;

  // ==========================================================================
  // Window
  // ==========================================================================

  localparam logic [1:0] MEMORY_P    = 2'd0;
  localparam logic [1:0] MEMORY_V    = 2'd1;
  localparam logic [1:0] MEMORY_TOPO = 2'd2;
  localparam logic [1:0] MEMORY_BPAR = 2'd3;

  localparam int WIN_INDEX  = 0;
  localparam int WIN_MEMORY = 12;
  localparam int WIN_WRITE  = 16;

  // ==========================================================================
  // Command path, fabric to core
  // ==========================================================================

  localparam logic [1:0] COMMAND_PARAM  = 2'd0;
  localparam logic [1:0] COMMAND_START  = 2'd1;
  localparam logic [1:0] COMMAND_WINDOW = 2'd2;

  typedef struct packed {
    logic [1:0]   kind;
    logic         write;
    logic [1:0]   memory;
    logic [8:0]   index;
    logic [127:0] data;
  } command_t;

  localparam int COMMAND_BITS = $bits(command_t);

  // ==========================================================================
  // Result path, core to fabric
  // ==========================================================================

  localparam logic [1:0] RESULT_STATE    = 2'd0;
  localparam logic [1:0] RESULT_STEP_END = 2'd1;
  localparam logic [1:0] RESULT_WINDOW   = 2'd2;
  localparam logic [1:0] RESULT_CHAIN    = 2'd3;

  typedef struct packed {
    logic [1:0]   kind;
    logic [127:0] data;
  } result_t;

  localparam int RESULT_BITS = $bits(result_t);

  // step end message fields
  localparam int END_KE         = 0;
  localparam int END_RESIDUAL   = 32;
  localparam int END_CYCLES     = 56;
  localparam int END_DROPPED    = 88;
  localparam int END_ITERATIONS = 104;
  localparam int END_ITER_CAP   = 120;

endpackage
