// ============================================================================
// stream_tb.sv  Unit bench of the stream controller and energy sum
// ============================================================================

module stream_tb;

  logic clk = 1'b0;

  always #0.588 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rst_n;
  logic         force_in_valid;
  logic         force_in_ready;
  logic [127:0] force_in_data;
  logic         pos_out_valid;
  logic         pos_out_ready;
  logic [127:0] pos_out_data;
  logic         force_enable;
  logic         step_parity;
  logic [9:0]   atom_count;
  logic         force_valid;
  logic         force_ready;
  logic [95:0]  force_data;
  logic [15:0]  drop_count;
  logic         out_start;
  logic         out_done;
  logic         rd_req;
  logic         rd_gnt;
  logic [8:0]   rd_atom;
  logic         rd_valid;
  logic [127:0] rd_pos;
  logic [127:0] rd_vel;
  logic         ke_valid;
  logic [95:0]  ke_vel;
  logic [3:0]   ke_type;
  logic         energy_start;
  logic [255:0] half_mass;
  logic [31:0]  ke_sum;
  logic [23:0]  res_max;
  logic         red_out_valid;
  logic [63:0]  red_out_data;

  stream_ctrl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .force_in_valid (force_in_valid),
    .force_in_ready (force_in_ready),
    .force_in_data  (force_in_data),
    .pos_out_valid  (pos_out_valid),
    .pos_out_ready  (pos_out_ready),
    .pos_out_data   (pos_out_data),
    .force_enable   (force_enable),
    .step_parity    (step_parity),
    .atom_count     (atom_count),
    .force_valid    (force_valid),
    .force_ready    (force_ready),
    .force_data     (force_data),
    .drop_count     (drop_count),
    .out_start      (out_start),
    .out_done       (out_done),
    .bank_rd_req    (rd_req),
    .bank_rd_gnt    (rd_gnt),
    .bank_rd_atom   (rd_atom),
    .bank_rd_valid  (rd_valid),
    .bank_rd_pos    (rd_pos),
    .bank_rd_vel    (rd_vel),
    .ke_valid       (ke_valid),
    .ke_vel         (ke_vel),
    .ke_type        (ke_type)
  );

  reduce_unit u_reduce (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .net_rst_n     (1'b1),
    .start         (energy_start),
    .ke_valid      (ke_valid),
    .ke_vel        (ke_vel),
    .ke_type       (ke_type),
    .half_mass     (half_mass),
    .res_valid     (1'b0),
    .res_value     (24'd0),
    .step_end      (1'b0),
    .step_tag      (4'd0),
    .chain_head    (1'b0),
    .chain_enable  (1'b0),
    .core_active   (1'b1),
    .red_in_valid  (1'b0),
    .red_in_data   (64'd0),
    .red_out_valid (red_out_valid),
    .red_out_data  (red_out_data),
    .ke_sum        (ke_sum),
    .res_max       (res_max)
  );

  // ==========================================================================
  // Vectors and settings
  // ==========================================================================

  logic [31:0]  params         [21];
  logic [127:0] pos_mem        [512];
  logic [127:0] vel_mem        [512];
  logic [127:0] stream         [2048];
  logic [95:0]  force_expected [512];
  string        directory;
  int           gap_percent;
  int           ready_percent;
  int           deny_read_percent;
  int           expect_cycles;
  int           stream_length;
  int           drops_expected;
  int           errors;

  // ==========================================================================
  // Banks, read channel only
  // ==========================================================================

  logic         deny_read;
  logic [2:0]   read_valid_pipe;
  logic [127:0] read_pos_pipe [3];
  logic [127:0] read_vel_pipe [3];

  assign rd_gnt   = rd_req & ~deny_read;
  assign rd_valid = read_valid_pipe[2];
  assign rd_pos   = read_pos_pipe[2];
  assign rd_vel   = read_vel_pipe[2];

  always @(posedge clk) begin
    deny_read        <= ($urandom % 100) < deny_read_percent;
    read_valid_pipe  <= {read_valid_pipe[1:0], rd_req & rd_gnt};
    read_pos_pipe[0] <= pos_mem[rd_atom];
    read_vel_pipe[0] <= vel_mem[rd_atom];
    read_pos_pipe[1] <= read_pos_pipe[0];
    read_vel_pipe[1] <= read_vel_pipe[0];
    read_pos_pipe[2] <= read_pos_pipe[1];
    read_vel_pipe[2] <= read_vel_pipe[1];
  end

  // ==========================================================================
  // Force source and integrator side
  // ==========================================================================

  int  source_next;
  int  source_stop;
  int  gap_left;
  int  forwarded;
  int  accepted_in_reset;
  bit  source_on;

  always @(posedge clk) begin
    if (force_in_valid && force_in_ready) begin
      if (!rst_n) begin
        accepted_in_reset++;
      end
      source_next++;
      if (($urandom % 100) < gap_percent) begin
        gap_left = 1 + ($urandom % 3);
      end
    end else if (gap_left > 0) begin
      gap_left--;
    end
    force_in_valid <= source_on && (gap_left == 0) && (source_next < source_stop);
    force_in_data  <= stream[source_next % 2048];

    if (force_valid && force_ready) begin
      if (force_data !== force_expected[forwarded % 512]) begin
        $display("forwarded word %0d: %h, expected %h", forwarded, force_data, force_expected[forwarded % 512]);
        errors++;
      end
      forwarded++;
    end
    force_ready <= ($urandom % 100) < 70;

    if (!rst_n && force_in_ready) begin
      $display("force_in_ready high in reset");
      errors++;
    end
    if (!force_enable && force_in_ready) begin
      $display("force_in_ready high outside phase 1");
      errors++;
    end
  end

  // ==========================================================================
  // Position sink
  // ==========================================================================

  int received;
  int last_transfer_cycle;
  int clock_count;

  always @(posedge clk) begin
    clock_count++;
    if (pos_out_valid && pos_out_ready) begin
      if (pos_out_data !== {18'd0, pos_mem[received][99:96], step_parity, 9'(received), pos_mem[received][95:0]}) begin
        $display("position word %0d: %h", received, pos_out_data);
        errors++;
      end
      received++;
      last_transfer_cycle = clock_count;
    end
    pos_out_ready <= ($urandom % 100) < ready_percent;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int start_cycle;
    int dones;
    logic [31:0] energy_at_done;

    errors            = 0;
    source_next       = 0;
    source_stop       = 0;
    source_on         = 1'b0;
    gap_left          = 0;
    forwarded         = 0;
    received          = 0;
    clock_count       = 0;
    accepted_in_reset = 0;
    rst_n             = 1'b0;
    force_enable      = 1'b0;
    out_start         = 1'b0;
    energy_start      = 1'b0;
    force_in_valid    = 1'b0;
    deny_read         = 1'b0;
    read_valid_pipe   = '0;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "vectors/stream";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    if (!$value$plusargs("deny_read=%d", deny_read_percent)) begin
      deny_read_percent = 0;
    end
    if (!$value$plusargs("expect_cycles=%d", expect_cycles)) begin
      expect_cycles = 0;
    end
    $readmemh({directory, "/params.hex"}, params);
    $readmemh({directory, "/pos.hex"}, pos_mem);
    $readmemh({directory, "/vel.hex"}, vel_mem);
    $readmemh({directory, "/force_in.hex"}, stream);
    $readmemh({directory, "/force_expected.hex"}, force_expected);
    atom_count     = params[0][9:0];
    step_parity    = params[1][0];
    stream_length  = int'(params[2]);
    drops_expected = int'(params[3]);
    for (int kind = 0; kind < 16; kind++) begin
      half_mass[kind*16 +: 16] = params[kind+5][15:0];
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // reset in mid-traffic: nothing is taken while in reset
    source_stop = 2048;
    source_on   = 1'b1;
    repeat (3) @(negedge clk);
    force_enable = 1'b1;
    repeat (12) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    source_on = 1'b0;
    repeat (8) @(negedge clk);
    force_enable = 1'b0;
    repeat (6) @(negedge clk);
    if (accepted_in_reset != 0) begin
      $display("%0d words taken in reset", accepted_in_reset);
      errors++;
    end

    // phase 1
    source_next = 0;
    source_stop = stream_length;
    forwarded   = 0;
    source_on   = 1'b1;
    @(negedge clk);
    force_enable = 1'b1;
    while (source_next < stream_length) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (forwarded != int'(atom_count)) begin
      $display("%0d words forwarded, expected %0d", forwarded, atom_count);
      errors++;
    end
    if (int'(drop_count) != drops_expected) begin
      $display("drop_count %0d, expected %0d", drop_count, drops_expected);
      errors++;
    end

    // outside phase 1 a waiting word is not taken
    force_enable = 1'b0;
    source_stop  = stream_length + 1;
    repeat (10) @(negedge clk);
    if (source_next != stream_length || int'(drop_count) != drops_expected) begin
      $display("word taken after phase 1");
      errors++;
    end
    source_on = 1'b0;

    // phase 3
    energy_start = 1'b1;
    @(negedge clk);
    energy_start = 1'b0;
    out_start    = 1'b1;
    start_cycle  = clock_count;
    @(negedge clk);
    out_start = 1'b0;
    dones     = 0;
    for (int guard = 0; guard < 20000 && dones == 0; guard++) begin
      if (out_done) begin
        dones++;
        energy_at_done = ke_sum;
        $display("stream out: %0d words in %0d cycles, done %0d cycles after the last word",
                 received, clock_count - start_cycle, clock_count - last_transfer_cycle);
        if (received != int'(atom_count)) begin
          $display("%0d words received at out_done", received);
          errors++;
        end
        if (expect_cycles > 0 && clock_count - start_cycle != expect_cycles) begin
          $display("out_done after %0d cycles, expected %0d", clock_count - start_cycle, expect_cycles);
          errors++;
        end
      end
      @(negedge clk);
    end
    repeat (20) begin
      if (out_done) begin
        dones++;
      end
      @(negedge clk);
    end
    if (dones != 1) begin
      $display("%0d out_done pulses", dones);
      errors++;
    end
    if (energy_at_done !== params[4] || ke_sum !== params[4]) begin
      $display("ke_sum %h at out_done, %h later, expected %h", energy_at_done, ke_sum, params[4]);
      errors++;
    end
    if (received != int'(atom_count)) begin
      $display("%0d words received", received);
      errors++;
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
