// ============================================================================
// chain_tb.sv  Unit bench of the reduction chain and ring stages
// ============================================================================

module chain_tb;

  logic clk = 1'b0;

  always #0.588 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rst_n;
  logic         net_rst_n;
  logic         start;
  logic         ke_valid;
  logic [95:0]  ke_vel;
  logic [3:0]   ke_type;
  logic [255:0] half_mass;
  logic         res_valid;
  logic [23:0]  res_value;
  logic         step_end;
  logic [3:0]   step_tag;
  logic         chain_head;
  logic         chain_enable;
  logic         core_active;
  logic         red_in_valid;
  logic [63:0]  red_in_data;
  logic         red_out_valid;
  logic [63:0]  red_out_data;
  logic [31:0]  ke_sum;
  logic [23:0]  res_max;

  reduce_unit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .net_rst_n     (net_rst_n),
    .start         (start),
    .ke_valid      (ke_valid),
    .ke_vel        (ke_vel),
    .ke_type       (ke_type),
    .half_mass     (half_mass),
    .res_valid     (res_valid),
    .res_value     (res_value),
    .step_end      (step_end),
    .step_tag      (step_tag),
    .chain_head    (chain_head),
    .chain_enable  (chain_enable),
    .core_active   (core_active),
    .red_in_valid  (red_in_valid),
    .red_in_data   (red_in_data),
    .red_out_valid (red_out_valid),
    .red_out_data  (red_out_data),
    .ke_sum        (ke_sum),
    .res_max       (res_max)
  );

  logic         ring_in_valid;
  logic [255:0] ring_in_data;
  logic         ring_mid_valid;
  logic [255:0] ring_mid_data;
  logic         ring_out_valid;
  logic [255:0] ring_out_data;

  ring_stage u_ring_south (
    .clk       (clk),
    .rst_n     (net_rst_n),
    .scan_en   (1'b0),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_mid_valid),
    .out_data  (ring_mid_data)
  );

  ring_stage u_ring_north (
    .clk       (clk),
    .rst_n     (net_rst_n),
    .scan_en   (1'b0),
    .in_valid  (ring_mid_valid),
    .in_data   (ring_mid_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0]  params   [17];
  logic [203:0] stimulus [8192];
  logic [64:0]  expected [8192];
  string        directory;
  int           cycles;
  int           errors;
  int           words;
  int           ring_words;

  task automatic apply(input logic [203:0] word);
    ke_vel       = word[95:0];
    red_in_data  = word[159:96];
    red_in_valid = word[160];
    ke_type      = word[164:161];
    ke_valid     = word[165];
    res_value    = word[189:166];
    res_valid    = word[190];
    step_tag     = word[194:191];
    step_end     = word[195];
    start        = word[196];
    chain_head   = word[197];
    chain_enable = word[198];
    core_active  = word[199];
    net_rst_n    = word[200];
    rst_n        = word[201];
  endtask

  task automatic check(input int cycle);
    if (red_out_valid !== expected[cycle][64]) begin
      $display("cycle %0d: red_out_valid %b, expected %b", cycle, red_out_valid, expected[cycle][64]);
      errors++;
    end else if (red_out_valid && red_out_data !== expected[cycle][63:0]) begin
      $display("cycle %0d: red_out_data %h, expected %h", cycle, red_out_data, expected[cycle][63:0]);
      errors++;
    end
    if (red_out_valid) begin
      words++;
    end
  endtask

  // ==========================================================================
  // Ring check
  // ==========================================================================

  logic         south_valid;
  logic [255:0] south_data;
  logic         north_valid;
  logic [255:0] north_data;

  task automatic ring_step();
    if (north_valid !== 1'bx) begin
      if (ring_out_valid !== north_valid) begin
        $display("ring valid %b, expected %b", ring_out_valid, north_valid);
        errors++;
      end else if (ring_out_valid && ring_out_data !== north_data) begin
        $display("ring data mismatch");
        errors++;
      end
      if (ring_out_valid) begin
        ring_words++;
      end
    end
  endtask

  task automatic ring_drive();
    ring_in_valid = ($urandom % 3) != 0;
    ring_in_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    north_valid   = net_rst_n & south_valid;
    north_data    = south_data;
    south_valid   = net_rst_n & ring_in_valid;
    south_data    = ring_in_data;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors     = 0;
    words      = 0;
    ring_words = 0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "vectors/chain";
    end
    $readmemh({directory, "/params.hex"}, params);
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    cycles = int'(params[0]);
    for (int kind = 0; kind < 16; kind++) begin
      half_mass[kind*16 +: 16] = params[kind+1][15:0];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check(cycle - 1);
        ring_step();
      end
      apply(stimulus[cycle]);
      ring_drive();
    end
    @(negedge clk);
    check(cycles - 1);

    $display("chain: %0d cycles, %0d words out, %0d ring words, %0d errors", cycles, words, ring_words, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
