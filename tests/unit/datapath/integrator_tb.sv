// ============================================================================
// integrator_tb.sv  Unit bench of the integrator against the model
// ============================================================================

module integrator_tb;

  logic clk = 1'b0;

  always #0.588 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rst_n;
  logic         start;
  logic         done;
  logic [9:0]   atom_count;
  logic         first_step;
  logic [23:0]  lambda;
  logic [15:0]  dt_q;
  logic [383:0] kick_coef;
  logic         force_valid;
  logic         force_ready;
  logic [95:0]  force_data;
  logic         rd_req;
  logic         rd_gnt;
  logic [8:0]   rd_atom;
  logic         rd_valid;
  logic [127:0] rd_pos;
  logic [127:0] rd_vel;
  logic         wr_req;
  logic         wr_gnt;
  logic [8:0]   wr_atom;
  logic [1:0]   wr_mask;
  logic [127:0] wr_pos;
  logic [127:0] wr_vel;

  integrator dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .done          (done),
    .atom_count    (atom_count),
    .first_step    (first_step),
    .lambda        (lambda),
    .dt_q          (dt_q),
    .kick_coef     (kick_coef),
    .force_valid   (force_valid),
    .force_ready   (force_ready),
    .force_data    (force_data),
    .bank_rd_req   (rd_req),
    .bank_rd_gnt   (rd_gnt),
    .bank_rd_atom  (rd_atom),
    .bank_rd_valid (rd_valid),
    .bank_rd_pos   (rd_pos),
    .bank_rd_vel   (rd_vel),
    .bank_wr_req   (wr_req),
    .bank_wr_gnt   (wr_gnt),
    .bank_wr_atom  (wr_atom),
    .bank_wr_mask  (wr_mask),
    .bank_wr_pos   (wr_pos),
    .bank_wr_vel   (wr_vel)
  );

  // ==========================================================================
  // Vectors and settings
  // ==========================================================================

  logic [31:0]  params       [20];
  logic [127:0] pos_mem      [512];
  logic [127:0] vel_mem      [512];
  logic [127:0] pos_initial  [512];
  logic [127:0] vel_initial  [512];
  logic [127:0] pos_expected [512];
  logic [127:0] vel_expected [512];
  logic [95:0]  forces       [512];
  string        directory;
  int           gap_percent;
  int           gap_every;
  int           deny_write_percent;
  int           deny_read_percent;
  int           steps;
  int           expect_cycles;
  int           max_tail;
  int           max_wait;
  int           max_conflicts;
  int           errors;

  // ==========================================================================
  // Banks: write priority per bank, read data three cycles after the grant
  // ==========================================================================

  logic         deny_write;
  logic         deny_read;
  logic [2:0]   read_valid_pipe;
  logic [127:0] read_pos_pipe [3];
  logic [127:0] read_vel_pipe [3];
  int           conflicts;
  int           reads;
  int           write_expected_atom;

  assign wr_gnt   = wr_req & ~deny_write;
  assign rd_gnt   = rd_req & ~deny_read & ~(wr_req & wr_gnt & (wr_atom[0] == rd_atom[0]));
  assign rd_valid = read_valid_pipe[2];
  assign rd_pos   = read_pos_pipe[2];
  assign rd_vel   = read_vel_pipe[2];

  always @(posedge clk) begin
    deny_write <= ($urandom % 100) < deny_write_percent;
    deny_read  <= ($urandom % 100) < deny_read_percent;

    if (rd_req && wr_req && wr_gnt && wr_atom[0] == rd_atom[0]) begin
      conflicts++;
    end

    if (wr_req && wr_gnt) begin
      if (wr_mask !== 2'b11 || wr_atom !== 9'(write_expected_atom)) begin
        $display("write to atom %0d mask %b, expected atom %0d", wr_atom, wr_mask, write_expected_atom);
        errors++;
      end
      pos_mem[wr_atom] <= wr_pos;
      vel_mem[wr_atom] <= wr_vel;
      write_expected_atom++;
    end

    read_valid_pipe  <= {read_valid_pipe[1:0], rd_req & rd_gnt};
    read_pos_pipe[0] <= pos_mem[rd_atom];
    read_vel_pipe[0] <= vel_mem[rd_atom];
    read_pos_pipe[1] <= read_pos_pipe[0];
    read_vel_pipe[1] <= read_vel_pipe[0];
    read_pos_pipe[2] <= read_pos_pipe[1];
    read_vel_pipe[2] <= read_vel_pipe[1];
    if (rd_req && rd_gnt) begin
      reads++;
    end
  end

  // ==========================================================================
  // Force stream with gaps
  // ==========================================================================

  int force_next;
  int gap_left;
  int force_stop;
  int clock_count;
  int last_force_cycle;
  int refused;

  always @(posedge clk) begin
    clock_count++;
    if (force_valid && !force_ready) begin
      refused++;
    end
    if (force_valid && force_ready) begin
      force_next++;
      last_force_cycle = clock_count;
      if (gap_every > 0) begin
        gap_left = gap_every;
      end else if (($urandom % 100) < gap_percent) begin
        gap_left = 1 + ($urandom % 3);
      end
    end else if (gap_left > 0) begin
      gap_left--;
    end
    force_valid <= (gap_left == 0) && (force_next < force_stop);
    force_data  <= forces[force_next % 512];
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_step(input int step, output int cycles, output int tail);
    int dones;
    int guard;

    write_expected_atom = 0;
    refused             = 0;
    force_next          = 0;
    force_stop          = int'(atom_count);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    cycles = 1;
    dones  = 0;
    guard  = 0;
    while (dones == 0 && guard < 20000) begin
      if (done) begin
        dones++;
        tail = clock_count - last_force_cycle;
      end else begin
        cycles++;
      end
      guard++;
      @(negedge clk);
    end
    repeat (20) begin
      if (done) begin
        dones++;
      end
      @(negedge clk);
    end
    if (dones != 1) begin
      $display("step %0d: %0d done pulses", step, dones);
      errors++;
    end
    if (write_expected_atom != int'(atom_count)) begin
      $display("step %0d: %0d writes for %0d atoms", step, write_expected_atom, atom_count);
      errors++;
    end
    if (expect_cycles > 0 && cycles != expect_cycles) begin
      $display("step %0d: done after %0d cycles, expected %0d", step, cycles, expect_cycles);
      errors++;
    end
    if (max_tail > 0 && tail > max_tail) begin
      $display("step %0d: done %0d cycles after the last force, limit %0d", step, tail, max_tail);
      errors++;
    end
    if (max_wait >= 0 && refused > max_wait) begin
      $display("step %0d: integrator held off %0d offered force words, limit %0d", step, refused, max_wait);
      errors++;
    end
  endtask

  task automatic check_conflicts(input int step);
    if (max_conflicts >= 0 && conflicts > max_conflicts) begin
      $display("step %0d: %0d reads met a write of their bank, limit %0d", step, conflicts, max_conflicts);
      errors++;
    end
  endtask

  task automatic compare(input string label);
    for (int atom = 0; atom < 512; atom++) begin
      if (pos_mem[atom] !== pos_expected[atom] || vel_mem[atom] !== vel_expected[atom]) begin
        if (errors < 10) begin
          $display("%s atom %0d: pos %h vel %h, expected %h %h", label, atom,
                   pos_mem[atom], vel_mem[atom], pos_expected[atom], vel_expected[atom]);
        end
        errors++;
      end
    end
  endtask

  initial begin
    int cycles;
    int tail;

    errors      = 0;
    clock_count = 0;
    conflicts   = 0;
    reads       = 0;
    gap_left    = 0;
    force_next  = 0;
    force_stop  = 0;
    force_valid = 1'b0;
    start       = 1'b0;
    rst_n       = 1'b0;
    deny_write  = 1'b0;
    deny_read   = 1'b0;
    read_valid_pipe = '0;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "vectors/int_random";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("gap_every=%d", gap_every)) begin
      gap_every = 0;
    end
    if (!$value$plusargs("deny_write=%d", deny_write_percent)) begin
      deny_write_percent = 0;
    end
    if (!$value$plusargs("deny_read=%d", deny_read_percent)) begin
      deny_read_percent = 0;
    end
    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 1;
    end
    if (!$value$plusargs("expect_cycles=%d", expect_cycles)) begin
      expect_cycles = 0;
    end
    if (!$value$plusargs("max_tail=%d", max_tail)) begin
      max_tail = 0;
    end
    if (!$value$plusargs("max_wait=%d", max_wait)) begin
      max_wait = -1;
    end
    if (!$value$plusargs("max_conflicts=%d", max_conflicts)) begin
      max_conflicts = -1;
    end

    $readmemh({directory, "/params.hex"}, params);
    $readmemh({directory, "/pos.hex"}, pos_initial);
    $readmemh({directory, "/vel.hex"}, vel_initial);
    $readmemh({directory, "/force.hex"}, forces);
    for (int atom = 0; atom < 512; atom++) begin
      pos_mem[atom] = pos_initial[atom];
      vel_mem[atom] = vel_initial[atom];
    end
    atom_count = params[0][9:0];
    first_step = params[1][0];
    lambda     = params[2][23:0];
    dt_q       = params[3][15:0];
    for (int kind = 0; kind < 16; kind++) begin
      kick_coef[kind*24 +: 24] = params[kind+4][23:0];
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (force_ready !== 1'b0 || rd_req !== 1'b0 || wr_req !== 1'b0) begin
      $display("handshakes active before start");
      errors++;
    end

    run_step(1, cycles, tail);
    $readmemh({directory, "/pos_expected.hex"}, pos_expected);
    $readmemh({directory, "/vel_expected.hex"}, vel_expected);
    compare("step 1");
    check_conflicts(1);
    $display("step 1: %0d atoms in %0d cycles, done %0d cycles after the last force, %0d cycles of force wait on the integrator, %0d reads, %0d read-write bank conflicts",
             atom_count, cycles, tail, refused, reads, conflicts);

    if (steps > 1) begin
      reads     = 0;
      conflicts = 0;
      run_step(2, cycles, tail);
      $readmemh({directory, "/pos_second.hex"}, pos_expected);
      $readmemh({directory, "/vel_second.hex"}, vel_expected);
      compare("step 2");
      check_conflicts(2);
      $display("step 2: %0d atoms in %0d cycles, done %0d cycles after the last force, %0d cycles of force wait on the integrator, %0d reads, %0d read-write bank conflicts",
               atom_count, cycles, tail, refused, reads, conflicts);
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
