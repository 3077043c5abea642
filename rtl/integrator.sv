// ============================================================================
// integrator.sv  Kick and drift pass, one atom per cycle
// ============================================================================

module integrator
  import icu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         done,
  input  logic [9:0]   atom_count,
  input  logic         first_step,
  input  logic [23:0]  lambda,
  input  logic [15:0]  dt_q,
  input  logic [383:0] kick_coef,

  input  logic         force_valid,
  output logic         force_ready,
  input  logic [95:0]  force_data,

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

  // S0 captures the read data and S9 holds the write. With RD_LAT = 3 the
  // read-to-write distance is 13 cycles, odd, so that a gap-free stream never
  // meets its own write in one bank.
  localparam int FORCE_DEPTH = 6;
  localparam int LAST_STAGE  = 9;

  // ==========================================================================
  // Control state
  // ==========================================================================

  logic       busy;
  logic [9:0] written;
  logic       write_granted;
  logic       stall;

  logic       read_request;
  logic       read_dead;
  logic [9:0] read_atom;
  logic [9:0] read_next;
  logic       read_granted;
  logic [RD_LAT-1:0] read_live;
  logic       arrival;
  logic       capture;

  logic       force_take;
  logic [9:0] force_count;
  logic [9:0] forces_next;
  logic [9:0] entry_count;
  logic [2:0] force_fill;
  logic [2:0] fill_next;
  logic [2:0] force_write;
  logic [2:0] force_read;

  logic [LAST_STAGE:0] stage_valid;
  logic                pipeline_enable;
  logic                pipeline_clk;

  assign write_granted = stage_valid[LAST_STAGE] & bank_wr_gnt;
  assign stall         = stage_valid[LAST_STAGE] & ~bank_wr_gnt;

  assign read_granted  = read_request & bank_rd_gnt;
  assign read_next     = read_atom + 10'(read_granted);
  assign arrival       = read_live[RD_LAT-1] & bank_rd_valid;
  assign capture       = arrival & ~stall;

  assign force_take    = force_valid & force_ready;
  assign forces_next   = force_count + 10'(force_take);
  assign fill_next     = force_fill + 3'(force_take) - 3'(capture);

  // ==========================================================================
  // Step control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      written <= '0;
    end else begin
      done <= write_granted & (written == atom_count - 10'd1);

      if (start) begin
        busy    <= 1'b1;
        written <= '0;
      end else if (write_granted) begin
        written <= written + 10'd1;
        if (written == atom_count - 10'd1) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Force buffer
  // ==========================================================================

  logic [95:0] force_entry [FORCE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_ready <= 1'b0;
      force_count <= '0;
      entry_count <= '0;
      force_fill  <= '0;
      force_write <= '0;
      force_read  <= '0;
    end else begin
      force_ready <= (start | busy) & (fill_next < 3'(FORCE_DEPTH))
                   & ((start ? 10'd0 : forces_next) < atom_count);
      force_fill  <= fill_next;

      if (start) begin
        force_count <= '0;
        entry_count <= '0;
      end else begin
        force_count <= forces_next;
        entry_count <= entry_count + 10'(capture);
      end

      if (force_take) begin
        force_write <= (force_write == 3'(FORCE_DEPTH - 1)) ? 3'd0 : force_write + 3'd1;
      end

      if (capture) begin
        force_read <= (force_read == 3'(FORCE_DEPTH - 1)) ? 3'd0 : force_read + 3'd1;
      end
    end
  end

  // one clock gate per entry
  for (genvar entry = 0; entry < FORCE_DEPTH; entry++) begin : g_force
    logic        entry_clk;
    logic [95:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (force_take & (force_write == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= force_data;
    end

    assign force_entry[entry] = value;
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // Even atoms are read only in even cycles and odd atoms only in odd cycles,
  // counted from start. The write of an atom then always falls in a cycle of
  // the other parity, so a read never meets the write of its bank, whatever
  // the gaps in the force stream. A read waits at most one cycle for its
  // parity, and no wait carries over to the next atom.
  logic even_cycle;

  // A stall loses the data returning while it lasts. Every read in flight is
  // then discarded and the stream is read again from the first atom not yet
  // captured. A request still waiting for its grant stays as it is and its
  // data is discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_dead    <= 1'b0;
      read_atom    <= '0;
      read_live    <= '0;
      even_cycle   <= 1'b0;
    end else begin
      read_live  <= stall ? '0 : {read_live[RD_LAT-2:0], read_granted & ~read_dead};
      even_cycle <= ~even_cycle & ~start;

      if (start) begin
        read_request <= 1'b0;
        read_dead    <= 1'b0;
        read_atom    <= '0;
      end else if (read_request & ~bank_rd_gnt) begin
        read_dead <= read_dead | stall;
      end else if (stall | read_dead) begin
        read_request <= 1'b0;
        read_dead    <= 1'b0;
        read_atom    <= entry_count;
      end else begin
        read_request <= (read_next < forces_next) & (read_next[0] == even_cycle);
        read_atom    <= read_next;
      end
    end
  end

  assign bank_rd_req  = read_request;
  assign bank_rd_atom = read_atom[8:0];

  // ==========================================================================
  // Step parameters
  // ==========================================================================

  // Local copies taken at start, so that the wide fan-out into the product
  // stages starts at a register beside them.
  logic        parameter_clk;
  logic        step_first;
  logic [23:0] step_lambda;
  logic [15:0] step_dt;

  clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    step_first  <= first_step;
    step_lambda <= lambda;
    step_dt     <= dt_q;
  end

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  assign pipeline_enable = ~stall & (arrival | (|stage_valid[LAST_STAGE-1:0]));

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (!stall) begin
      stage_valid <= {stage_valid[LAST_STAGE-1:0], arrival};
    end
  end

  // S0 capture
  logic [95:0]  force_s0;
  logic [95:0]  velocity_s0;
  logic [95:0]  position_s0;
  logic [23:0]  kick_s0;
  logic [31:0]  tag_pipe   [LAST_STAGE+1];
  logic [31:0]  spare_pipe [LAST_STAGE+1];

  logic [95:0] force_head;

  always_comb begin
    force_head = force_entry[0];
    for (int entry = 1; entry < FORCE_DEPTH; entry++) begin
      if (force_read == 3'(entry)) begin
        force_head = force_entry[entry];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    force_s0      <= force_head;
    velocity_s0   <= bank_rd_vel[95:0];
    position_s0   <= bank_rd_pos[95:0];
    kick_s0       <= kick_coef[bank_rd_pos[99:96]*24 +: 24];
  end

  // tag and spare carried to the write
  always_ff @(posedge pipeline_clk) begin
    tag_pipe[0]   <= bank_rd_pos[127:96];
    spare_pipe[0] <= bank_rd_vel[127:96];
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      tag_pipe[stage]   <= tag_pipe[stage-1];
      spare_pipe[stage] <= spare_pipe[stage-1];
    end
  end

  // S1 to S9 per component
  logic [95:0] new_velocity;
  logic [95:0] new_position;

  for (genvar axis = 0; axis < 3; axis++) begin : g_lane
    integrator_lane u_lane (
      .clk          (pipeline_clk),
      .first_step   (step_first),
      .lambda       (step_lambda),
      .dt_q         (step_dt),
      .kick         (kick_s0),
      .force_value  (force_s0[axis*32 +: 32]),
      .velocity     (velocity_s0[axis*32 +: 32]),
      .position     (position_s0[axis*32 +: 32]),
      .new_velocity (new_velocity[axis*32 +: 32]),
      .new_position (new_position[axis*32 +: 32])
    );
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  assign bank_wr_req  = stage_valid[LAST_STAGE];
  assign bank_wr_atom = written[8:0];
  assign bank_wr_mask = 2'b11;
  assign bank_wr_pos  = {tag_pipe[LAST_STAGE], new_position};
  assign bank_wr_vel  = {spare_pipe[LAST_STAGE], new_velocity};

endmodule
