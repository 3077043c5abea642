// ============================================================================
// settle_unit.sv  SETTLE constraint unit for rigid waters
// ============================================================================

module settle_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         done,
  input  logic [7:0]   water_base,
  input  logic [8:0]   water_count,
  input  logic [15:0]  dt_q,
  input  logic [23:0]  inv_dt,
  input  logic [191:0] settle_param,
  output logic         t_req,
  input  logic         t_gnt,
  output logic [7:0]   t_addr,
  input  logic         t_valid,
  input  logic [63:0]  t_data,
  output logic         bank_rd_req,
  input  logic         bank_rd_gnt,
  output logic [8:0]   bank_rd_atom,
  input  logic         bank_rd_valid,
  input  logic [127:0] bank_rd_pos,
  input  logic [127:0] bank_rd_vel,
  output logic         bank_wr_req,
  input  logic         bank_wr_gnt,
  output logic [8:0]   bank_wr_atom,
  output logic [1:0]   bank_wr_mask,
  output logic [127:0] bank_wr_pos,
  output logic [127:0] bank_wr_vel
);

  // ==========================================================================
  // Step control
  // ==========================================================================

  logic       busy;
  logic       run;
  logic [7:0] phase_hot;
  logic [7:0] phase_next;
  logic [4:0] waters_inside;
  logic       load_finished;
  logic       load_valid;
  logic       entry_take;
  logic       store_busy;
  logic       store_take;
  logic       water_written;
  logic [12:1] water_valid;
  logic       entry_valid;

  // the pipeline stops in the hand-over cycle while the store is still busy
  assign run        = busy && !(phase_hot[7] && water_valid[12] && store_busy);
  assign entry_take = run && phase_hot[0] && load_valid;
  assign store_take = run && phase_hot[7] && water_valid[12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && load_finished && waters_inside == 5'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // the lanes keep their own copies of the phase, so that each operand
  // select starts from a register with a small load
  always_comb begin
    if (!rst_n || start) begin
      phase_next = 8'd1;
    end else if (run) begin
      phase_next = {phase_hot[6:0], phase_hot[7]};
    end else begin
      phase_next = phase_hot;
    end
  end

  always_ff @(posedge clk) begin
    phase_hot <= phase_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      waters_inside <= '0;
      entry_valid   <= 1'b0;
      water_valid   <= '0;
    end else begin
      if (run && phase_hot[0]) begin
        entry_valid <= load_valid;
        water_valid <= {water_valid[11:1], entry_valid};
      end
      waters_inside <= waters_inside + 5'(entry_take) - 5'(water_written);
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic       run_clk;
  logic [7:0] phase_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  for (genvar p = 0; p < 8; p++) begin : g_phase_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (run && phase_hot[p]),
      .test_enable (scan_en),
      .gated_clk   (phase_clk[p])
    );
  end

  // ==========================================================================
  // Read channel: store first, a refused request keeps its owner
  // ==========================================================================

  logic                     load_read_req;
  logic [8:0]               load_read_atom;
  logic                     store_read_req;
  logic [8:0]               store_read_atom;
  logic                     store_owns;
  logic                     held_owner;
  logic                     held_store;
  logic [icu_pkg::RD_LAT-1:0] pending;
  logic [icu_pkg::RD_LAT-1:0] pending_store;

  assign store_owns   = held_owner ? held_store : store_read_req;
  assign bank_rd_req  = store_owns ? store_read_req : load_read_req;
  assign bank_rd_atom = store_owns ? store_read_atom : load_read_atom;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      held_owner    <= 1'b0;
      held_store    <= 1'b0;
      pending       <= '0;
      pending_store <= '0;
    end else begin
      held_owner    <= bank_rd_req && !bank_rd_gnt;
      held_store    <= store_owns;
      pending       <= {pending[icu_pkg::RD_LAT-2:0], bank_rd_req && bank_rd_gnt};
      pending_store <= {pending_store[icu_pkg::RD_LAT-2:0], store_owns};
    end
  end

  logic load_return;
  logic store_return;

  assign load_return  = pending[icu_pkg::RD_LAT-1] && !pending_store[icu_pkg::RD_LAT-1] && bank_rd_valid;
  assign store_return = pending[icu_pkg::RD_LAT-1] && pending_store[icu_pkg::RD_LAT-1] && bank_rd_valid;

  // ==========================================================================
  // Load
  // ==========================================================================

  logic [59:0] load_b0;
  logic [59:0] load_c0;
  logic [59:0] load_b1;
  logic [59:0] load_c1;
  logic [59:0] load_s;
  logic [26:0] load_atoms;

  settle_load u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .water_base   (water_base),
    .water_count  (water_count),
    .dt_q         (dt_q),
    .t_req        (t_req),
    .t_gnt        (t_gnt),
    .t_addr       (t_addr),
    .t_valid      (t_valid),
    .t_data       (t_data),
    .read_req     (load_read_req),
    .read_gnt     (bank_rd_gnt && !store_owns),
    .read_atom    (load_read_atom),
    .return_valid (load_return),
    .return_pos   (bank_rd_pos[95:0]),
    .return_vel   (bank_rd_vel[95:0]),
    .water_valid  (load_valid),
    .water_take   (entry_take),
    .water_b0     (load_b0),
    .water_c0     (load_c0),
    .water_b1     (load_b1),
    .water_c1     (load_c1),
    .water_s      (load_s),
    .water_atoms  (load_atoms),
    .finished     (load_finished)
  );

  // ==========================================================================
  // Root unit, shared by the frame and the angles
  // ==========================================================================

  logic signed [37:0] norm_sum;
  logic signed [46:0] radius_sum;
  logic signed [46:0] residual_sum;
  logic signed [21:0] sphi_square;
  logic signed [21:0] spsi_square;
  logic [43:0]        root_value;
  logic [2:0]         root_use;
  logic [21:0]        root_result;

  function automatic logic [43:0] positive(input logic signed [46:0] value);
    return value[46] ? 44'd0 : value[43:0];
  endfunction

  function automatic logic [43:0] cosine_square(input logic signed [21:0] sine_square);
    logic signed [22:0] rest;
    rest = 23'sd1048576 - 23'(sine_square);
    return rest[22] ? 44'd0 : 44'(rest);
  endfunction

  // issue phases follow the schedule: Z 9, X 14, sec phi 37, cos phi 39,
  // cos psi 52, 1/r 72, root of the residual 74
  always_comb begin
    case (1'b1)
      phase_hot[1]: begin
        root_value = positive(47'(norm_sum));
        root_use   = 3'd0;
      end
      phase_hot[6]: begin
        root_value = positive(47'(norm_sum));
        root_use   = 3'd0;
      end
      phase_hot[5]: begin
        root_value = cosine_square(sphi_square);
        root_use   = 3'd2;
      end
      phase_hot[7]: begin
        root_value = cosine_square(sphi_square);
        root_use   = 3'd3;
      end
      phase_hot[4]: begin
        root_value = cosine_square(spsi_square);
        root_use   = 3'd3;
      end
      phase_hot[0]: begin
        root_value = positive(radius_sum);
        root_use   = 3'd4;
      end
      phase_hot[2]: begin
        root_value = positive(residual_sum);
        root_use   = 3'd5;
      end
      default: begin
        root_value = '0;
        root_use   = 3'd0;
      end
    endcase
  end

  settle_rsqrt u_rsqrt (
    .clk      (run_clk),
    .value    (root_value),
    .use_code (root_use),
    .result   (root_result)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [53:0]        axis_x;
  logic [53:0]        axis_y;
  logic signed [21:0] a1_x;
  logic signed [21:0] a1_y;
  logic signed [21:0] a1_z;
  logic signed [21:0] b1d_x;
  logic signed [21:0] b1d_y;
  logic signed [21:0] c1d_x;
  logic signed [21:0] c1d_y;
  logic signed [21:0] z_difference;
  logic signed [21:0] b0_x;
  logic signed [21:0] b0_y;
  logic signed [21:0] c0_x;
  logic signed [21:0] c0_y;
  logic signed [22:0] b0c0_x;
  logic signed [22:0] c0b0_y;
  logic signed [21:0] xa3;
  logic signed [21:0] ya3;
  logic signed [21:0] xb3;
  logic signed [21:0] yb3;
  logic signed [21:0] xc3;
  logic signed [21:0] yc3;
  logic [26:0]        out_atoms;
  logic [161:0]       out_delta;

  settle_frame u_frame (
    .clk          (clk),
    .run_clk      (run_clk),
    .phase_clk    (phase_clk),
    .phase_next   (phase_next),
    .mass_weight  (settle_param[96 +: 17]),
    .load_b0      (load_b0),
    .load_c0      (load_c0),
    .load_b1      (load_b1),
    .load_c1      (load_c1),
    .load_s       (load_s),
    .root_result  (root_result),
    .norm_sum     (norm_sum),
    .axis_x       (axis_x),
    .axis_y       (axis_y),
    .a1_x         (a1_x),
    .a1_y         (a1_y),
    .a1_z         (a1_z),
    .b1d_x        (b1d_x),
    .b1d_y        (b1d_y),
    .c1d_x        (c1d_x),
    .c1d_y        (c1d_y),
    .z_difference (z_difference),
    .b0_x         (b0_x),
    .b0_y         (b0_y),
    .c0_x         (c0_x),
    .c0_y         (c0_y),
    .b0c0_x       (b0c0_x),
    .c0b0_y       (c0b0_y)
  );

  settle_angles u_angles (
    .clk          (clk),
    .run_clk      (run_clk),
    .phase_clk    (phase_clk),
    .phase_next   (phase_next),
    .ra           (settle_param[0 +: 22]),
    .rb           (settle_param[32 +: 22]),
    .rc           (settle_param[64 +: 22]),
    .inverse_ra   (settle_param[128 +: 22]),
    .inverse_dhh  (settle_param[160 +: 22]),
    .root_result  (root_result),
    .a1_z         (a1_z),
    .z_difference (z_difference),
    .b0_x         (b0_x),
    .b0_y         (b0_y),
    .c0_x         (c0_x),
    .c0_y         (c0_y),
    .b1d_x        (b1d_x),
    .b1d_y        (b1d_y),
    .c1d_x        (c1d_x),
    .c1d_y        (c1d_y),
    .b0c0_x       (b0c0_x),
    .c0b0_y       (c0b0_y),
    .sphi_square  (sphi_square),
    .spsi_square  (spsi_square),
    .radius_sum   (radius_sum),
    .residual_sum (residual_sum),
    .xa3          (xa3),
    .ya3          (ya3),
    .xb3          (xb3),
    .yb3          (yb3),
    .xc3          (xc3),
    .yc3          (yc3)
  );

  settle_restore u_restore (
    .clk        (clk),
    .run_clk    (run_clk),
    .phase_clk  (phase_clk),
    .phase_next (phase_next),
    .load_atoms (load_atoms),
    .axis_x     (axis_x),
    .axis_y     (axis_y),
    .a1_x       (a1_x),
    .a1_y       (a1_y),
    .b1d_x      (b1d_x),
    .b1d_y      (b1d_y),
    .c1d_x      (c1d_x),
    .c1d_y      (c1d_y),
    .xa3        (xa3),
    .ya3        (ya3),
    .xb3        (xb3),
    .yb3        (yb3),
    .xc3        (xc3),
    .yc3        (yc3),
    .out_atoms  (out_atoms),
    .out_delta  (out_delta)
  );

  // ==========================================================================
  // Store
  // ==========================================================================

  settle_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .inv_dt        (inv_dt),
    .water_take    (store_take),
    .water_atoms   (out_atoms),
    .water_delta   (out_delta),
    .busy          (store_busy),
    .water_written (water_written),
    .read_req      (store_read_req),
    .read_gnt      (bank_rd_gnt && store_owns),
    .read_atom     (store_read_atom),
    .return_valid  (store_return),
    .return_pos    (bank_rd_pos),
    .return_vel    (bank_rd_vel),
    .wr_req        (bank_wr_req),
    .wr_gnt        (bank_wr_gnt),
    .wr_atom       (bank_wr_atom),
    .wr_mask       (bank_wr_mask),
    .wr_pos        (bank_wr_pos),
    .wr_vel        (bank_wr_vel)
  );

endmodule
