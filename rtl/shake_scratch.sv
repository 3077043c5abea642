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
  input  logic                        load_heavy,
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
  input  logic                        request_heavy,
  output logic [8:0]                  request_atom,
  input  logic [3:0]                  store_slot,
  input  logic                        store_heavy,
  output logic [8:0]                  store_atom
);

  // Heavy atoms fill the entries from 0 upwards and hydrogens from 15
  // downwards, hydrogen h in entry 15 - h. A batch has at most 8 heavy atoms
  // and 12 hydrogens, so a heavy atom lies in entries 0 to 7 and a hydrogen
  // in entries 4 to 15, and each read port sees only its own range.
  localparam int ENTRIES        = 16;
  localparam int HEAVY_SLOTS    = 8;
  localparam int HYDROGEN_SLOTS = 12;
  localparam int HYDROGEN_FIRST = ENTRIES - HYDROGEN_SLOTS;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The load shares the write ports, because loads and lane writes never
  // occur in the same batch phase.
  logic [95:0] position  [ENTRIES];
  logic [3:0]  atom_type [ENTRIES];
  logic [8:0]  atom      [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int HYDROGEN = ENTRIES - 1 - entry;

    logic [LANES-1:0] hit_i;
    logic [LANES-1:0] hit_j;
    logic             load_hit;
    logic [95:0]      next_position;
    logic             position_clock;
    logic             load_clock;
    logic [95:0]      stored_position;
    logic [3:0]       stored_type;
    logic [8:0]       stored_atom;

    always_comb begin
      load_hit = 1'b0;
      if ((entry < HEAVY_SLOTS) && load_valid && load_heavy && (load_slot == 4'(entry))) begin
        load_hit = 1'b1;
      end
      if ((entry >= HYDROGEN_FIRST) && load_valid && !load_heavy && (load_slot == 4'(HYDROGEN))) begin
        load_hit = 1'b1;
      end

      next_position = load_hit ? load_x : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        hit_i[lane] = (entry < HEAVY_SLOTS) && write_valid[lane] && (write_slot_i[lane] == 4'(entry));
        hit_j[lane] = (entry >= HYDROGEN_FIRST) && write_valid[lane] && (write_slot_j[lane] == 4'(HYDROGEN));
        next_position = next_position | ({96{hit_i[lane]}} & write_x_i[lane])
                                      | ({96{hit_j[lane]}} & write_x_j[lane]);
      end
    end

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (load_hit || (|hit_i) || (|hit_j)),
      .test_enable (scan_en),
      .gated_clk   (position_clock)
    );

    clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load_hit),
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

  logic [95:0] heavy_position    [HEAVY_SLOTS];
  logic [3:0]  heavy_type        [HEAVY_SLOTS];
  logic [8:0]  heavy_atom        [HEAVY_SLOTS];
  logic [95:0] hydrogen_position [HYDROGEN_SLOTS];
  logic [3:0]  hydrogen_type     [HYDROGEN_SLOTS];
  logic [8:0]  hydrogen_atom     [HYDROGEN_SLOTS];

  always_comb begin
    for (int slot = 0; slot < HEAVY_SLOTS; slot++) begin
      heavy_position[slot] = position[slot];
      heavy_type[slot]     = atom_type[slot];
      heavy_atom[slot]     = atom[slot];
    end
    for (int slot = 0; slot < HYDROGEN_SLOTS; slot++) begin
      hydrogen_position[slot] = position[ENTRIES - 1 - slot];
      hydrogen_type[slot]     = atom_type[ENTRIES - 1 - slot];
      hydrogen_atom[slot]     = atom[ENTRIES - 1 - slot];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_x_i[lane]  = heavy_position[read_slot_i[lane][2:0]];
      read_x_j[lane]  = hydrogen_position[read_slot_j[lane]];
      type_i[lane]    = heavy_type[type_slot_i[lane][2:0]];
      type_j[lane]    = hydrogen_type[type_slot_j[lane]];
      final_x_i[lane] = heavy_position[final_slot_i[lane][2:0]];
      final_x_j[lane] = hydrogen_position[final_slot_j[lane]];
    end
  end

  assign request_atom = request_heavy ? heavy_atom[request_slot[2:0]] : hydrogen_atom[request_slot];
  assign store_atom   = store_heavy ? heavy_atom[store_slot[2:0]] : hydrogen_atom[store_slot];

endmodule
