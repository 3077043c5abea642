// ============================================================================
// settle_tb.sv  SETTLE unit against the model, with random grants
// ============================================================================

module settle_tb;

  localparam int ATOMS   = 512;
  localparam int LATENCY = 3;

  // ==========================================================================
  // Clock, reset, stimulus files
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = !clk;

  logic [127:0] pos_mem [0:ATOMS-1];
  logic [127:0] vel_mem [0:ATOMS-1];
  logic [127:0] pos_expected [0:ATOMS-1];
  logic [127:0] vel_expected [0:ATOMS-1];
  logic [63:0]  topo_mem [0:255];
  logic [31:0]  params [0:9];
  int           writes [0:ATOMS-1];
  string        folder;
  int           stall;
  int           seed;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic         start;
  logic         done;
  logic         t_req;
  logic         t_gnt;
  logic [7:0]   t_addr;
  logic         t_valid;
  logic [63:0]  t_data;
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
  logic [191:0] settle_param;

  for (genvar i = 0; i < 6; i++) begin : g_param
    assign settle_param[i*32 +: 32] = params[4 + i];
  end

  settle_unit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .done          (done),
    .water_base    (params[0][7:0]),
    .water_count   (params[1][8:0]),
    .dt_q          (params[2][15:0]),
    .inv_dt        (params[3][23:0]),
    .settle_param  (settle_param),
    .t_req         (t_req),
    .t_gnt         (t_gnt),
    .t_addr        (t_addr),
    .t_valid       (t_valid),
    .t_data        (t_data),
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
  // Grants: low for runs of up to 40 cycles, as a higher-priority user would
  // ==========================================================================

  int   blocked [0:2];
  logic allow [0:2];

  always @(negedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (blocked[c] > 0) begin
        blocked[c] = blocked[c] - 1;
        allow[c]   = 1'b0;
      end else if ($urandom_range(99) < stall) begin
        blocked[c] = $urandom_range(40);
        allow[c]   = 1'b0;
      end else begin
        allow[c] = 1'b1;
      end
    end
  end

  assign t_gnt  = t_req && allow[0];
  assign rd_gnt = rd_req && allow[1];
  assign wr_gnt = wr_req && allow[2];

  // ==========================================================================
  // Topology and bank channels with a three-cycle read latency
  // ==========================================================================

  logic         topo_busy [0:LATENCY-1];
  logic [63:0]  topo_word [0:LATENCY-1];
  logic         bank_busy [0:LATENCY-1];
  logic [127:0] bank_pos  [0:LATENCY-1];
  logic [127:0] bank_vel  [0:LATENCY-1];

  assign t_valid  = topo_busy[LATENCY-1];
  assign t_data   = topo_word[LATENCY-1];
  assign rd_valid = bank_busy[LATENCY-1];
  assign rd_pos   = bank_pos[LATENCY-1];
  assign rd_vel   = bank_vel[LATENCY-1];

  always @(posedge clk) begin
    for (int i = LATENCY - 1; i > 0; i--) begin
      topo_busy[i] <= topo_busy[i-1];
      topo_word[i] <= topo_word[i-1];
      bank_busy[i] <= bank_busy[i-1];
      bank_pos[i]  <= bank_pos[i-1];
      bank_vel[i]  <= bank_vel[i-1];
    end
    topo_busy[0] <= t_req && t_gnt;
    topo_word[0] <= topo_mem[t_addr];
    bank_busy[0] <= rd_req && rd_gnt;
    if (wr_req && wr_gnt && wr_atom == rd_atom && rd_req && rd_gnt) begin
      bank_pos[0] <= wr_mask[0] ? wr_pos : pos_mem[rd_atom];
      bank_vel[0] <= wr_mask[1] ? wr_vel : vel_mem[rd_atom];
    end else begin
      bank_pos[0] <= pos_mem[rd_atom];
      bank_vel[0] <= vel_mem[rd_atom];
    end
    if (wr_req && wr_gnt) begin
      if (wr_mask[0]) begin
        pos_mem[wr_atom] <= wr_pos;
      end
      if (wr_mask[1]) begin
        vel_mem[wr_atom] <= wr_vel;
      end
      writes[wr_atom] <= writes[wr_atom] + 1;
    end
  end

  // ==========================================================================
  // Run and compare
  // ==========================================================================

  int cycles;
  int passed;
  int failed;
  int waters;
  int dones;

  always @(posedge clk) begin
    if (done) begin
      dones <= dones + 1;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "build";
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({folder, "/pos.hex"}, pos_mem);
    $readmemh({folder, "/vel.hex"}, vel_mem);
    $readmemh({folder, "/pos_expected.hex"}, pos_expected);
    $readmemh({folder, "/vel_expected.hex"}, vel_expected);
    $readmemh({folder, "/topo.hex"}, topo_mem);
    $readmemh({folder, "/params.hex"}, params);
    for (int a = 0; a < ATOMS; a++) begin
      writes[a] = 0;
    end
    for (int c = 0; c < 3; c++) begin
      blocked[c] = 0;
      allow[c]   = 1'b1;
    end
    for (int i = 0; i < LATENCY; i++) begin
      topo_busy[i] = 1'b0;
      bank_busy[i] = 1'b0;
    end
    dones = 0;
    start = 1'b0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 1;
    while (!done && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);

    passed = 0;
    failed = 0;
    waters = 0;
    for (int e = 0; e < params[1]; e++) begin
      logic [63:0] entry;
      logic        good;
      entry = topo_mem[(params[0] + e) % 256];
      if (entry[63:62] == 2'b01) begin
        good = 1'b1;
        waters++;
        for (int j = 0; j < 3; j++) begin
          int atom;
          atom = int'(entry[j*9 +: 9]);
          if (pos_mem[atom] !== pos_expected[atom] || vel_mem[atom] !== vel_expected[atom] || writes[atom] != 1) begin
            good = 1'b0;
            if (failed < 5) begin
              $display("water %0d atom %0d: pos %h expected %h, vel %h expected %h, %0d writes",
                       e, atom, pos_mem[atom], pos_expected[atom], vel_mem[atom], vel_expected[atom], writes[atom]);
            end
          end
        end
        if (good) begin
          passed++;
        end else begin
          failed++;
        end
      end
    end
    for (int a = 0; a < ATOMS; a++) begin
      if (pos_mem[a] !== pos_expected[a] || vel_mem[a] !== vel_expected[a]) begin
        if (writes[a] == 0) begin
          $display("atom %0d outside every water changed", a);
          failed++;
        end
      end
    end

    $display("settle unit: %0d waters in %0d cycles (stall %0d%%), done pulses %0d", waters, cycles, stall, dones);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == waters && waters > 0 && dones == 1) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
