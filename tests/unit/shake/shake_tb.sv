// ============================================================================
// shake_tb.sv  Unit bench of shake_engine against the model
// ============================================================================

`timescale 1ns/1ps

module shake_tb;

  import icu_pkg::*;

  parameter int LANES = 1;

  localparam int PARAMS    = 0;
  localparam int POS_IN    = 64;
  localparam int VEL_IN    = 576;
  localparam int TOPO      = 1088;
  localparam int BPAR      = 1344;
  localparam int POS_OUT   = 1408;
  localparam int VEL_OUT   = 1920;
  localparam int RESIDUALS = 2432;
  localparam int WORDS     = 2944;

  // ==========================================================================
  // Clock, reset and engine
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  logic          start = 1'b0;
  logic          done;
  logic [7:0]    group_base;
  logic [8:0]    group_count;
  logic [23:0]   tolerance;
  logic [15:0]   dt_q;
  logic [23:0]   inv_dt;
  logic [383:0]  kick_coef;
  logic          t_req;
  logic          t_gnt;
  logic [7:0]    t_addr;
  logic          t_valid;
  logic [63:0]   t_data;
  logic          b_req;
  logic          b_gnt;
  logic [5:0]    b_addr;
  logic          b_valid;
  logic [27:0]   b_data;
  logic          bank_rd_req;
  logic          bank_rd_gnt;
  logic [8:0]    bank_rd_atom;
  logic          bank_rd_valid;
  logic [127:0]  bank_rd_pos;
  logic [127:0]  bank_rd_vel;
  logic          bank_wr_req;
  logic          bank_wr_gnt;
  logic [8:0]    bank_wr_atom;
  logic [1:0]    bank_wr_mask;
  logic [127:0]  bank_wr_pos;
  logic [127:0]  bank_wr_vel;
  logic          res_valid;
  logic [23:0]   res_value;
  logic          iter_cap;
  logic [15:0]   iterations;

  shake_engine #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .done          (done),
    .group_base    (group_base),
    .group_count   (group_count),
    .tolerance     (tolerance),
    .dt_q          (dt_q),
    .inv_dt        (inv_dt),
    .kick_coef     (kick_coef),
    .t_req         (t_req),
    .t_gnt         (t_gnt),
    .t_addr        (t_addr),
    .t_valid       (t_valid),
    .t_data        (t_data),
    .b_req         (b_req),
    .b_gnt         (b_gnt),
    .b_addr        (b_addr),
    .b_valid       (b_valid),
    .b_data        (b_data),
    .bank_rd_req   (bank_rd_req),
    .bank_rd_gnt   (bank_rd_gnt),
    .bank_rd_atom  (bank_rd_atom),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_pos   (bank_rd_pos),
    .bank_rd_vel   (bank_rd_vel),
    .bank_wr_req   (bank_wr_req),
    .bank_wr_gnt   (bank_wr_gnt),
    .bank_wr_atom  (bank_wr_atom),
    .bank_wr_mask  (bank_wr_mask),
    .bank_wr_pos   (bank_wr_pos),
    .bank_wr_vel   (bank_wr_vel),
    .res_valid     (res_valid),
    .res_value     (res_value),
    .iter_cap      (iter_cap),
    .iterations    (iterations)
  );

  // ==========================================================================
  // Memories and channels
  // ==========================================================================

  logic [127:0] image     [WORDS];
  logic [127:0] positions [512];
  logic [127:0] velocities[512];
  logic [63:0]  topology  [256];
  logic [27:0]  bond_words[64];

  int grant_percent = 100;
  int write_percent = 100;
  int errors        = 0;

  logic rd_chance;
  logic wr_chance;
  logic t_chance;
  logic b_chance;

  always @(negedge clk) begin
    rd_chance = ($urandom_range(99) < grant_percent);
    wr_chance = ($urandom_range(99) < write_percent);
    t_chance  = ($urandom_range(99) < grant_percent);
    b_chance  = ($urandom_range(99) < grant_percent);
  end

  assign bank_rd_gnt = bank_rd_req && rd_chance;
  assign bank_wr_gnt = bank_wr_req && wr_chance;
  assign t_gnt       = t_req && t_chance;
  assign b_gnt       = b_req && b_chance;

  logic [RD_LAT-1:0]          rd_pipe_valid = '0;
  logic [RD_LAT-1:0][255:0]   rd_pipe_data;
  logic [RD_LAT-1:0]          t_pipe_valid = '0;
  logic [RD_LAT-1:0][63:0]    t_pipe_data;
  logic [RD_LAT-1:0]          b_pipe_valid = '0;
  logic [RD_LAT-1:0][27:0]    b_pipe_data;

  always @(posedge clk) begin
    rd_pipe_valid <= {rd_pipe_valid[RD_LAT-2:0], bank_rd_gnt};
    rd_pipe_data  <= {rd_pipe_data[RD_LAT-2:0], velocities[bank_rd_atom], positions[bank_rd_atom]};
    t_pipe_valid  <= {t_pipe_valid[RD_LAT-2:0], t_gnt};
    t_pipe_data   <= {t_pipe_data[RD_LAT-2:0], topology[t_addr]};
    b_pipe_valid  <= {b_pipe_valid[RD_LAT-2:0], b_gnt};
    b_pipe_data   <= {b_pipe_data[RD_LAT-2:0], bond_words[b_addr]};
    if (bank_wr_gnt) begin
      if (bank_wr_mask[0]) begin
        positions[bank_wr_atom] <= bank_wr_pos;
      end
      if (bank_wr_mask[1]) begin
        velocities[bank_wr_atom] <= bank_wr_vel;
      end
    end
  end

  assign bank_rd_valid = rd_pipe_valid[RD_LAT-1];
  assign bank_rd_pos   = rd_pipe_data[RD_LAT-1][127:0];
  assign bank_rd_vel   = rd_pipe_data[RD_LAT-1][255:128];
  assign t_valid       = t_pipe_valid[RD_LAT-1];
  assign t_data        = t_pipe_data[RD_LAT-1];
  assign b_valid       = b_pipe_valid[RD_LAT-1];
  assign b_data        = b_pipe_data[RD_LAT-1];

  // ==========================================================================
  // Request rules
  // ==========================================================================

  logic          rd_waiting = 1'b0;
  logic [8:0]    rd_held;
  logic          wr_waiting = 1'b0;
  logic [264:0]  wr_held;
  logic          t_waiting = 1'b0;
  logic [7:0]    t_held;
  logic          b_waiting = 1'b0;
  logic [5:0]    b_held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rd_waiting && (!bank_rd_req || (bank_rd_atom !== rd_held))) begin
        $error("atom read request changed before its grant");
        errors++;
      end
      if (wr_waiting && (!bank_wr_req || ({bank_wr_atom, bank_wr_pos, bank_wr_vel} !== wr_held))) begin
        $error("atom write request changed before its grant");
        errors++;
      end
      if (t_waiting && (!t_req || (t_addr !== t_held))) begin
        $error("TOPO request changed before its grant");
        errors++;
      end
      if (b_waiting && (!b_req || (b_addr !== b_held))) begin
        $error("BPAR request changed before its grant");
        errors++;
      end
      if (bank_wr_req && (bank_wr_mask !== 2'b11)) begin
        $error("write mask %b", bank_wr_mask);
        errors++;
      end
    end
    rd_waiting <= bank_rd_req && !bank_rd_gnt;
    rd_held    <= bank_rd_atom;
    wr_waiting <= bank_wr_req && !bank_wr_gnt;
    wr_held    <= {bank_wr_atom, bank_wr_pos, bank_wr_vel};
    t_waiting  <= t_req && !t_gnt;
    t_held     <= t_addr;
    b_waiting  <= b_req && !b_gnt;
    b_held     <= b_addr;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  int residual_count;
  int case_batches;
  int cycles;

  always @(posedge clk) begin
    if (res_valid) begin
      if (residual_count >= case_batches) begin
        $error("residual output %0d beyond %0d batches", residual_count, case_batches);
        errors++;
      end else if (res_value !== image[RESIDUALS + residual_count][23:0]) begin
        $error("batch %0d residual %0d, model %0d", residual_count, res_value,
               image[RESIDUALS + residual_count][23:0]);
        errors++;
      end
      residual_count <= residual_count + 1;
    end
  end

  task automatic run_case(input string path, input int number);
    int wrong;

    $readmemh(path, image);
    for (int atom = 0; atom < 512; atom++) begin
      positions[atom]  = image[POS_IN + atom];
      velocities[atom] = image[VEL_IN + atom];
    end
    for (int entry = 0; entry < 256; entry++) begin
      topology[entry] = image[TOPO + entry][63:0];
    end
    for (int entry = 0; entry < 64; entry++) begin
      bond_words[entry] = image[BPAR + entry][27:0];
    end
    group_base   = image[PARAMS + 0][7:0];
    group_count  = image[PARAMS + 1][8:0];
    tolerance    = image[PARAMS + 2][23:0];
    dt_q         = image[PARAMS + 3][15:0];
    inv_dt       = image[PARAMS + 4][23:0];
    for (int t = 0; t < 16; t++) begin
      kick_coef[t*24 +: 24] = image[PARAMS + 16 + t][23:0];
    end
    case_batches   = int'(image[PARAMS + 7]);
    residual_count = 0;

    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 1;
    while (!done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 100000) begin
        $error("case %0d: no done after %0d cycles", number, cycles);
        errors++;
        return;
      end
    end
    @(posedge clk);

    wrong = 0;
    for (int atom = 0; atom < 512; atom++) begin
      if ((positions[atom] !== image[POS_OUT + atom]) || (velocities[atom] !== image[VEL_OUT + atom])) begin
        if (wrong < 4) begin
          $error("case %0d atom %0d: pos %h vel %h, model %h %h", number, atom,
                 positions[atom], velocities[atom], image[POS_OUT + atom], image[VEL_OUT + atom]);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      errors++;
    end
    if (residual_count !== case_batches) begin
      $error("case %0d: %0d residual outputs, model %0d batches", number, residual_count, case_batches);
      errors++;
    end
    if (iterations !== image[PARAMS + 5][15:0]) begin
      $error("case %0d: %0d iterations, model %0d", number, iterations, image[PARAMS + 5][15:0]);
      errors++;
    end
    if (iter_cap !== image[PARAMS + 6][0]) begin
      $error("case %0d: iteration cap %0d, model %0d", number, iter_cap, image[PARAMS + 6][0]);
      errors++;
    end
    $display("case %0d: %0d batches, %0d iterations, %0d cycles, %0d atoms differ",
             number, case_batches, iterations, cycles, wrong);
  endtask

  initial begin
    string folder;
    int    count;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    if (!$value$plusargs("cases=%d", count)) begin
      count = 1;
    end
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("write=%d", write_percent));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int number = 0; number < count; number++) begin
      run_case($sformatf("%s/case_%0d.hex", folder, number), number);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
