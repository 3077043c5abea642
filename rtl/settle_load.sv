// ============================================================================
// settle_load.sv  SETTLE water fetch and old-position recovery
// ============================================================================

module settle_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  water_base,
  input  logic [8:0]  water_count,
  input  logic [15:0] dt_q,
  output logic        t_req,
  input  logic        t_gnt,
  output logic [7:0]  t_addr,
  input  logic        t_valid,
  input  logic [63:0] t_data,
  output logic        read_req,
  input  logic        read_gnt,
  output logic [8:0]  read_atom,
  input  logic        return_valid,
  input  logic [95:0] return_pos,
  input  logic [95:0] return_vel,
  output logic        water_valid,
  input  logic        water_take,
  output logic [59:0] water_b0,
  output logic [59:0] water_c0,
  output logic [59:0] water_b1,
  output logic [59:0] water_c1,
  output logic [59:0] water_s,
  output logic [26:0] water_atoms,
  output logic        finished
);

  // ==========================================================================
  // Topology fetch
  // ==========================================================================

  logic [8:0]  fetch_index;
  logic [2:0]  topo_pending;
  logic [1:0]  topo_in_flight;
  logic [26:0] queue [0:1];
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        topo_arrive;
  logic        topo_water;
  logic        fetching;

  // the working water count is only defined from start on, so the request
  // waits for the unit's own step
  assign t_req       = fetching && (fetch_index != water_count) && (2'(topo_in_flight + queue_count) < 2'd2);
  assign t_addr      = water_base + fetch_index[7:0];
  assign topo_arrive = topo_pending[2] && t_valid;
  assign topo_water  = t_data[63:62] == icu_pkg::KIND_WATER;
  assign queue_push  = topo_arrive && topo_water;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_index    <= '0;
      topo_pending   <= '0;
      topo_in_flight <= '0;
    end else begin
      topo_pending   <= {topo_pending[1:0], t_req && t_gnt};
      topo_in_flight <= topo_in_flight + 2'(t_req && t_gnt) - 2'(topo_arrive);
      if (t_req && t_gnt) begin
        fetch_index <= fetch_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
    end else if (start) begin
      fetching <= 1'b1;
    end else if (finished) begin
      fetching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // entry 0 is the head
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue[0] <= queue[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue[0] <= t_data[26:0];
      end else begin
        queue[1] <= t_data[26:0];
      end
    end
  end

  // ==========================================================================
  // Atom reads: O, H1, H2 of the head entry
  // ==========================================================================

  // at most two waters between the first read and the hand-over to the core
  logic [1:0] waters_held;
  logic [1:0] read_slot;
  logic       water_begin;

  assign read_req    = (queue_count != 2'd0) && (read_slot != 2'd0 || waters_held < 2'd2);
  assign read_atom   = queue[0][read_slot*9 +: 9];
  assign queue_pop   = read_req && read_gnt && (read_slot == 2'd2);
  assign water_begin = read_req && read_gnt && (read_slot == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_slot   <= '0;
      waters_held <= '0;
    end else begin
      if (read_req && read_gnt) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      end
      waters_held <= waters_held + 2'(water_begin) - 2'(water_take);
    end
  end

  // atoms of the waters being assembled, in read order
  logic [26:0] held_atoms [0:1];
  logic        held_write;
  logic        held_read;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      held_write <= 1'b0;
    end else if (water_begin) begin
      held_write <= !held_write;
    end
  end

  always_ff @(posedge clk) begin
    if (water_begin) begin
      held_atoms[held_write] <= queue[0];
    end
  end

  // ==========================================================================
  // Returned atoms: drift and old position
  // ==========================================================================

  logic [1:0] return_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      return_slot <= '0;
    end else if (return_valid) begin
      return_slot <= (return_slot == 2'd2) ? 2'd0 : return_slot + 2'd1;
    end
  end

  logic [3:0]         valid_stage;
  logic [1:0]         slot_stage [0:3];
  logic signed [31:0] pos_stage [0:3][0:2];
  logic signed [31:0] vel_a [0:2];
  logic signed [48:0] drift_product [0:2];
  logic signed [23:0] drift [0:2];
  logic signed [31:0] old [0:2];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], return_valid};
    end
  end

  // the slot picks the build gate, so it is reset like the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int i = 0; i < 4; i++) begin
        slot_stage[i] <= '0;
      end
    end else begin
      slot_stage[0] <= return_slot;
      for (int i = 1; i < 4; i++) begin
        slot_stage[i] <= slot_stage[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      pos_stage[0][k] <= return_pos[k*32 +: 32];
      vel_a[k]        <= return_vel[k*32 +: 32];
      for (int i = 1; i < 4; i++) begin
        pos_stage[i][k] <= pos_stage[i-1][k];
      end
    end
  end

  // drift = rnd(v' * DT_Q, 24), which always fits 24 bits
  logic signed [48:0] drift_kept [0:2];
  logic               drift_carry [0:2];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      drift_kept[k]  = drift_product[k] >>> 23;
      drift_carry[k] = !(drift_product[k][48] && drift_kept[k][0] && (drift_product[k][22:0] == 23'd0));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      drift_product[k] <= 49'(vel_a[k] * $signed({1'b0, dt_q}));
      drift[k]         <= 24'((drift_kept[k] + $signed(49'(drift_carry[k]))) >>> 1);
      old[k]           <= clamp32(33'(pos_stage[2][k]) - 33'(drift[k]));
    end
  end

  function automatic logic signed [31:0] clamp32(input logic signed [32:0] value);
    if (value > 33'sd2147483647) begin
      return 32'sh7FFFFFFF;
    end
    if (value < -33'sd2147483648) begin
      return 32'sh80000000;
    end
    return 32'(value);
  endfunction

  // ==========================================================================
  // Assembly of the displacements relative to O
  // ==========================================================================

  // disp narrowed to 20 bits: sat(rnd(d, 4), 20)
  function automatic logic signed [19:0] displacement(input logic signed [32:0] difference);
    logic signed [32:0] kept;
    logic               carry;
    logic signed [32:0] rounded;
    kept    = difference >>> 3;
    carry   = !(difference[32] && kept[0] && (difference[2:0] == 3'd0));
    rounded = (kept + $signed(33'(carry))) >>> 1;
    if (rounded > 33'sd524287) begin
      return 20'sd524287;
    end
    if (rounded < -33'sd524288) begin
      return -20'sd524288;
    end
    return 20'(rounded);
  endfunction

  function automatic logic signed [19:0] clamp20(input logic signed [20:0] value);
    if (value > 21'sd524287) begin
      return 20'sd524287;
    end
    if (value < -21'sd524288) begin
      return -20'sd524288;
    end
    return 20'(value);
  endfunction

  logic signed [31:0] o_old [0:2];
  logic signed [31:0] o_pos [0:2];
  logic signed [19:0] build_b0 [0:2];
  logic signed [19:0] build_b1 [0:2];
  logic signed [19:0] build_c0 [0:2];
  logic signed [19:0] build_c1 [0:2];
  logic               build_done;
  logic               build_arrive;
  logic               ready_free;
  logic               build_move;

  assign build_arrive = valid_stage[3];
  assign ready_free   = !water_valid || water_take;
  assign build_move   = build_done && ready_free;

  // one gate for each of O, H1, H2 and one for the hand-over register
  logic [3:0] build_enable;
  logic [3:0] build_clk;

  assign build_enable = {build_move,
                         build_arrive && slot_stage[3] == 2'd2,
                         build_arrive && slot_stage[3] == 2'd1,
                         build_arrive && slot_stage[3] == 2'd0};

  for (genvar i = 0; i < 4; i++) begin : g_build_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (build_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (build_clk[i])
    );
  end

  always_ff @(posedge build_clk[0]) begin
    for (int k = 0; k < 3; k++) begin
      o_old[k] <= old[k];
      o_pos[k] <= pos_stage[3][k];
    end
  end

  always_ff @(posedge build_clk[1]) begin
    for (int k = 0; k < 3; k++) begin
      build_b0[k] <= displacement(33'(old[k]) - 33'(o_old[k]));
      build_b1[k] <= displacement(33'(pos_stage[3][k]) - 33'(o_pos[k]));
    end
  end

  always_ff @(posedge build_clk[2]) begin
    for (int k = 0; k < 3; k++) begin
      build_c0[k] <= displacement(33'(old[k]) - 33'(o_old[k]));
      build_c1[k] <= displacement(33'(pos_stage[3][k]) - 33'(o_pos[k]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      build_done <= 1'b0;
      held_read  <= 1'b0;
    end else begin
      if (build_arrive && slot_stage[3] == 2'd2) begin
        build_done <= 1'b1;
      end else if (build_move) begin
        build_done <= 1'b0;
      end
      if (build_move) begin
        held_read <= !held_read;
      end
    end
  end

  // ==========================================================================
  // Hand-over register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      water_valid <= 1'b0;
    end else if (build_move) begin
      water_valid <= 1'b1;
    end else if (water_take) begin
      water_valid <= 1'b0;
    end
  end

  always_ff @(posedge build_clk[3]) begin
    for (int k = 0; k < 3; k++) begin
      water_b0[k*20 +: 20] <= build_b0[k];
      water_c0[k*20 +: 20] <= build_c0[k];
      water_b1[k*20 +: 20] <= build_b1[k];
      water_c1[k*20 +: 20] <= build_c1[k];
      water_s[k*20 +: 20]  <= clamp20(21'(build_b1[k]) + 21'(build_c1[k]));
    end
    water_atoms <= held_atoms[held_read];
  end

  assign finished = (fetch_index == water_count) && (topo_in_flight == 2'd0) &&
                    (queue_count == 2'd0) && (waters_held == 2'd0);

endmodule
