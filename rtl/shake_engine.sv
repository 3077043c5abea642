// ============================================================================
// shake_engine.sv  SHAKE/RATTLE engine for hydrogen-bond groups
// ============================================================================

module shake_engine #(
  parameter int LANES = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // step
  input  logic          start,
  output logic          done,
  input  logic [7:0]    group_base,
  input  logic [8:0]    group_count,
  input  logic [23:0]   tolerance,
  input  logic [15:0]   dt_q,
  input  logic [23:0]   inv_dt,
  input  logic [383:0]  kick_coef,

  // TOPO read channel
  output logic          t_req,
  input  logic          t_gnt,
  output logic [7:0]    t_addr,
  input  logic          t_valid,
  input  logic [63:0]   t_data,

  // BPAR read channel
  output logic          b_req,
  input  logic          b_gnt,
  output logic [5:0]    b_addr,
  input  logic          b_valid,
  input  logic [27:0]   b_data,

  // atom banks
  output logic          bank_rd_req,
  input  logic          bank_rd_gnt,
  output logic [8:0]    bank_rd_atom,
  input  logic          bank_rd_valid,
  input  logic [127:0]  bank_rd_pos,
  input  logic [127:0]  bank_rd_vel,
  output logic          bank_wr_req,
  input  logic          bank_wr_gnt,
  output logic [8:0]    bank_wr_atom,
  output logic [1:0]    bank_wr_mask,
  output logic [127:0]  bank_wr_pos,
  output logic [127:0]  bank_wr_vel,

  // results
  output logic          res_valid,
  output logic [23:0]   res_value,
  output logic          iter_cap,
  output logic [15:0]   iterations
);

  import icu_pkg::*;

  localparam int ENTRIES       = 16;
  localparam int HEAVY_SLOTS   = 8;
  localparam int STORE_SLOTS   = 20;
  localparam int ITERATION_CAP = 16;
  localparam int SOURCES       = LANES;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FILL,
    ITERATE,
    DRAIN,
    STORE
  } state_t;

  state_t state;

  // ==========================================================================
  // Wiring between the parts
  // ==========================================================================

  // group entries
  logic             pop;
  logic             head_valid;
  logic             head_usable;
  logic             head_end;
  logic [1:0]       head_count;
  logic [8:0]       head_heavy;
  logic [2:0][8:0]  head_hydrogen;
  logic [2:0][5:0]  head_parameter;
  logic             exhausted;

  // bond order
  logic             batch_clear;
  logic             insert_valid;
  logic             iteration_start;

  // lanes
  logic [LANES-1:0]                   issue_valid;
  logic [LANES-1:0]                   issue_last;
  logic [LANES-1:0][3:0]              issue_bond;
  logic [LANES-1:0][3:0]              issue_slot_i;
  logic [LANES-1:0][3:0]              issue_slot_j;
  logic [LANES-1:0][SOURCES-1:0]      issue_forward_i;
  logic [LANES-1:0][SOURCES-1:0]      issue_forward_j;
  logic [LANES-1:0][10:1]             stage_valid;
  logic [LANES-1:0][10:1][3:0]        stage_slot_i;
  logic [LANES-1:0][10:1][3:0]        stage_slot_j;
  logic [LANES-1:0]                   lane_busy;
  logic [LANES-1:0][3:0]              lane_read_slot_i;
  logic [LANES-1:0][3:0]              lane_read_slot_j;
  logic [LANES-1:0][3:0]              read_slot_i;
  logic [LANES-1:0][3:0]              read_slot_j;
  logic [LANES-1:0][95:0]             read_x_i;
  logic [LANES-1:0][95:0]             read_x_j;
  logic [LANES-1:0][3:0]              type_slot_i;
  logic [LANES-1:0][3:0]              type_slot_j;
  logic [LANES-1:0][3:0]              type_i;
  logic [LANES-1:0][3:0]              type_j;
  logic [LANES-1:0][3:0]              lane_final_slot_i;
  logic [LANES-1:0][3:0]              lane_final_slot_j;
  logic [LANES-1:0][3:0]              final_slot_i;
  logic [LANES-1:0][3:0]              final_slot_j;
  logic [LANES-1:0][95:0]             final_x_i;
  logic [LANES-1:0][95:0]             final_x_j;
  logic [LANES-1:0][3:0]              length_bond;
  logic [LANES-1:0][15:0]             d0sq;
  logic [LANES-1:0][3:0]              factor_bond;
  logic [LANES-1:0][11:0]             factor;
  logic [LANES-1:0][3:0]              vector_bond;
  logic [LANES-1:0][71:0]             r_old;
  logic [LANES-1:0]                   residual_valid;
  logic [LANES-1:0]                   residual_last;
  logic [LANES-1:0][23:0]             residual;
  logic [LANES-1:0]                   write_valid;
  logic [LANES-1:0][3:0]              write_slot_i;
  logic [LANES-1:0][3:0]              write_slot_j;
  logic [LANES-1:0][95:0]             write_x_i;
  logic [LANES-1:0][95:0]             write_x_j;
  logic [LANES-1:0][2:0][35:0]        lane_product_i_low;
  logic [LANES-1:0][2:0][35:0]        lane_product_i_high;
  logic [LANES-1:0][2:0][35:0]        lane_product_j_low;
  logic [LANES-1:0][2:0][35:0]        lane_product_j_high;

  // load and store datapath
  logic             accept;
  logic             load_valid;
  logic [3:0]       load_slot;
  logic             load_heavy;
  logic [95:0]      load_x;
  logic [3:0]       load_type;
  logic [8:0]       load_atom;
  logic [3:0]       store_slot;
  logic             store_heavy;
  logic [8:0]       store_atom;
  logic [3:0]       written_slot;
  logic             written_heavy;
  logic [3:0]       request_slot;
  logic             request_heavy;
  logic [8:0]       request_atom;
  logic             loaded_vector;
  logic [3:0]       loaded_bond;
  logic [71:0]      loaded_vector_value;
  logic             written;
  logic             stalled;
  logic             transfer_busy;
  logic             borrow;
  logic [23:0]      borrow_factor_i;
  logic [23:0]      borrow_factor_j;
  logic [71:0]      borrow_vector_i;
  logic [71:0]      borrow_vector_j;

  // ==========================================================================
  // Group entries
  // ==========================================================================

  logic step_start;

  assign step_start = start && (state == IDLE);

  shake_topology u_topology (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .restart        (step_start),
    .active         (state != IDLE),
    .group_base     (group_base),
    .group_count    (group_count),
    .t_req          (t_req),
    .t_gnt          (t_gnt),
    .t_addr         (t_addr),
    .t_valid        (t_valid),
    .t_data         (t_data),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_usable    (head_usable),
    .head_end       (head_end),
    .head_count     (head_count),
    .head_heavy     (head_heavy),
    .head_hydrogen  (head_hydrogen),
    .head_parameter (head_parameter),
    .exhausted      (exhausted)
  );

  // ==========================================================================
  // Batch load sequence
  // ==========================================================================

  // One atom read a cycle, heavy atom first. A hydrogen also defines its bond
  // and asks for the bond's BPAR word, so it waits for both request slots.
  // Heavy atoms are given slots in load order, and a hydrogen's slot is the
  // number of its bond.
  logic [4:0] atoms;
  logic [3:0] bonds;
  logic [1:0] member;
  logic [2:0] heavy_slot;
  logic [2:0] heavy_next;
  logic       read_free;
  logic       parameter_free;
  logic       fits;
  logic       take;
  logic       skip;
  logic       close;
  logic       finish;
  logic       group_done;

  assign read_free      = !bank_rd_req || bank_rd_gnt;
  assign parameter_free = !b_req || b_gnt;
  assign fits           = (atoms + 5'd1 + 5'(head_count)) <= 5'(ENTRIES);
  assign heavy_next     = 3'(atoms[3:0] - bonds);

  always_comb begin
    take   = 1'b0;
    skip   = 1'b0;
    close  = 1'b0;
    finish = 1'b0;
    if (state == LOAD) begin
      if (head_valid) begin
        if (!head_usable) begin
          skip = 1'b1;
        end else if ((member == 2'd0) && !fits) begin
          close = 1'b1;
        end else if (read_free && ((member == 2'd0) || parameter_free)) begin
          take = 1'b1;
        end
      end else if (exhausted) begin
        finish = (atoms == 5'd0);
        close  = (atoms != 5'd0);
      end
    end
  end

  assign group_done   = take && (member == head_count);
  assign pop          = skip || group_done;
  assign insert_valid = take && (member != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atoms  <= '0;
      bonds  <= '0;
      member <= '0;
    end else if (batch_clear) begin
      atoms  <= '0;
      bonds  <= '0;
      member <= '0;
    end else if (take) begin
      atoms  <= atoms + 5'd1;
      bonds  <= bonds + 4'(insert_valid);
      member <= group_done ? 2'd0 : member + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && (member == 2'd0)) begin
      heavy_slot <= heavy_next;
    end
  end

  // ==========================================================================
  // Atom read requests
  // ==========================================================================

  // A request stays on the channel until granted. The route of a granted
  // read travels RD_LAT cycles beside it to meet its data.
  typedef struct packed {
    logic       store;
    logic [3:0] slot;
    logic       heavy;
    logic [8:0] atom;
  } route_t;

  logic                     store_read;
  logic [4:0]               store_pick;
  route_t                   request_route;
  route_t                   route;
  route_t [RD_LAT-1:0]      route_delay;
  logic [1:0]               outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rd_req <= 1'b0;
    end else if (take || store_read) begin
      bank_rd_req <= 1'b1;
    end else if (bank_rd_gnt) begin
      bank_rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_route.store <= 1'b0;
      request_route.slot  <= (member == 2'd0) ? {1'b0, heavy_next} : bonds;
      request_route.heavy <= (member == 2'd0);
      request_route.atom  <= (member == 2'd0) ? head_heavy : head_hydrogen[member - 2'd1];
    end else if (store_read) begin
      request_route.store <= 1'b1;
      request_route.slot  <= request_slot;
      request_route.heavy <= request_heavy;
      request_route.atom  <= request_atom;
    end
  end

  assign bank_rd_atom = request_route.atom;

  always_ff @(posedge clk) begin
    route_delay <= {route_delay[RD_LAT-2:0], request_route};
  end

  assign route = route_delay[RD_LAT-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(bank_rd_req && bank_rd_gnt) - 2'(bank_rd_valid);
    end
  end

  // ==========================================================================
  // BPAR reads
  // ==========================================================================

  logic [3:0] parameters;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_req <= 1'b0;
    end else if (insert_valid) begin
      b_req <= 1'b1;
    end else if (b_gnt) begin
      b_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      b_addr <= head_parameter[member - 2'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parameters <= '0;
    end else if (batch_clear) begin
      parameters <= '0;
    end else if (b_valid) begin
      parameters <= parameters + 4'd1;
    end
  end

  // ==========================================================================
  // Iterations and results
  // ==========================================================================

  // The residuals of an iteration reach stage 6 in issue order, so the flag of
  // its last bond closes the iteration with every residual counted.
  logic        filled;
  logic [23:0] largest;
  logic [23:0] largest_next;
  logic        below;
  logic        below_next;
  logic        decided;
  logic        closing;
  logic [4:0]  round;
  logic        final_round;

  assign filled = !bank_rd_req && (outstanding == 2'd0) && !transfer_busy && !b_req && (parameters == bonds);

  always_comb begin
    largest_next = largest;
    below_next   = below;
    for (int lane = 0; lane < LANES; lane++) begin
      if (residual_valid[lane]) begin
        if (residual[lane] > largest_next) begin
          largest_next = residual[lane];
        end
        if (residual[lane] >= tolerance) begin
          below_next = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else begin
      decided <= |(residual_valid & residual_last);
    end
  end

  always_ff @(posedge clk) begin
    if (iteration_start) begin
      largest <= '0;
      below   <= 1'b1;
    end else begin
      largest <= largest_next;
      below   <= below_next;
    end
  end

  assign final_round     = below || (round == 5'(ITERATION_CAP));
  assign closing         = decided && final_round;
  assign iteration_start = ((state == FILL) && filled) || ((state == ITERATE) && decided && !final_round);

  always_ff @(posedge clk) begin
    if ((state == FILL) && filled) begin
      round <= 5'd1;
    end else if (decided) begin
      round <= round + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      iter_cap   <= 1'b0;
      iterations <= '0;
    end else begin
      res_valid <= closing;
      if (step_start) begin
        iter_cap   <= 1'b0;
        iterations <= '0;
      end else begin
        iter_cap   <= iter_cap || (closing && !below);
        iterations <= iterations + 16'(decided);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      res_value <= largest;
    end
  end

  // ==========================================================================
  // Batch store sequence
  // ==========================================================================

  // Each atom is read once more, its velocity corrected and both words
  // written. An atom whose read data was not taken is read again. Store slots
  // 0 to 7 are the heavy atoms and 8 to 19 the hydrogens.
  logic [STORE_SLOTS-1:0] present;
  logic [STORE_SLOTS-1:0] finished;
  logic [STORE_SLOTS-1:0] reserved;
  logic [STORE_SLOTS-1:0] waiting;
  logic                   stored;
  logic [4:0]             heavies;
  logic [4:0]             returned_pick;
  logic [4:0]             written_pick;

  assign heavies = atoms - 5'(bonds);

  always_comb begin
    for (int entry = 0; entry < STORE_SLOTS; entry++) begin
      if (entry < HEAVY_SLOTS) begin
        present[entry] = (5'(entry) < heavies);
      end else begin
        present[entry] = (4'(entry - HEAVY_SLOTS) < bonds);
      end
    end
  end

  assign waiting    = present & ~finished & ~reserved;
  assign stored     = ((finished | ~present) == '1);
  assign store_read = (state == STORE) && read_free && !stalled && (waiting != '0);

  always_comb begin
    store_pick = '0;
    for (int entry = STORE_SLOTS - 1; entry >= 0; entry--) begin
      if (waiting[entry]) begin
        store_pick = 5'(entry);
      end
    end
  end

  assign request_heavy = (store_pick < 5'(HEAVY_SLOTS));
  assign request_slot  = request_heavy ? store_pick[3:0] : 4'(store_pick - 5'(HEAVY_SLOTS));
  assign returned_pick = route.heavy ? 5'(route.slot) : 5'(route.slot) + 5'(HEAVY_SLOTS);
  assign written_pick  = written_heavy ? 5'(written_slot) : 5'(written_slot) + 5'(HEAVY_SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
      reserved <= '0;
    end else if (state != STORE) begin
      finished <= '0;
      reserved <= '0;
    end else begin
      if (store_read) begin
        reserved[store_pick] <= 1'b1;
      end
      if (bank_rd_valid && route.store && !accept) begin
        reserved[returned_pick] <= 1'b0;
      end
      if (written) begin
        finished[written_pick] <= 1'b1;
        reserved[written_pick] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= finish;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (finish) begin
            state <= IDLE;
          end else if (close || (group_done && head_end)) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (filled) begin
            state <= ITERATE;
          end
        end
        ITERATE: begin
          if (closing) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (lane_busy == '0) begin
            state <= STORE;
          end
        end
        default: begin
          if (stored) begin
            state <= LOAD;
          end
        end
      endcase
    end
  end

  assign batch_clear = step_start || ((state == STORE) && stored);

  // ==========================================================================
  // Bond order and issue
  // ==========================================================================

  shake_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (batch_clear),
    .insert_valid    (insert_valid),
    .insert_bond     (bonds),
    .insert_position (member - 2'd1),
    .insert_slot_i   ({1'b0, heavy_slot}),
    .insert_slot_j   (bonds),
    .start           (iteration_start),
    .stage_valid     (stage_valid),
    .stage_slot_i    (stage_slot_i),
    .stage_slot_j    (stage_slot_j),
    .issue_valid     (issue_valid),
    .issue_last      (issue_last),
    .issue_bond      (issue_bond),
    .issue_slot_i    (issue_slot_i),
    .issue_slot_j    (issue_slot_j),
    .issue_forward_i (issue_forward_i),
    .issue_forward_j (issue_forward_j)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The load and store run on the first lane's multipliers while no bond is
  // in flight.
  assign borrow = (state == LOAD) || (state == FILL) || (state == STORE);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    shake_lane #(
      .SOURCES (SOURCES)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .issue_valid     (issue_valid[lane]),
      .issue_last      (issue_last[lane]),
      .issue_bond      (issue_bond[lane]),
      .issue_slot_i    (issue_slot_i[lane]),
      .issue_slot_j    (issue_slot_j[lane]),
      .issue_forward_i (issue_forward_i[lane]),
      .issue_forward_j (issue_forward_j[lane]),
      .stage_valid     (stage_valid[lane]),
      .stage_slot_i    (stage_slot_i[lane]),
      .stage_slot_j    (stage_slot_j[lane]),
      .busy            (lane_busy[lane]),
      .read_slot_i     (lane_read_slot_i[lane]),
      .read_slot_j     (lane_read_slot_j[lane]),
      .read_x_i        (read_x_i[lane]),
      .read_x_j        (read_x_j[lane]),
      .forward_x_i     (write_x_i),
      .forward_x_j     (write_x_j),
      .type_slot_i     (type_slot_i[lane]),
      .type_slot_j     (type_slot_j[lane]),
      .type_i          (type_i[lane]),
      .type_j          (type_j[lane]),
      .final_slot_i    (lane_final_slot_i[lane]),
      .final_slot_j    (lane_final_slot_j[lane]),
      .final_x_i       (final_x_i[lane]),
      .final_x_j       (final_x_j[lane]),
      .length_bond     (length_bond[lane]),
      .d0sq            (d0sq[lane]),
      .factor_bond     (factor_bond[lane]),
      .factor          (factor[lane]),
      .vector_bond     (vector_bond[lane]),
      .r_old           (r_old[lane]),
      .kick_coef       (kick_coef),
      .residual_valid  (residual_valid[lane]),
      .residual_last   (residual_last[lane]),
      .residual        (residual[lane]),
      .borrow          ((lane == 0) && borrow),
      .hold            ((lane == 0) && stalled),
      .borrow_factor_i (borrow_factor_i),
      .borrow_factor_j (borrow_factor_j),
      .borrow_vector_i (borrow_vector_i),
      .borrow_vector_j (borrow_vector_j),
      .product_i_low   (lane_product_i_low[lane]),
      .product_i_high  (lane_product_i_high[lane]),
      .product_j_low   (lane_product_j_low[lane]),
      .product_j_high  (lane_product_j_high[lane]),
      .write_valid     (write_valid[lane]),
      .write_slot_i    (write_slot_i[lane]),
      .write_slot_j    (write_slot_j[lane]),
      .write_x_i       (write_x_i[lane]),
      .write_x_j       (write_x_j[lane])
    );
  end

  // ==========================================================================
  // Scratch file and bond table
  // ==========================================================================

  // The store borrows the first lane's read ports of stages 1 and 10, which
  // are idle while a batch is stored, and takes the bank of the atom.
  logic [95:0] store_current_x;
  logic [95:0] store_fetch_x;

  always_comb begin
    read_slot_i  = lane_read_slot_i;
    read_slot_j  = lane_read_slot_j;
    final_slot_i = lane_final_slot_i;
    final_slot_j = lane_final_slot_j;
    if (state == STORE) begin
      read_slot_i[0]  = route.slot;
      read_slot_j[0]  = route.slot;
      final_slot_i[0] = store_slot;
      final_slot_j[0] = store_slot;
    end
  end

  assign store_current_x = route.heavy ? read_x_i[0] : read_x_j[0];
  assign store_fetch_x   = store_heavy ? final_x_i[0] : final_x_j[0];

  shake_scratch #(
    .LANES (LANES)
  ) u_scratch (
    .clk           (clk),
    .scan_en       (scan_en),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_heavy    (load_heavy),
    .load_x        (load_x),
    .load_type     (load_type),
    .load_atom     (load_atom),
    .write_valid   (write_valid),
    .write_slot_i  (write_slot_i),
    .write_slot_j  (write_slot_j),
    .write_x_i     (write_x_i),
    .write_x_j     (write_x_j),
    .read_slot_i   (read_slot_i),
    .read_slot_j   (read_slot_j),
    .read_x_i      (read_x_i),
    .read_x_j      (read_x_j),
    .type_slot_i   (type_slot_i),
    .type_slot_j   (type_slot_j),
    .type_i        (type_i),
    .type_j        (type_j),
    .final_slot_i  (final_slot_i),
    .final_slot_j  (final_slot_j),
    .final_x_i     (final_x_i),
    .final_x_j     (final_x_j),
    .request_slot  (request_slot),
    .request_heavy (request_heavy),
    .request_atom  (request_atom),
    .store_slot    (store_slot),
    .store_heavy   (store_heavy),
    .store_atom    (store_atom)
  );

  shake_bonds #(
    .LANES (LANES)
  ) u_bonds (
    .clk             (clk),
    .scan_en         (scan_en),
    .parameter_valid (b_valid),
    .parameter_bond  (parameters),
    .parameter_word  (b_data),
    .vector_valid    (loaded_vector),
    .vector_bond     (loaded_bond),
    .vector          (loaded_vector_value),
    .length_bond     (length_bond),
    .d0sq            (d0sq),
    .factor_bond     (factor_bond),
    .factor          (factor),
    .read_bond       (vector_bond),
    .r_old           (r_old)
  );

  // ==========================================================================
  // Load and store datapath
  // ==========================================================================

  shake_transfer u_transfer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dt_q            (dt_q),
    .inv_dt          (inv_dt),
    .return_valid    (bank_rd_valid),
    .return_store    (route.store),
    .return_slot     (route.slot),
    .return_heavy    (route.heavy),
    .return_atom     (route.atom),
    .return_pos      (bank_rd_pos),
    .return_vel      (bank_rd_vel),
    .accept          (accept),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_heavy      (load_heavy),
    .load_x          (load_x),
    .load_type       (load_type),
    .load_atom       (load_atom),
    .current_x       (store_current_x),
    .fetch_slot      (store_slot),
    .fetch_heavy     (store_heavy),
    .fetch_x         (store_fetch_x),
    .fetch_atom      (store_atom),
    .written_slot    (written_slot),
    .written_heavy   (written_heavy),
    .borrow_factor_i (borrow_factor_i),
    .borrow_factor_j (borrow_factor_j),
    .borrow_vector_i (borrow_vector_i),
    .borrow_vector_j (borrow_vector_j),
    .product_i_low   (lane_product_i_low[0]),
    .product_i_high  (lane_product_i_high[0]),
    .product_j_low   (lane_product_j_low[0]),
    .product_j_high  (lane_product_j_high[0]),
    .vector_valid    (loaded_vector),
    .vector_bond     (loaded_bond),
    .vector          (loaded_vector_value),
    .wr_req          (bank_wr_req),
    .wr_gnt          (bank_wr_gnt),
    .wr_atom         (bank_wr_atom),
    .wr_pos          (bank_wr_pos),
    .wr_vel          (bank_wr_vel),
    .written         (written),
    .stalled         (stalled),
    .busy            (transfer_busy)
  );

  assign bank_wr_mask = 2'b11;

endmodule
