// ============================================================================
// shake_scratch.sv  SHAKE scratch file of sixteen atoms
// ============================================================================

module shake_scratch #(
  parameter int LANES = 1
) (
  input  logic                        clk,
  input  logic                        scan_en,

  // load
  input  logic                        load_valid,
  input  logic [3:0]                  load_slot,
  input  logic [95:0]                 load_x,
  input  logic [3:0]                  load_type,
  input  logic [8:0]                  load_atom,

  // lane writes, stage 11
  input  logic [LANES-1:0]            write_valid,
  input  logic [LANES-1:0][3:0]       write_slot_i,
  input  logic [LANES-1:0][3:0]       write_slot_j,
  input  logic [LANES-1:0][95:0]      write_x_i,
  input  logic [LANES-1:0][95:0]      write_x_j,

  // lane reads, stages 1, 6 and 10
  input  logic [LANES-1:0][3:0]       read_slot_i,
  input  logic [LANES-1:0][3:0]       read_slot_j,
  output logic [LANES-1:0][95:0]      read_x_i,
  output logic [LANES-1:0][95:0]      read_x_j,
  input  logic [LANES-1:0][3:0]       type_slot_i,
  input  logic [LANES-1:0][3:0]       type_slot_j,
  output logic [LANES-1:0][3:0]       type_i,
  output logic [LANES-1:0][3:0]       type_j,
  input  logic [LANES-1:0][3:0]       final_slot_i,
  input  logic [LANES-1:0][3:0]       final_slot_j,
  output logic [LANES-1:0][95:0]      final_x_i,
  output logic [LANES-1:0][95:0]      final_x_j,

  // atom indices for the store
  input  logic [3:0]                  request_slot,
  output logic [8:0]                  request_atom,
  input  logic [3:0]                  store_slot,
  output logic [8:0]                  store_atom
);

  localparam int ENTRIES = 16;
  localparam int PORTS   = 2 * LANES;

  // ==========================================================================
  // Write ports
  // ==========================================================================

  // The load shares the first port, because loads and lane writes never
  // occur in the same batch phase.
  logic [PORTS-1:0]       port_valid;
  logic [PORTS-1:0][3:0]  port_slot;
  logic [PORTS-1:0][95:0] port_x;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      port_valid[2*lane]   = write_valid[lane];
      port_valid[2*lane+1] = write_valid[lane];
      port_slot[2*lane]    = write_slot_i[lane];
      port_slot[2*lane+1]  = write_slot_j[lane];
      port_x[2*lane]       = write_x_i[lane];
      port_x[2*lane+1]     = write_x_j[lane];
    end
    if (load_valid) begin
      port_valid[0] = 1'b1;
      port_slot[0]  = load_slot;
      port_x[0]     = load_x;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [95:0] position  [ENTRIES];
  logic [3:0]  atom_type [ENTRIES];
  logic [8:0]  atom      [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [PORTS-1:0] hit;
    logic [95:0]      next_position;
    logic             position_clock;
    logic             load_clock;
    logic [95:0]      stored_position;
    logic [3:0]       stored_type;
    logic [8:0]       stored_atom;

    always_comb begin
      next_position = '0;
      for (int port = 0; port < PORTS; port++) begin
        hit[port]     = port_valid[port] && (port_slot[port] == entry);
        next_position = next_position | ({96{hit[port]}} & port_x[port]);
      end
    end

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (position_clock)
    );

    clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load_valid && (load_slot == entry)),
      .test_enable (scan_en),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge position_clock) begin
      stored_position <= next_position;
    end

    always_ff @(posedge load_clock) begin
      stored_type <= load_type;
      stored_atom <= load_atom;
    end

    assign position[entry]  = stored_position;
    assign atom_type[entry] = stored_type;
    assign atom[entry]      = stored_atom;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_x_i[lane]  = position[read_slot_i[lane]];
      read_x_j[lane]  = position[read_slot_j[lane]];
      type_i[lane]    = atom_type[type_slot_i[lane]];
      type_j[lane]    = atom_type[type_slot_j[lane]];
      final_x_i[lane] = position[final_slot_i[lane]];
      final_x_j[lane] = position[final_slot_j[lane]];
    end
  end

  assign request_atom = atom[request_slot];
  assign store_atom   = atom[store_slot];

endmodule
