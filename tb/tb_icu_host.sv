// ============================================================================
// tb_icu_host.sv  Host and streams of one copy in the pair bench
// ============================================================================

module tb_icu_host #(
  parameter string NAME = "c0"
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_reset_pin_n,

  output logic         hsel,
  output logic [11:0]  haddr,
  output logic [1:0]   htrans,
  output logic         hwrite,
  output logic [2:0]   hsize,
  output logic [31:0]  hwdata,
  output logic         hready,
  input  logic         hreadyout,
  input  logic [31:0]  hrdata,
  input  logic         hresp,
  input  logic         irq,

  output logic         force_valid,
  input  logic         force_ready,
  output logic [127:0] force_data,
  input  logic         pos_valid,
  output logic         pos_ready,
  input  logic [127:0] pos_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] CONTROL      = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] IRQ_STATUS   = 12'h008;
  localparam logic [11:0] IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] KE_SUM       = 12'h010;
  localparam logic [11:0] RES_MAX      = 12'h014;
  localparam logic [11:0] STEP_COUNTS  = 12'h01C;
  localparam logic [11:0] CHAIN_STATUS = 12'h020;
  localparam logic [11:0] CHAIN_KE     = 12'h024;
  localparam logic [11:0] CHAIN_RES    = 12'h028;
  localparam logic [11:0] WIN_CMD      = 12'h040;
  localparam logic [11:0] WIN_DATA     = 12'h050;
  localparam logic [11:0] WIN_RDATA    = 12'h060;
  localparam logic [11:0] STEP_CONFIG  = 12'h100;
  localparam logic [11:0] LAMBDA       = 12'h104;
  localparam logic [11:0] DT_Q         = 12'h108;
  localparam logic [11:0] INV_DT       = 12'h10C;
  localparam logic [11:0] TOL          = 12'h110;
  localparam logic [11:0] WATER        = 12'h114;
  localparam logic [11:0] GROUP        = 12'h118;
  localparam logic [11:0] KC           = 12'h140;
  localparam logic [11:0] HALF_MASS    = 12'h180;
  localparam logic [11:0] SETTLE_P     = 12'h1C0;

  localparam int MAX_ATOMS = 512;
  localparam int MAX_STEPS = 8;

  // ==========================================================================
  // Agents
  // ==========================================================================

  tb_ahb_master u_ahb (
    .clk       (fab_clk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  tb_force_source u_force (
    .clk   (core_clk),
    .valid (force_valid),
    .ready (force_ready),
    .data  (force_data)
  );

  tb_pos_sink u_pos (
    .clk   (core_clk),
    .valid (pos_valid),
    .ready (pos_ready),
    .data  (pos_data)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors;
  int checks;

  initial begin
    errors = 0;
    checks = 0;
  end

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 30) begin
      $display("check failed: %s %s at %0t", NAME, text, $time);
    end
  endtask

  task automatic check32(input string what, input logic [31:0] got, input logic [31:0] want);
    checks = checks + 1;
    if (got !== want) begin
      fail($sformatf("%s is %08h, expected %08h", what, got, want));
    end
  endtask

  task automatic check128(input string what, input logic [127:0] got, input logic [127:0] want);
    checks = checks + 1;
    if (got !== want) begin
      fail($sformatf("%s is %032h, expected %032h", what, got, want));
    end
  endtask

  function automatic int total_errors();
    return errors + u_ahb.errors + u_pos.errors;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  config_word [0:63];
  logic [31:0]  step_word   [0:4*MAX_STEPS-1];
  logic [127:0] init_pos    [0:MAX_ATOMS-1];
  logic [127:0] init_vel    [0:MAX_ATOMS-1];
  logic [63:0]  topo_word   [0:255];
  logic [31:0]  bpar_word   [0:63];
  logic [127:0] force_word  [0:MAX_ATOMS*MAX_STEPS-1];
  logic [127:0] stream_word [0:MAX_ATOMS*MAX_STEPS-1];
  logic [127:0] vmem_word   [0:MAX_ATOMS*MAX_STEPS-1];
  logic [31:0]  expect_word [0:8*MAX_STEPS-1];

  int atoms;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "vmem.hex"}) || !file_exists({folder, "force.hex"})) begin
      fail({"case files missing in ", folder});
      atoms = 0;
      return;
    end
    $readmemh({folder, "config.hex"}, config_word);
    $readmemh({folder, "steps.hex"}, step_word);
    $readmemh({folder, "pos.hex"}, init_pos);
    $readmemh({folder, "vel.hex"}, init_vel);
    $readmemh({folder, "topo.hex"}, topo_word);
    $readmemh({folder, "bpar.hex"}, bpar_word);
    $readmemh({folder, "force.hex"}, force_word);
    $readmemh({folder, "stream.hex"}, stream_word);
    $readmemh({folder, "vmem.hex"}, vmem_word);
    $readmemh({folder, "expect.hex"}, expect_word);
    atoms = int'(config_word[0]);
  endtask

  // ==========================================================================
  // Registers and window
  // ==========================================================================

  task automatic run_queue(input string what);
    u_ahb.run();
    for (int i = 0; i < u_ahb.q_count; i++) begin
      if (u_ahb.r_resp[i]) begin
        fail($sformatf("%s: transfer to %03h answered ERROR", what, u_ahb.q_addr[i]));
      end
    end
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int i = 0; i < 4000; i++) begin
      u_ahb.read(STATUS, status);
      if (!status[6] && !status[5]) begin
        return;
      end
      repeat (4) @(negedge fab_clk);
    end
    fail("command path not up");
  endtask

  task automatic read_registers(input logic [11:0] first, input int count);
    u_ahb.clear();
    for (int i = 0; i < count; i++) begin
      u_ahb.push(1'b1, 1'b0, first + 12'(4 * i), 32'h0, 3'd2, 0);
    end
    run_queue("register read");
  endtask

  function automatic logic [31:0] window_command(input logic write, input logic [1:0] memory,
                                                 input int index);
    return {15'h0, write, 2'b00, memory, 3'b000, 9'(index)};
  endfunction

  task automatic push_window_write(input logic [1:0] memory, input int index, input logic [127:0] data);
    int words;
    words = (memory == 2'd2) ? 2 : (memory == 2'd3) ? 1 : 4;
    for (int i = 0; i < words; i++) begin
      u_ahb.push(1'b1, 1'b1, WIN_DATA + 12'(4 * i), data[32*i +: 32], 3'd2, 0);
    end
    u_ahb.push(1'b1, 1'b1, WIN_CMD, window_command(1'b1, memory, index), 3'd2, 0);
  endtask

  task automatic window_read(input logic [1:0] memory, input int index, output logic [127:0] data);
    logic [31:0] status;
    u_ahb.write(WIN_CMD, window_command(1'b0, memory, index));
    status = 32'h10;
    for (int i = 0; i < 500 && status[4]; i++) begin
      u_ahb.read(STATUS, status);
    end
    read_registers(WIN_RDATA, 4);
    data = {u_ahb.r_rdata[3], u_ahb.r_rdata[2], u_ahb.r_rdata[1], u_ahb.r_rdata[0]};
  endtask

  task automatic program_parameters();
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, WATER, config_word[4], 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, GROUP, config_word[5], 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, DT_Q, config_word[6], 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, INV_DT, config_word[7], 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, TOL, config_word[8], 3'd2, 0);
    for (int i = 0; i < 6; i++) begin
      u_ahb.push(1'b1, 1'b1, SETTLE_P + 12'(4 * i), config_word[9 + i], 3'd2, 0);
    end
    for (int i = 0; i < 16; i++) begin
      u_ahb.push(1'b1, 1'b1, KC + 12'(4 * i), config_word[16 + i], 3'd2, 0);
      u_ahb.push(1'b1, 1'b1, HALF_MASS + 12'(4 * i), config_word[32 + i], 3'd2, 0);
    end
    u_ahb.push(1'b1, 1'b1, IRQ_ENABLE, 32'h3, 3'd2, 0);
    run_queue("parameters");
  endtask

  task automatic load_atoms(input int after_step);
    u_ahb.clear();
    for (int atom = 0; atom < atoms; atom++) begin
      if (after_step < 0) begin
        push_window_write(2'd0, atom, init_pos[atom]);
        push_window_write(2'd1, atom, init_vel[atom]);
      end else begin
        push_window_write(2'd0, atom, {init_pos[atom][127:96], stream_word[after_step*atoms + atom][95:0]});
        push_window_write(2'd1, atom, vmem_word[after_step*atoms + atom]);
      end
      if (u_ahb.q_count > 50 || atom == atoms - 1) begin
        run_queue("atom load");
        u_ahb.clear();
      end
    end
  endtask

  task automatic load_memories();
    load_atoms(-1);
    u_ahb.clear();
    for (int entry = 0; entry < int'(config_word[2]); entry++) begin
      push_window_write(2'd2, entry, {64'h0, topo_word[entry]});
      if (u_ahb.q_count > 56 || entry == int'(config_word[2]) - 1) begin
        run_queue("TOPO load");
        u_ahb.clear();
      end
    end
    for (int entry = 0; entry < int'(config_word[3]); entry++) begin
      push_window_write(2'd3, entry, {96'h0, bpar_word[entry]});
    end
    run_queue("BPAR load");
  endtask

  // ==========================================================================
  // Step
  // ==========================================================================

  bit step_window;
  int leftover_first;
  int leftover_step;
  int dropped_expected;

  initial begin
    step_window      = 1'b0;
    leftover_first   = -1;
    leftover_step    = 0;
    dropped_expected = 0;
  end

  task automatic begin_step(input int index, input logic [31:0] configuration);
    int count;
    count            = 0;
    dropped_expected = 0;
    if (leftover_first >= 0) begin
      for (int atom = leftover_first; atom < atoms; atom++) begin
        u_force.words[count] = force_word[leftover_step*atoms + atom];
        count                = count + 1;
      end
      dropped_expected = atoms - leftover_first;
      leftover_first   = -1;
    end
    for (int atom = 0; atom < atoms; atom++) begin
      u_force.words[count] = force_word[index*atoms + atom];
      count                = count + 1;
    end
    u_force.restart(count);
    u_pos.restart();
    step_window = 1'b1;
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, STEP_CONFIG, configuration, 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, LAMBDA, step_word[4*index + 1], 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, CONTROL, 32'h1, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, STATUS, 32'h0, 3'd2, 0);
    run_queue("START");
    checks = checks + 1;
    if (!u_ahb.r_rdata[3][0] || u_ahb.r_rdata[3][1]) begin
      fail($sformatf("STATUS %02h in the cycle after START", u_ahb.r_rdata[3]));
    end
  endtask

  task automatic finish_step(input int index);
    logic [127:0] word;
    logic [31:0]  energy;
    logic [31:0]  residual;
    logic [31:0]  counts;
    for (int i = 0; i < 200000 && irq !== 1'b1; i++) begin
      @(negedge fab_clk);
    end
    if (irq !== 1'b1) begin
      fail($sformatf("step %0d did not end", index));
    end
    read_registers(STATUS, 7);
    step_window = 1'b0;
    check32($sformatf("step %0d STATUS", index), u_ahb.r_rdata[0],
            (expect_word[8*index + 3][0] << 3) | 32'h2);
    check32($sformatf("step %0d KE_SUM", index), u_ahb.r_rdata[3], expect_word[8*index]);
    check32($sformatf("step %0d RES_MAX", index), u_ahb.r_rdata[4], expect_word[8*index + 1]);
    check32($sformatf("step %0d STEP_COUNTS", index), u_ahb.r_rdata[6],
            expect_word[8*index + 2] | 32'(dropped_expected));
    energy   = u_ahb.r_rdata[3];
    residual = u_ahb.r_rdata[4];
    counts   = u_ahb.r_rdata[6];
    u_ahb.write(IRQ_STATUS, 32'h3);
    checks = checks + 1;
    if (u_pos.count != atoms) begin
      fail($sformatf("step %0d: %0d position words, %0d expected", index, u_pos.count, atoms));
    end
    for (int atom = 0; atom < atoms && atom < u_pos.count; atom++) begin
      check128($sformatf("step %0d pos_out word %0d", index, atom), u_pos.words[atom],
               stream_word[index*atoms + atom]);
    end
    for (int atom = 0; atom < atoms; atom++) begin
      window_read(2'd1, atom, word);
      check128($sformatf("step %0d velocity word %0d", index, atom), word, vmem_word[index*atoms + atom]);
    end
    $display("%s step %0d: KE_SUM %08h, RES_MAX %06h, STEP_COUNTS %08h", NAME, index,
             energy, residual, counts);
  endtask

  task automatic run_step(input int index, input logic [31:0] configuration);
    begin_step(index, configuration);
    finish_step(index);
  endtask

  task automatic check_chain_registers(input logic [63:0] want);
    read_registers(CHAIN_STATUS, 3);
    check32("CHAIN_STATUS", u_ahb.r_rdata[0], {23'h0, 1'b1, want[63:60], want[59:56]});
    check32("CHAIN_KE", u_ahb.r_rdata[1], want[55:24]);
    check32("CHAIN_RES", u_ahb.r_rdata[2], {8'h0, want[23:0]});
  endtask

  // ==========================================================================
  // Stream ports outside steps and in core reset
  // ==========================================================================

  bit port_checks;
  int reset_low;

  initial begin
    port_checks = 1'b0;
    reset_low   = 0;
  end

  always @(negedge core_clk) begin
    reset_low = core_reset_pin_n ? 0 : reset_low + 1;
    if (port_checks) begin
      if ((reset_low >= 4 || !step_window) && force_ready !== 1'b0) begin
        fail("force_in_ready high with no step or in core reset");
      end
      if ((reset_low >= 4 || !step_window) && pos_valid !== 1'b0) begin
        fail("pos_out_valid high with no step or in core reset");
      end
    end
  end

endmodule
