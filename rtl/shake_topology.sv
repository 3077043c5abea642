// ============================================================================
// shake_topology.sv  SHAKE group entry prefetch from TOPO
// ============================================================================

module shake_topology (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart,
  input  logic             active,
  input  logic [7:0]       group_base,
  input  logic [8:0]       group_count,

  // TOPO read channel
  output logic             t_req,
  input  logic             t_gnt,
  output logic [7:0]       t_addr,
  input  logic             t_valid,
  input  logic [63:0]      t_data,

  // oldest entry not yet taken
  input  logic             pop,
  output logic             head_valid,
  output logic             head_usable,
  output logic             head_end,
  output logic [1:0]       head_count,
  output logic [8:0]       head_heavy,
  output logic [2:0][8:0]  head_hydrogen,
  output logic [2:0][5:0]  head_parameter,
  output logic             exhausted
);

  import icu_pkg::*;

  localparam int DEPTH = 4;

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Every request reserves a buffer slot until its entry is taken, so the
  // buffer never overflows whatever the grant and return timing.
  logic [8:0] requested;
  logic [8:0] taken;
  logic [2:0] reserved;
  logic       request;

  assign request = active && (!t_req || t_gnt) && (requested < group_count) && (reserved < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_req     <= 1'b0;
      requested <= '0;
      taken     <= '0;
      reserved  <= '0;
    end else if (restart) begin
      t_req     <= 1'b0;
      requested <= '0;
      taken     <= '0;
      reserved  <= '0;
    end else begin
      if (request) begin
        t_req     <= 1'b1;
        requested <= requested + 9'd1;
      end else if (t_gnt) begin
        t_req <= 1'b0;
      end
      taken    <= taken + 9'(pop);
      reserved <= reserved + 3'(request) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      t_addr <= group_base + requested[7:0];
    end
  end

  assign exhausted = (taken == group_count);

  // ==========================================================================
  // Entry buffer
  // ==========================================================================

  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              buffered;
  logic [57:0]             entry [DEPTH];
  logic [57:0]             incoming;
  logic [57:0]             head;

  assign incoming = {(t_data[63:62] == KIND_GROUP) && (t_data[37:36] != 2'd0),
                     t_data[61], t_data[55:36], t_data[35:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffered      <= '0;
    end else if (restart) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffered      <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(t_valid);
      read_pointer  <= read_pointer + 2'(pop);
      buffered      <= buffered + 3'(t_valid) - 3'(pop);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_clock;
    logic [57:0] held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (t_valid && (write_pointer == slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      held <= incoming;
    end

    assign entry[slot] = held;
  end

  assign head           = entry[read_pointer];
  assign head_valid     = (buffered != 3'd0);
  assign head_usable    = head[57];
  assign head_end       = head[56];
  assign head_parameter = head[55:38];
  assign head_count     = head[37:36];
  assign head_hydrogen  = head[35:9];
  assign head_heavy     = head[8:0];

endmodule
