// ============================================================================
// settle_store.sv  SETTLE position and velocity write-back
// ============================================================================

module settle_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [23:0]  inv_dt,
  input  logic         water_take,
  input  logic [26:0]  water_atoms,
  input  logic [161:0] water_delta,
  output logic         busy,
  output logic         water_written,
  output logic         read_req,
  input  logic         read_gnt,
  output logic [8:0]   read_atom,
  input  logic         return_valid,
  input  logic [127:0] return_pos,
  input  logic [127:0] return_vel,
  output logic         wr_req,
  input  logic         wr_gnt,
  output logic [8:0]   wr_atom,
  output logic [1:0]   wr_mask,
  output logic [127:0] wr_pos,
  output logic [127:0] wr_vel
);

  // ==========================================================================
  // Water register and re-reads
  // ==========================================================================

  // four atoms at most between a granted read and its write, one less than
  // the stages that can hold an atom, so that a returning read always finds
  // the first stage free
  logic [2:0]   in_flight;
  logic [26:0]  atoms;
  logic [161:0] delta;
  logic [1:0]   read_slot;
  logic [1:0]   return_slot;
  logic         read_done;

  assign read_req  = busy && !read_done && (in_flight < 3'd4);
  assign read_atom = atoms[read_slot*9 +: 9];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      busy        <= 1'b0;
      read_slot   <= '0;
      read_done   <= 1'b0;
      return_slot <= '0;
    end else begin
      if (water_take) begin
        busy      <= 1'b1;
        read_slot <= '0;
        read_done <= 1'b0;
      end else begin
        if (read_req && read_gnt) begin
          read_slot <= read_slot + 2'd1;
          read_done <= (read_slot == 2'd2);
        end
        if (return_valid && return_slot == 2'd2) begin
          busy <= 1'b0;
        end
      end
      if (return_valid) begin
        return_slot <= (return_slot == 2'd2) ? 2'd0 : return_slot + 2'd1;
      end
    end
  end

  logic water_clk;

  clock_gate u_water_gate (
    .clk         (clk),
    .enable      (water_take),
    .test_enable (scan_en),
    .gated_clk   (water_clk)
  );

  always_ff @(posedge water_clk) begin
    atoms <= water_atoms;
    delta <= water_delta;
  end

  // ==========================================================================
  // Stage valid bits, held while the next stage is full
  // ==========================================================================

  logic valid_a;
  logic valid_b;
  logic valid_c;
  logic valid_d;
  logic valid_e;
  logic move_a;
  logic move_b;
  logic move_c;
  logic move_d;
  logic free_b;
  logic free_c;
  logic free_d;
  logic free_e;

  assign free_e = !valid_e || wr_gnt;
  assign move_d = valid_d && free_e;
  assign free_d = !valid_d || move_d;
  assign move_c = valid_c && free_d;
  assign free_c = !valid_c || move_c;
  assign move_b = valid_b && free_c;
  assign free_b = !valid_b || move_b;
  assign move_a = valid_a && free_b;

  // one gate for each stage register
  logic [4:0] stage_enable;
  logic [4:0] stage_clk;

  assign stage_enable = {move_d, move_c, move_b, move_a, return_valid};

  for (genvar i = 0; i < 5; i++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      valid_a   <= 1'b0;
      valid_b   <= 1'b0;
      valid_c   <= 1'b0;
      valid_d   <= 1'b0;
      valid_e   <= 1'b0;
      in_flight <= '0;
    end else begin
      valid_a   <= return_valid || (valid_a && !move_a);
      valid_b   <= move_a || (valid_b && !move_b);
      valid_c   <= move_b || (valid_c && !move_c);
      valid_d   <= move_c || (valid_d && !move_d);
      valid_e   <= move_d || (valid_e && !wr_gnt);
      in_flight <= in_flight + 3'(read_req && read_gnt) - 3'(wr_req && wr_gnt);
    end
  end

  // ==========================================================================
  // A: returned words and the atom's correction
  // ==========================================================================

  logic [127:0]       pos_a;
  logic [127:0]       vel_a;
  logic [8:0]         atom_a;
  logic signed [17:0] delta_a [0:2];

  always_ff @(posedge stage_clk[0]) begin
    pos_a  <= return_pos;
    vel_a  <= return_vel;
    atom_a <= atoms[return_slot*9 +: 9];
    for (int k = 0; k < 3; k++) begin
      delta_a[k] <= delta[return_slot*54 + k*18 +: 18];
    end
  end

  // ==========================================================================
  // B: new position and its exact difference from the old one
  // ==========================================================================

  logic [127:0]       vel_b;
  logic [31:0]        tag_b;
  logic [8:0]         atom_b;
  logic signed [31:0] new_pos_b [0:2];
  logic signed [21:0] moved_b [0:2];
  logic signed [32:0] moved_sum [0:2];
  logic signed [31:0] moved_pos [0:2];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      moved_sum[k] = 33'($signed(pos_a[k*32 +: 32])) + (33'(delta_a[k]) <<< 4);
      if (moved_sum[k] > 33'sd2147483647) begin
        moved_pos[k] = 32'sh7FFFFFFF;
      end else if (moved_sum[k] < -33'sd2147483648) begin
        moved_pos[k] = 32'sh80000000;
      end else begin
        moved_pos[k] = 32'(moved_sum[k]);
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    vel_b  <= vel_a;
    tag_b  <= pos_a[127:96];
    atom_b <= atom_a;
    for (int k = 0; k < 3; k++) begin
      new_pos_b[k] <= moved_pos[k];
      moved_b[k]   <= 22'(33'(moved_pos[k]) - 33'($signed(pos_a[k*32 +: 32])));
    end
  end

  // ==========================================================================
  // C: product of the velocity correction
  // ==========================================================================

  logic [127:0]       vel_c;
  logic [31:0]        tag_c;
  logic [8:0]         atom_c;
  logic signed [31:0] new_pos_c [0:2];
  logic signed [46:0] kick_product [0:2];

  always_ff @(posedge stage_clk[2]) begin
    vel_c  <= vel_b;
    tag_c  <= tag_b;
    atom_c <= atom_b;
    for (int k = 0; k < 3; k++) begin
      new_pos_c[k]    <= new_pos_b[k];
      kick_product[k] <= 47'(moved_b[k] * $signed({1'b0, inv_dt}));
    end
  end

  // ==========================================================================
  // D: correction sat(rnd(d * INV_DT, 8), 32)
  // ==========================================================================

  logic [127:0]       vel_d;
  logic [31:0]        tag_d;
  logic [8:0]         atom_d;
  logic signed [31:0] new_pos_d [0:2];
  logic signed [31:0] kick_d [0:2];
  logic signed [46:0] kick_kept [0:2];
  logic               kick_carry [0:2];
  logic signed [46:0] kick_rounded [0:2];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      kick_kept[k]    = kick_product[k] >>> 7;
      kick_carry[k]   = !(kick_product[k][46] && kick_kept[k][0] && (kick_product[k][6:0] == 7'd0));
      kick_rounded[k] = (kick_kept[k] + $signed(47'(kick_carry[k]))) >>> 1;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    vel_d  <= vel_c;
    tag_d  <= tag_c;
    atom_d <= atom_c;
    for (int k = 0; k < 3; k++) begin
      new_pos_d[k] <= new_pos_c[k];
      if (kick_rounded[k] > 47'sd2147483647) begin
        kick_d[k] <= 32'sh7FFFFFFF;
      end else if (kick_rounded[k] < -47'sd2147483648) begin
        kick_d[k] <= 32'sh80000000;
      end else begin
        kick_d[k] <= 32'(kick_rounded[k]);
      end
    end
  end

  // ==========================================================================
  // E: new velocity and the write
  // ==========================================================================

  logic signed [32:0] new_vel [0:2];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      new_vel[k] = 33'($signed(vel_d[k*32 +: 32])) + 33'(kick_d[k]);
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    wr_atom         <= atom_d;
    wr_pos[127:96]  <= tag_d;
    wr_vel[127:96]  <= vel_d[127:96];
    for (int k = 0; k < 3; k++) begin
      wr_pos[k*32 +: 32] <= new_pos_d[k];
      if (new_vel[k] > 33'sd2147483647) begin
        wr_vel[k*32 +: 32] <= 32'h7FFFFFFF;
      end else if (new_vel[k] < -33'sd2147483648) begin
        wr_vel[k*32 +: 32] <= 32'h80000000;
      end else begin
        wr_vel[k*32 +: 32] <= 32'(new_vel[k]);
      end
    end
  end

  assign wr_req  = valid_e;
  assign wr_mask = 2'b11;

  // ==========================================================================
  // Completed waters
  // ==========================================================================

  logic [1:0] write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_slot <= '0;
    end else if (wr_req && wr_gnt) begin
      write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
    end
  end

  assign water_written = wr_req && wr_gnt && (write_slot == 2'd2);

endmodule
