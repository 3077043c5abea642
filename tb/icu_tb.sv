// ============================================================================
// icu_tb.sv  Self-checking top-level testbench of the ICU
// ============================================================================

module icu_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] CONTROL      = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] IRQ_STATUS   = 12'h008;
  localparam logic [11:0] IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] KE_SUM       = 12'h010;
  localparam logic [11:0] RES_MAX      = 12'h014;
  localparam logic [11:0] STEP_CYCLES  = 12'h018;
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

  localparam int BUSY       = 0;
  localparam int DONE       = 1;
  localparam int ABORTED    = 2;
  localparam int ITER_CAP   = 3;
  localparam int WIN_BUSY   = 4;
  localparam int CORE_RESET = 5;
  localparam int SYNC       = 6;
  localparam int STALE      = 7;

  localparam logic [1:0] MEMORY_P    = 2'd0;
  localparam logic [1:0] MEMORY_V    = 2'd1;
  localparam logic [1:0] MEMORY_TOPO = 2'd2;
  localparam logic [1:0] MEMORY_BPAR = 2'd3;

  localparam int  MAX_ATOMS     = 512;
  localparam int  MAX_STEPS     = 8;
  localparam real FAB_PERIOD_NS = 2.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period_ns;
  logic core_clk;
  logic fab_clk;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.176;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // asynchronous to core_clk, started at an unrelated phase
  initial begin
    fab_clk = 1'b0;
    #0.37;
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  longint core_cycle;
  longint fab_cycle;

  initial begin
    core_cycle = 0;
    fab_cycle  = 0;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fab_clk)  fab_cycle  <= fab_cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_rst_n;
  logic         fab_rst_n;
  logic         net_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         force_in_valid;
  logic         force_in_ready;
  logic [127:0] force_in_data;
  logic         pos_out_valid;
  logic         pos_out_ready;
  logic [127:0] pos_out_data;

  logic         ring_in_valid;
  logic [255:0] ring_in_data;
  logic         red_in_valid;
  logic [63:0]  red_in_data;
  logic         ring_out_valid;
  logic [255:0] ring_out_data;
  logic         red_out_valid;
  logic [63:0]  red_out_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;

  icu dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .net_rst_n      (net_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .force_in_valid (force_in_valid),
    .force_in_ready (force_in_ready),
    .force_in_data  (force_in_data),
    .pos_out_valid  (pos_out_valid),
    .pos_out_ready  (pos_out_ready),
    .pos_out_data   (pos_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .red_in_valid   (red_in_valid),
    .red_in_data    (red_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .red_out_valid  (red_out_valid),
    .red_out_data   (red_out_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq)
  );

  // ==========================================================================
  // Bench agents
  // ==========================================================================

  tb_ahb_master u_ahb (
    .clk       (fab_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  tb_force_source u_force (
    .clk   (core_clk),
    .valid (force_in_valid),
    .ready (force_in_ready),
    .data  (force_in_data)
  );

  tb_pos_sink u_pos (
    .clk   (core_clk),
    .valid (pos_out_valid),
    .ready (pos_out_ready),
    .data  (pos_out_data)
  );

  tb_ring_check u_ring (
    .clk             (core_clk),
    .net_reset_pin_n (net_rst_n),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data)
  );

  tb_chain_port u_chain (
    .clk       (core_clk),
    .in_valid  (red_in_valid),
    .in_data   (red_in_data),
    .out_valid (red_out_valid),
    .out_data  (red_out_data)
  );

  // ==========================================================================
  // Results of the bench
  // ==========================================================================

  int    errors;
  int    checks;
  int    chain_next;
  string test;

  int print_limit;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= print_limit) begin
      $display("check failed: %s at %0t", text, $time);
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

  task automatic check_true(input string what, input bit condition);
    checks = checks + 1;
    if (!condition) begin
      fail(what);
    end
  endtask

  task automatic finish_bench();
    int total;

    repeat (20) @(negedge core_clk);
    if (u_chain.seen_count != chain_next) begin
      fail($sformatf("%0d chain words on red_out, %0d expected", u_chain.seen_count, chain_next));
    end
    total = errors + u_ahb.errors + u_pos.errors + u_ring.errors;
    $display("test %s: %0d checks, %0d AHB transfers, %0d ring words checked, %0d misses",
             test, checks, u_ahb.transfers, u_ring.flits_checked, total);
    if (total == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_ns;

  initial begin
    watchdog_ns = 1.0e5;
    #1;
    while ($realtime < watchdog_ns) begin
      #(1000.0);
    end
    $display("check failed: watchdog expired after %0.0f ns in test %s", watchdog_ns, test);
    $display("BENCH FAIL");
    $finish;
  end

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
  logic [79:0]  chain_op    [0:255];

  string case_name;
  int    atoms;
  int    steps;
  int    topo_count;
  int    bpar_count;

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
    string files [10];

    folder   = {"tests/cases/", name, "/"};
    files    = '{"config.hex", "steps.hex", "pos.hex", "vel.hex", "topo.hex", "bpar.hex",
                 "force.hex", "stream.hex", "vmem.hex", "expect.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fail({"case file missing: ", folder, files[i]});
        finish_bench();
      end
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
    case_name  = name;
    atoms      = int'(config_word[0]);
    steps      = int'(config_word[1]);
    topo_count = int'(config_word[2]);
    bpar_count = int'(config_word[3]);
    $display("case %s: %0d atoms, %0d steps, %0d TOPO and %0d BPAR entries",
             name, atoms, steps, topo_count, bpar_count);
    if (atoms < 1 || atoms > MAX_ATOMS || steps < 1 || steps > MAX_STEPS) begin
      fail({"case ", name, " has a bad header"});
      finish_bench();
    end
  endtask

  task automatic load_chain_ops(input string name);
    string path;
    path = {"tests/cases/", name, "/chain.hex"};
    if (!file_exists(path)) begin
      fail({"case file missing: ", path});
      finish_bench();
    end
    for (int i = 0; i < 256; i++) begin
      chain_op[i] = '0;
    end
    $readmemh(path, chain_op);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    u_ahb.write(address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic do_reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    u_ahb.read(address, data);
    check32(what, data, want);
  endtask

  task automatic run_queue(input string what);
    u_ahb.run();
    for (int i = 0; i < u_ahb.q_count; i++) begin
      if (u_ahb.q_sel[i] && u_ahb.r_resp[i]) begin
        fail($sformatf("%s: transfer %0d to %03h answered ERROR", what, i, u_ahb.q_addr[i]));
      end
    end
  endtask

  // Waits for the command path to come up after a reset
  task automatic do_wait_ready(input string where);
    logic [31:0] status;
    for (int i = 0; i < 4000; i++) begin
      reg_read(STATUS, status);
      if (!status[SYNC] && !status[CORE_RESET]) begin
        return;
      end
      repeat (4) @(negedge fab_clk);
    end
    fail({"command path not up after ", where});
  endtask

  task automatic do_program_parameters();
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
    end
    for (int i = 0; i < 16; i++) begin
      u_ahb.push(1'b1, 1'b1, HALF_MASS + 12'(4 * i), config_word[32 + i], 3'd2, 0);
    end
    u_ahb.push(1'b1, 1'b1, IRQ_ENABLE, 32'h3, 3'd2, 0);
    run_queue("parameters");
  endtask

  // ==========================================================================
  // Memory window
  // ==========================================================================

  function automatic logic [31:0] window_command(input logic write, input logic [1:0] memory,
                                                 input int index);
    return {15'h0, write, 2'b00, memory, 3'b000, 9'(index)};
  endfunction

  task automatic push_window_write(input logic [1:0] memory, input int index, input logic [127:0] data);
    int words;
    words = (memory == MEMORY_TOPO) ? 2 : (memory == MEMORY_BPAR) ? 1 : 4;
    for (int i = 0; i < words; i++) begin
      u_ahb.push(1'b1, 1'b1, WIN_DATA + 12'(4 * i), data[32*i +: 32], 3'd2, 0);
    end
    u_ahb.push(1'b1, 1'b1, WIN_CMD, window_command(1'b1, memory, index), 3'd2, 0);
  endtask

  task automatic do_window_write(input logic [1:0] memory, input int index, input logic [127:0] data);
    u_ahb.clear();
    push_window_write(memory, index, data);
    run_queue("window write");
  endtask

  task automatic do_window_read(input logic [1:0] memory, input int index, output logic [127:0] data);
    logic [31:0] status;
    bit          idle;

    reg_write(WIN_CMD, window_command(1'b0, memory, index));
    idle = 1'b0;
    for (int i = 0; i < 500 && !idle; i++) begin
      reg_read(STATUS, status);
      idle = !status[WIN_BUSY];
    end
    if (!idle) begin
      fail($sformatf("WIN_BUSY stuck after a read of memory %0d word %0d", memory, index));
    end
    u_ahb.clear();
    for (int i = 0; i < 4; i++) begin
      u_ahb.push(1'b1, 1'b0, WIN_RDATA + 12'(4 * i), 32'h0, 3'd2, 0);
    end
    run_queue("window read data");
    data = {u_ahb.r_rdata[3], u_ahb.r_rdata[2], u_ahb.r_rdata[1], u_ahb.r_rdata[0]};
  endtask

  // Position and velocity words of every atom, from the state before the
  // first step (after_step < 0) or the model's state after a step
  task automatic do_load_atoms(input int after_step);
    logic [127:0] position;
    logic [127:0] velocity;
    u_ahb.clear();
    for (int atom = 0; atom < atoms; atom++) begin
      if (after_step < 0) begin
        position = init_pos[atom];
        velocity = init_vel[atom];
      end else begin
        position = {init_pos[atom][127:96], stream_word[after_step*atoms + atom][95:0]};
        velocity = vmem_word[after_step*atoms + atom];
      end
      push_window_write(MEMORY_P, atom, position);
      push_window_write(MEMORY_V, atom, velocity);
      if (u_ahb.q_count > 50 || atom == atoms - 1) begin
        run_queue("atom load");
        u_ahb.clear();
      end
    end
  endtask

  task automatic do_load_memories();
    do_load_atoms(-1);
    u_ahb.clear();
    for (int entry = 0; entry < topo_count; entry++) begin
      push_window_write(MEMORY_TOPO, entry, {64'h0, topo_word[entry]});
      if (u_ahb.q_count > 56 || entry == topo_count - 1) begin
        run_queue("TOPO load");
        u_ahb.clear();
      end
    end
    for (int entry = 0; entry < bpar_count; entry++) begin
      push_window_write(MEMORY_BPAR, entry, {96'h0, bpar_word[entry]});
      if (u_ahb.q_count > 60 || entry == bpar_count - 1) begin
        run_queue("BPAR load");
        u_ahb.clear();
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Pins change just after a rising edge of their clock, so the next edge is
  // the first one after the change
  task automatic pin_after_edge(input int which, input logic value);
    if (which == 1) begin
      @(posedge fab_clk);
    end else begin
      @(posedge core_clk);
    end
    #0.1;
    case (which)
      0: core_rst_n = value;
      1: fab_rst_n  = value;
      default: net_rst_n = value;
    endcase
  endtask

  // Drops fab_rst_n 0.1 ns before a fab_clk edge that comes at least
  // 0.3 ns after one core_clk edge and before the next
  task automatic fab_reset_before_core_edge();
    realtime fab_edge;
    realtime core_edge;
    realtime lead;
    bit      placed;

    placed = 1'b0;
    while (!placed) begin
      @(posedge fab_clk);
      fab_edge = $realtime;
      @(posedge core_clk);
      core_edge = $realtime;
      lead      = fab_edge + FAB_PERIOD_NS - core_edge;
      if (lead > 0.3 && lead < core_period_ns - 0.3) begin
        #(lead - 0.1);
        fab_rst_n = 1'b0;
        placed    = 1'b1;
      end
    end
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    net_rst_n  = 1'b0;
    repeat (12) @(posedge fab_clk);
    pin_after_edge(2, 1'b1);
    pin_after_edge(0, 1'b1);
    pin_after_edge(1, 1'b1);
    repeat (4) @(posedge fab_clk);
    wait_ready("power-up reset");
  endtask

  // ==========================================================================
  // Port checks that run all the time
  // ==========================================================================

  bit step_window;
  bit port_checks;
  int core_reset_low;
  int fab_reset_low;
  int net_reset_low;

  initial begin
    step_window    = 1'b0;
    port_checks    = 1'b0;
    core_reset_low = 0;
    fab_reset_low  = 0;
    net_reset_low  = 0;
  end

  always @(negedge core_clk) begin
    core_reset_low = core_rst_n ? 0 : core_reset_low + 1;
    net_reset_low  = net_rst_n ? 0 : net_reset_low + 1;
    if (port_checks) begin
      if ($isunknown({force_in_ready, pos_out_valid, ring_out_valid, red_out_valid})) begin
        fail("unknown value on a core control output");
      end
      if (core_reset_low >= 4 && force_in_ready !== 1'b0) begin
        fail("force_in_ready high while the core is in reset");
      end
      if (core_reset_low >= 4 && pos_out_valid !== 1'b0) begin
        fail("pos_out_valid high while the core is in reset");
      end
      if (!step_window && force_in_ready !== 1'b0) begin
        fail("force_in_ready high with no step running");
      end
      if (!step_window && pos_out_valid !== 1'b0) begin
        fail("pos_out_valid high with no step running");
      end
      if (net_reset_low >= 4 && red_out_valid !== 1'b0) begin
        fail("red_out_valid high while the net reset is held");
      end
      if (pos_out_valid === 1'b1 && $isunknown(pos_out_data)) begin
        fail("unknown bits in a valid position word");
      end
    end
  end

  bit fab_idle_check;

  initial begin
    fab_idle_check = 1'b0;
  end

  always @(negedge fab_clk) begin
    fab_reset_low = fab_rst_n ? 0 : fab_reset_low + 1;
    if (port_checks) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
        fail("unknown value on an AHB-Lite output or irq");
      end
      if (fab_reset_low >= 4 && irq !== 1'b0) begin
        fail("irq high while the fabric is in reset");
      end
      if (fab_idle_check && fab_reset_low >= 4 && ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout low in a fabric reset with no transfer pending");
      end
    end
  end

  // ==========================================================================
  // Step
  // ==========================================================================

  // options of the next step
  int          gap_every;
  bit          random_gaps;
  int          stall_every;
  bit          random_stalls;
  int          inject_every;
  bit          check_velocities;
  bit          check_positions;
  bit          auto_chain;
  int          leftover_first;
  int          leftover_step;
  bit          hold_forces;

  // state of the running step
  int          step_running;
  logic [31:0] step_config;
  int          dropped_expected;
  realtime     start_time;
  realtime     done_time;
  int          last_cycles;
  int          last_wait;
  int          largest_cycles;

  initial begin
    gap_every        = 0;
    random_gaps      = 1'b0;
    stall_every      = 0;
    random_stalls    = 1'b0;
    inject_every     = 0;
    check_velocities = 1'b1;
    check_positions  = 1'b0;
    auto_chain       = 1'b0;
    leftover_first   = -1;
    leftover_step    = 0;
    hold_forces      = 1'b0;
    step_running     = -1;
    step_config      = '0;
    dropped_expected = 0;
    start_time       = 0;
    done_time        = 0;
    last_cycles      = 0;
    last_wait        = 0;
    largest_cycles   = 0;
    chain_next       = 0;
  end

  function automatic logic [127:0] force_of(input int index, input int atom);
    return force_word[index*atoms + atom];
  endfunction

  // Fills the force source: words left from an abandoned step first, then
  // the step's words with dropped words placed among them
  task automatic prepare_forces(input int index);
    int count;
    logic [127:0] word;

    count            = 0;
    dropped_expected = 0;
    if (leftover_first >= 0) begin
      for (int atom = leftover_first; atom < atoms; atom++) begin
        u_force.words[count] = force_of(leftover_step, atom);
        count                = count + 1;
      end
      dropped_expected = atoms - leftover_first;
      leftover_first   = -1;
    end
    for (int atom = 0; atom < atoms; atom++) begin
      if (inject_every > 0 && atom % inject_every == inject_every / 2) begin
        word                 = force_of(index, atom);
        word[104:96]         = 9'((atom + 1) % 512);
        u_force.words[count] = word;
        word                 = force_of(index, atom);
        word[105]            = ~word[105];
        u_force.words[count + 1] = word;
        count                = count + 2;
        dropped_expected     = dropped_expected + 2;
      end
      u_force.words[count] = force_of(index, atom);
      count                = count + 1;
    end
    u_force.gap_every   = gap_every;
    u_force.random_gaps = random_gaps;
    u_force.restart(count);
    if (hold_forces) begin
      u_force.enable = 1'b0;
    end
  endtask

  // Parameters, the optional prefix already queued, START and a STATUS read
  // in the cycle after it
  task automatic do_begin_step_queued(input int index, input logic [31:0] configuration);
    int start_slot;

    step_running = index;
    step_config  = configuration;
    prepare_forces(index);
    u_pos.restart();
    u_pos.stall_every   = stall_every;
    u_pos.random_stalls = random_stalls;
    step_window         = 1'b1;

    start_slot = u_ahb.q_count;
    u_ahb.push(1'b1, 1'b1, CONTROL, 32'h1, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, STATUS, 32'h0, 3'd2, 0);
    u_ahb.run();
    for (int i = 0; i < u_ahb.q_count; i++) begin
      if (u_ahb.r_resp[i]) begin
        fail($sformatf("step %0d: transfer %0d to %03h answered ERROR", index, i, u_ahb.q_addr[i]));
      end
    end
    start_time = u_ahb.r_time[start_slot];
    check_true($sformatf("step %0d: STATUS after START shows BUSY and not DONE (%02h)",
                         index, u_ahb.r_rdata[start_slot + 1]),
               u_ahb.r_rdata[start_slot + 1][BUSY] && !u_ahb.r_rdata[start_slot + 1][DONE]
               && !u_ahb.r_rdata[start_slot + 1][ABORTED] && !u_ahb.r_rdata[start_slot + 1][STALE]);
  endtask

  task automatic do_begin_step(input int index, input logic [31:0] configuration);
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, STEP_CONFIG, configuration, 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, LAMBDA, step_word[4*index + 1], 3'd2, 0);
    do_begin_step_queued(index, configuration);
  endtask

  task automatic wait_irq(input string what, input int limit);
    for (int i = 0; i < limit && irq !== 1'b1; i++) begin
      @(negedge fab_clk);
    end
    if (irq !== 1'b1) begin
      fail({"no irq: ", what});
    end
  endtask

  // Waits for the end of the step and checks everything it produced
  task automatic do_finish_step(input int index);
    logic [31:0] status;
    logic [31:0] want;
    logic [127:0] word;
    int          base;
    real         elapsed;

    wait_irq($sformatf("step %0d did not end", index), 200000);
    done_time = $realtime;

    u_ahb.clear();
    u_ahb.push(1'b1, 1'b0, STATUS, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, KE_SUM, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, RES_MAX, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, STEP_CYCLES, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, STEP_COUNTS, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, IRQ_STATUS, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, IRQ_STATUS, 32'h3, 3'd2, 0);
    run_queue("step results");
    step_window = 1'b0;

    base = 8 * index;
    want = (expect_word[base + 3][0] << ITER_CAP) | (32'h1 << DONE);
    check32($sformatf("step %0d STATUS", index), u_ahb.r_rdata[0], want);
    check32($sformatf("step %0d KE_SUM", index), u_ahb.r_rdata[1], expect_word[base + 0]);
    check32($sformatf("step %0d RES_MAX", index), u_ahb.r_rdata[2], expect_word[base + 1]);
    check32($sformatf("step %0d STEP_COUNTS", index), u_ahb.r_rdata[4],
            expect_word[base + 2] | 32'(dropped_expected));
    check32($sformatf("step %0d IRQ_STATUS", index), u_ahb.r_rdata[5], 32'h1);

    // cycles from START to done as seen outside, less the force wait
    elapsed     = (done_time - start_time) / core_period_ns;
    last_wait   = u_force.wait_cycles;
    last_cycles = int'(elapsed) - last_wait;
    if (last_cycles > largest_cycles) begin
      largest_cycles = last_cycles;
    end
    check_true($sformatf("step %0d: STEP_CYCLES %0d above the %0d cycles seen by the bench",
                         index, u_ahb.r_rdata[3], int'(elapsed) + 1),
               u_ahb.r_rdata[3] <= 32'(int'(elapsed) + 1) && u_ahb.r_rdata[3] > 32'(atoms));
    $display("step %0d of %s: %0d cycles less %0d of force wait, STEP_CYCLES %0d, iterations %0d, dropped %0d",
             index, case_name, int'(elapsed), last_wait, u_ahb.r_rdata[3],
             u_ahb.r_rdata[4][31:16], u_ahb.r_rdata[4][15:0]);

    // interrupt clear
    repeat (3) @(negedge fab_clk);
    check_true($sformatf("step %0d: irq still high after IRQ_STATUS was cleared", index), irq === 1'b0);

    // position stream
    check_true($sformatf("step %0d: %0d position words, %0d expected", index, u_pos.count, atoms),
               u_pos.count == atoms);
    for (int atom = 0; atom < atoms && atom < u_pos.count; atom++) begin
      check128($sformatf("step %0d pos_out word %0d", index, atom), u_pos.words[atom],
               stream_word[index*atoms + atom]);
    end

    // chain head with the chain enabled sends its own total
    if (auto_chain && step_config[24] && step_config[25]) begin
      do_expect_chain({step_config[19:16], 4'd1, expect_word[base + 0], expect_word[base + 1][23:0]},
                   $sformatf("step %0d chain head word", index));
      u_ahb.clear();
      u_ahb.push(1'b1, 1'b0, CHAIN_STATUS, 32'h0, 3'd2, 0);
      u_ahb.push(1'b1, 1'b0, CHAIN_KE, 32'h0, 3'd2, 0);
      u_ahb.push(1'b1, 1'b0, CHAIN_RES, 32'h0, 3'd2, 0);
      run_queue("chain registers");
      check32($sformatf("step %0d CHAIN_STATUS", index), u_ahb.r_rdata[0],
              {23'h0, 1'b1, step_config[19:16], 4'd1});
      check32($sformatf("step %0d CHAIN_KE", index), u_ahb.r_rdata[1], expect_word[base + 0]);
      check32($sformatf("step %0d CHAIN_RES", index), u_ahb.r_rdata[2], expect_word[base + 1]);
    end

    // memories through the window
    if (check_velocities) begin
      for (int atom = 0; atom < atoms; atom++) begin
        do_window_read(MEMORY_V, atom, word);
        check128($sformatf("step %0d velocity word %0d", index, atom), word,
                 vmem_word[index*atoms + atom]);
      end
    end
    if (check_positions) begin
      for (int atom = 0; atom < atoms; atom++) begin
        do_window_read(MEMORY_P, atom, word);
        check128($sformatf("step %0d position word %0d", index, atom), word,
                 {init_pos[atom][127:96], stream_word[index*atoms + atom][95:0]});
      end
    end
    step_running = -1;
  endtask

  task automatic run_step(input int index);
    begin_step(index, step_word[4*index]);
    finish_step(index);
  endtask

  // ==========================================================================
  // Chain words
  // ==========================================================================

  task automatic do_expect_chain(input logic [63:0] want, input string what);
    for (int i = 0; i < 4000 && u_chain.seen_count <= chain_next; i++) begin
      @(negedge core_clk);
    end
    checks = checks + 1;
    if (u_chain.seen_count <= chain_next) begin
      fail({"no chain word: ", what});
    end else begin
      if (u_chain.seen_word[chain_next] !== want) begin
        fail($sformatf("%s: red_out %016h, expected %016h", what, u_chain.seen_word[chain_next], want));
      end
      chain_next = chain_next + 1;
    end
  endtask

  task automatic do_check_chain_registers(input logic valid, input logic [63:0] want, input string what);
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b0, CHAIN_STATUS, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, CHAIN_KE, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, CHAIN_RES, 32'h0, 3'd2, 0);
    run_queue("chain registers");
    if (valid) begin
      check32({what, " CHAIN_STATUS"}, u_ahb.r_rdata[0], {23'h0, 1'b1, want[63:60], want[59:56]});
      check32({what, " CHAIN_KE"}, u_ahb.r_rdata[1], want[55:24]);
      check32({what, " CHAIN_RES"}, u_ahb.r_rdata[2], {8'h0, want[23:0]});
    end else begin
      check32({what, " CHAIN_STATUS"}, u_ahb.r_rdata[0], 32'h0);
    end
  endtask

  // ==========================================================================
  // Bench services
  // ==========================================================================

  // The long bench tasks run in this one process and are called through
  // short wrappers, because the simulator copies a task into every place
  // that calls it. A service never calls a wrapper.
  localparam int SV_REG_EXPECT      = 1;
  localparam int SV_WAIT_READY      = 2;
  localparam int SV_PARAMETERS      = 3;
  localparam int SV_WINDOW_WRITE    = 4;
  localparam int SV_WINDOW_READ     = 5;
  localparam int SV_LOAD_ATOMS      = 6;
  localparam int SV_LOAD_MEMORIES   = 7;
  localparam int SV_BEGIN_QUEUED    = 8;
  localparam int SV_BEGIN_STEP      = 9;
  localparam int SV_FINISH_STEP     = 10;
  localparam int SV_EXPECT_CHAIN    = 11;
  localparam int SV_CHAIN_REGISTERS = 12;
  localparam int SV_EXPECT_STATUS   = 13;
  localparam int SV_CHECK_MASK      = 14;

  int           sv_op;
  logic [11:0]  sv_address;
  logic [31:0]  sv_word;
  logic [31:0]  sv_mask;
  logic [1:0]   sv_memory;
  int           sv_index;
  logic [127:0] sv_data;
  logic [63:0]  sv_chain;
  logic         sv_valid;
  string        sv_text;

  initial begin
    sv_op      = 0;
    sv_address = '0;
    sv_word    = '0;
    sv_mask    = '0;
    sv_memory  = '0;
    sv_index   = 0;
    sv_data    = '0;
    sv_chain   = '0;
    sv_valid   = 1'b0;
    sv_text    = "";
    forever begin
      wait (sv_op != 0);
      case (sv_op)
        SV_REG_EXPECT:      do_reg_expect(sv_address, sv_word, sv_text);
        SV_WAIT_READY:      do_wait_ready(sv_text);
        SV_PARAMETERS:      do_program_parameters();
        SV_WINDOW_WRITE:    do_window_write(sv_memory, sv_index, sv_data);
        SV_WINDOW_READ:     do_window_read(sv_memory, sv_index, sv_data);
        SV_LOAD_ATOMS:      do_load_atoms(sv_index);
        SV_LOAD_MEMORIES:   do_load_memories();
        SV_BEGIN_QUEUED:    do_begin_step_queued(sv_index, sv_word);
        SV_BEGIN_STEP:      do_begin_step(sv_index, sv_word);
        SV_FINISH_STEP:     do_finish_step(sv_index);
        SV_EXPECT_CHAIN:    do_expect_chain(sv_chain, sv_text);
        SV_CHAIN_REGISTERS: do_check_chain_registers(sv_valid, sv_chain, sv_text);
        SV_EXPECT_STATUS:   do_expect_status(sv_mask[7:0], sv_word[7:0], sv_text);
        SV_CHECK_MASK:      do_check_mask(sv_address, sv_mask, sv_text);
        default:            fail("unknown bench service");
      endcase
      sv_op = 0;
    end
  end

  task automatic call(input int op);
    sv_op = op;
    wait (sv_op == 0);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    sv_address = address;
    sv_word    = want;
    sv_text    = what;
    call(SV_REG_EXPECT);
  endtask

  task automatic wait_ready(input string where);
    sv_text = where;
    call(SV_WAIT_READY);
  endtask

  task automatic program_parameters();
    call(SV_PARAMETERS);
  endtask

  task automatic window_write(input logic [1:0] memory, input int index, input logic [127:0] data);
    sv_memory = memory;
    sv_index  = index;
    sv_data   = data;
    call(SV_WINDOW_WRITE);
  endtask

  task automatic window_read(input logic [1:0] memory, input int index, output logic [127:0] data);
    sv_memory = memory;
    sv_index  = index;
    call(SV_WINDOW_READ);
    data = sv_data;
  endtask

  task automatic load_atoms(input int after_step);
    sv_index = after_step;
    call(SV_LOAD_ATOMS);
  endtask

  task automatic load_memories();
    call(SV_LOAD_MEMORIES);
  endtask

  task automatic begin_step_queued(input int index, input logic [31:0] configuration);
    sv_index = index;
    sv_word  = configuration;
    call(SV_BEGIN_QUEUED);
  endtask

  task automatic begin_step(input int index, input logic [31:0] configuration);
    sv_index = index;
    sv_word  = configuration;
    call(SV_BEGIN_STEP);
  endtask

  task automatic finish_step(input int index);
    sv_index = index;
    call(SV_FINISH_STEP);
  endtask

  task automatic expect_chain(input logic [63:0] want, input string what);
    sv_chain = want;
    sv_text  = what;
    call(SV_EXPECT_CHAIN);
  endtask

  task automatic check_chain_registers(input logic valid, input logic [63:0] want, input string what);
    sv_valid = valid;
    sv_chain = want;
    sv_text  = what;
    call(SV_CHAIN_REGISTERS);
  endtask

  task automatic expect_status(input logic [7:0] mask, input logic [7:0] want, input string what);
    sv_mask = {24'h0, mask};
    sv_word = {24'h0, want};
    sv_text = what;
    call(SV_EXPECT_STATUS);
  endtask

  task automatic check_mask(input logic [11:0] address, input logic [31:0] mask, input string what);
    sv_address = address;
    sv_mask    = mask;
    sv_text    = what;
    call(SV_CHECK_MASK);
  endtask

  // ==========================================================================
  // Common set-up of a run
  // ==========================================================================

  task automatic bring_up(input string name);
    load_case(name);
    reset_all();
    port_checks      = 1'b1;
    u_chain.record   = 1'b1;
    u_pos.check_hold = 1'b1;
    program_parameters();
    load_memories();
  endtask

  task automatic next_case(input string name);
    load_case(name);
    program_parameters();
    load_memories();
  endtask

  // ==========================================================================
  // Helpers of the runs
  // ==========================================================================

  task automatic wait_forces(input int count);
    for (int i = 0; i < 400000 && u_force.sent < count; i++) begin
      @(negedge core_clk);
    end
    if (u_force.sent < count) begin
      fail($sformatf("only %0d force words taken, %0d expected", u_force.sent, count));
    end
  endtask

  task automatic wait_slot(input int slot);
    for (int i = 0; i < 100000 && !u_ahb.r_done[slot]; i++) begin
      @(negedge fab_clk);
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Reads STATUS and compares the fields that the mask selects
  task automatic do_expect_status(input logic [7:0] mask, input logic [7:0] want, input string what);
    logic [31:0] status;
    reg_read(STATUS, status);
    checks = checks + 1;
    if ((status[7:0] & mask) !== (want & mask) || status[31:8] !== 24'h0) begin
      fail($sformatf("%s: STATUS %02h, expected %02h under mask %02h", what, status, want, mask));
    end
  endtask

  // A transfer that met a reset ends with OKAY only if it ended before the
  // reset reached the register block, three cycles after the pin at most,
  // and otherwise with ERROR after the reset ended
  task automatic expect_met_reset(input int slot, input realtime asserted, input realtime released,
                                  input string what);
    checks = checks + 1;
    if (!u_ahb.r_done[slot]) begin
      fail({what, " never ended"});
    end else if (u_ahb.r_resp[slot] === 1'b0 && u_ahb.r_time[slot] > asserted + 3.0 * FAB_PERIOD_NS) begin
      fail({what, " ended with OKAY after the reset had reached the register block"});
    end else if (u_ahb.r_resp[slot] === 1'b1 && released > 0 && u_ahb.r_time[slot] < released) begin
      fail({what, " answered ERROR before the reset ended"});
    end else if (u_ahb.r_resp[slot]) begin
      $display("%s: ERROR after the reset", what);
    end else begin
      $display("%s: OKAY before the reset acted", what);
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // The stated load with pos_out_ready high and force words offered every
  // cycle. Velocities are read back after every step, positions after the
  // last, and the largest step less its force wait is the figure.
  task automatic run_workload();
    watchdog_ns = 4.0e5;
    bring_up("workload");
    u_ring.density = 2;
    u_ring.enable  = 1'b1;
    u_ring.check   = 1'b1;
    auto_chain     = 1'b1;
    for (int index = 0; index < steps; index++) begin
      check_positions = (index == steps - 1);
      run_step(index);
      check_true($sformatf("step %0d took %0d cycles, above the specification's 3,300", index, last_cycles),
                 last_cycles <= 3300);
    end
    $display("FIGURE step_cycles %0d", largest_cycles);
  endtask

  // ==========================================================================
  // Run: registers, window and errors
  // ==========================================================================

  task automatic do_check_mask(input logic [11:0] address, input logic [31:0] mask, input string what);
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, address, 32'hFFFF_FFFF, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, address, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, address, 32'hA5C3_5A3C, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, address, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, address, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, address, 32'h0, 3'd2, 0);
    run_queue(what);
    check32({what, " after all ones"}, u_ahb.r_rdata[1], mask);
    check32({what, " after a pattern"}, u_ahb.r_rdata[3], 32'hA5C3_5A3C & mask);
    check32({what, " after zero"}, u_ahb.r_rdata[5], 32'h0);
  endtask

  task automatic run_registers();
    logic [31:0]  value;
    logic [127:0] word;
    logic [127:0] first;
    logic [127:0] second;
    logic [11:0]  unmapped [16];
    logic [11:0]  read_only [12];
    int           last;

    watchdog_ns = 8.0e4;
    load_case("small");
    last = atoms - 1;

    // power-up, with accesses while the command path comes up
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    net_rst_n  = 1'b0;
    repeat (12) @(posedge fab_clk);
    pin_after_edge(2, 1'b1);
    pin_after_edge(0, 1'b1);
    pin_after_edge(1, 1'b1);
    port_checks      = 1'b1;
    u_chain.record   = 1'b1;
    u_pos.check_hold = 1'b1;
    repeat (6) @(posedge fab_clk);
    expect_status(8'hC1, 8'h41, "bring-up");
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START during bring-up");
    u_ahb.expect_error(1'b1, WIN_CMD, window_command(1'b0, MEMORY_P, 0), 3'd2,
                       "window command during bring-up");
    reg_write(TOL, 32'h55);
    wait_ready("power-up reset");

    // reset values
    expect_status(8'hFF, 8'h00, "after bring-up");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    reg_expect(KE_SUM, 32'h0, "KE_SUM reset");
    reg_expect(RES_MAX, 32'h0, "RES_MAX reset");
    reg_expect(STEP_CYCLES, 32'h0, "STEP_CYCLES reset");
    reg_expect(STEP_COUNTS, 32'h0, "STEP_COUNTS reset");
    reg_expect(CHAIN_STATUS, 32'h0, "CHAIN_STATUS reset");
    reg_expect(CHAIN_KE, 32'h0, "CHAIN_KE reset");
    reg_expect(CHAIN_RES, 32'h0, "CHAIN_RES reset");
    reg_expect(WIN_CMD, 32'h0, "WIN_CMD reset");
    reg_expect(CONTROL, 32'h0, "CONTROL read");
    reg_expect(STEP_CONFIG, 32'h0, "STEP_CONFIG reset");
    reg_expect(LAMBDA, 32'h0040_0000, "LAMBDA reset");
    reg_expect(DT_Q, 32'h0, "DT_Q reset");
    reg_expect(INV_DT, 32'h0, "INV_DT reset");
    reg_expect(TOL, 32'h55, "TOL written during bring-up");
    reg_expect(WATER, 32'h0, "WATER reset");
    reg_expect(GROUP, 32'h0, "GROUP reset");
    for (int i = 0; i < 16; i++) begin
      reg_expect(KC + 12'(4 * i), 32'h0, $sformatf("KC%0d reset", i));
      reg_expect(HALF_MASS + 12'(4 * i), 32'h0, $sformatf("HALF_MASS%0d reset", i));
    end
    for (int i = 0; i < 6; i++) begin
      reg_expect(SETTLE_P + 12'(4 * i), 32'h0, $sformatf("SETTLE_P%0d reset", i));
    end

    // writable bits, each read right behind its write
    check_mask(STEP_CONFIG, 32'h030F_13FF, "STEP_CONFIG");
    check_mask(LAMBDA, 32'h00FF_FFFF, "LAMBDA");
    check_mask(DT_Q, 32'h0000_FFFF, "DT_Q");
    check_mask(INV_DT, 32'h00FF_FFFF, "INV_DT");
    check_mask(TOL, 32'h00FF_FFFF, "TOL");
    check_mask(WATER, 32'h01FF_00FF, "WATER");
    check_mask(GROUP, 32'h01FF_00FF, "GROUP");
    for (int i = 0; i < 16; i++) begin
      check_mask(KC + 12'(4 * i), 32'h00FF_FFFF, $sformatf("KC%0d", i));
      check_mask(HALF_MASS + 12'(4 * i), 32'h0000_FFFF, $sformatf("HALF_MASS%0d", i));
    end
    for (int i = 0; i < 6; i++) begin
      check_mask(SETTLE_P + 12'(4 * i), 32'hFFFF_FFFF, $sformatf("SETTLE_P%0d", i));
    end
    for (int i = 0; i < 4; i++) begin
      check_mask(WIN_DATA + 12'(4 * i), 32'hFFFF_FFFF, $sformatf("WIN_DATA%0d", i));
    end
    check_mask(IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE");

    // unmapped offsets
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h044, 12'h04C, 12'h070, 12'h0FC, 12'h11C,
                 12'h13C, 12'h1D8, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hC00, 12'hFFC};
    foreach (unmapped[i]) begin
      u_ahb.expect_error(1'b0, unmapped[i], 32'h0, 3'd2, $sformatf("read of unmapped %03h", unmapped[i]));
      u_ahb.expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, 3'd2,
                         $sformatf("write of unmapped %03h", unmapped[i]));
    end

    // writes to read-only registers
    read_only = '{STATUS, KE_SUM, RES_MAX, STEP_CYCLES, STEP_COUNTS, CHAIN_STATUS, CHAIN_KE,
                  CHAIN_RES, WIN_RDATA, WIN_RDATA + 12'h4, WIN_RDATA + 12'h8, WIN_RDATA + 12'hC};
    foreach (read_only[i]) begin
      u_ahb.expect_error(1'b1, read_only[i], 32'hFFFF_FFFF, 3'd2,
                         $sformatf("write of read-only %03h", read_only[i]));
    end
    expect_status(8'hFF, 8'h00, "after writes to STATUS");
    reg_expect(KE_SUM, 32'h0, "KE_SUM after a refused write");
    reg_expect(CHAIN_STATUS, 32'h0, "CHAIN_STATUS after a refused write");

    // transfers that are not words
    reg_write(LAMBDA, 32'h0012_3456);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        u_ahb.expect_error(1'b1, LAMBDA, 32'h00FE_DCBA, 3'(size), $sformatf("write of size %0d", size));
        u_ahb.expect_error(1'b0, STATUS, 32'h0, 3'(size), $sformatf("read of size %0d", size));
      end
    end
    reg_expect(LAMBDA, 32'h0012_3456, "LAMBDA after refused writes");
    reg_write(CONTROL, 32'h0);
    expect_status(8'hFF, 8'h00, "after a write of 0 to CONTROL");
    reg_write(CONTROL, 32'h2);
    expect_status(8'hFF, 8'h00, "after RELOADED with STALE clear");
    reg_expect(CONTROL, 32'h0, "CONTROL read after RELOADED");

    // START refused for its parameters
    reg_write(WATER, 32'h0);
    reg_write(GROUP, 32'h0);
    reg_write(STEP_CONFIG, 32'h0);
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START with ATOM_COUNT 0");
    reg_write(STEP_CONFIG, 32'd513);
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START with ATOM_COUNT 513");
    reg_write(STEP_CONFIG, 32'd512);
    reg_write(WATER, {7'h0, 9'd57, 8'h0, 8'd200});
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START with WATER past TOPO");
    reg_write(WATER, {7'h0, 9'd56, 8'h0, 8'd200});
    reg_write(GROUP, {7'h0, 9'd2, 8'h0, 8'd255});
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START with GROUP past TOPO");
    reg_write(GROUP, {7'h0, 9'd256, 8'h0, 8'd1});
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START with 256 groups from entry 1");
    expect_status(8'hFF, 8'h00, "after refused STARTs");

    // window commands out of range
    u_ahb.expect_error(1'b1, WIN_CMD, window_command(1'b0, MEMORY_TOPO, 256), 3'd2, "TOPO read 256");
    u_ahb.expect_error(1'b1, WIN_CMD, window_command(1'b1, MEMORY_TOPO, 300), 3'd2, "TOPO write 300");
    u_ahb.expect_error(1'b1, WIN_CMD, window_command(1'b0, MEMORY_BPAR, 64), 3'd2, "BPAR read 64");
    u_ahb.expect_error(1'b1, WIN_CMD, window_command(1'b1, MEMORY_BPAR, 511), 3'd2, "BPAR write 511");
    expect_status(8'hFF, 8'h00, "after refused window commands");

    // memories, with the last atom's velocity word left wrong for now
    program_parameters();
    load_memories();
    window_write(MEMORY_V, last, 128'h0);

    // window read back, and zeros above TOPO and BPAR entries
    for (int atom = 0; atom < 4; atom++) begin
      window_read(MEMORY_P, atom, word);
      check128($sformatf("P word %0d", atom), word, init_pos[atom]);
      window_read(MEMORY_V, atom, word);
      check128($sformatf("V word %0d", atom), word, init_vel[atom]);
    end
    for (int entry = 0; entry < topo_count; entry++) begin
      window_read(MEMORY_TOPO, entry, word);
      check128($sformatf("TOPO entry %0d", entry), word, {64'h0, topo_word[entry]});
    end
    for (int entry = 0; entry < bpar_count; entry++) begin
      window_read(MEMORY_BPAR, entry, word);
      check128($sformatf("BPAR entry %0d", entry), word, {96'h0, bpar_word[entry]});
    end
    reg_expect(WIN_CMD, window_command(1'b0, MEMORY_BPAR, bpar_count - 1), "WIN_CMD read back");

    // a P write keeps the atom's V word
    window_write(MEMORY_P, 3, {32'h0000_0003, 96'h1111_2222_3333_4444_5555_6666});
    window_read(MEMORY_V, 3, word);
    check128("V word after a P write", word, init_vel[3]);
    window_read(MEMORY_P, 3, word);
    check128("P word written", word, {32'h0000_0003, 96'h1111_2222_3333_4444_5555_6666});
    window_write(MEMORY_P, 3, init_pos[3]);

    // data written behind an outstanding window write
    first  = 128'hF0F0_0001_1234_5678_9ABC_DEF0_0F0F_1111;
    second = 128'h0F0F_0002_8765_4321_0FED_CBA9_F0F0_2222;
    u_ahb.clear();
    push_window_write(MEMORY_P, 5, first);
    push_window_write(MEMORY_P, 6, second);
    run_queue("window writes back to back");
    window_read(MEMORY_P, 5, word);
    check128("first of two window writes", word, first);
    window_read(MEMORY_P, 6, word);
    check128("second of two window writes", word, second);
    window_write(MEMORY_P, 5, init_pos[5]);
    window_write(MEMORY_P, 6, init_pos[6]);

    // WIN_RDATA keeps the previous read's data while a read is outstanding
    window_read(MEMORY_P, 7, word);
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, WIN_CMD, window_command(1'b0, MEMORY_P, 8), 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, WIN_RDATA, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, STATUS, 32'h0, 3'd2, 0);
    run_queue("read behind a window read");
    check32("WIN_RDATA0 while a read is outstanding", u_ahb.r_rdata[1], init_pos[7][31:0]);
    check_true("WIN_BUSY while a window read is outstanding", u_ahb.r_rdata[2][WIN_BUSY] === 1'b1);
    window_read(MEMORY_P, 8, word);
    check128("P word 8", word, init_pos[8]);

    // last memory word and START back to back, STATUS in the cycle after
    // START, and parameter writes and refused commands during the step
    check_positions   = 1'b1;
    u_force.enable    = 1'b0;
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, STEP_CONFIG, step_word[0], 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, LAMBDA, step_word[1], 3'd2, 0);
    push_window_write(MEMORY_V, last, init_vel[last]);
    hold_forces = 1'b1;
    begin_step_queued(0, step_word[0]);
    hold_forces = 1'b0;
    expect_status(8'hFF, 8'h01, "during a step");
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, LAMBDA, step_word[5], 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, LAMBDA, 32'h0, 3'd2, 0);
    run_queue("parameter write during a step");
    check32("LAMBDA read behind its write", u_ahb.r_rdata[1], step_word[5]);
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START during a step");
    reg_write(WIN_DATA, 32'hDEAD_BEEF);
    u_ahb.expect_error(1'b1, WIN_CMD, window_command(1'b1, MEMORY_P, 0), 3'd2,
                       "window write during a step");
    u_ahb.expect_error(1'b1, WIN_CMD, window_command(1'b0, MEMORY_V, 1), 3'd2,
                       "window read during a step");
    expect_status(8'hFF, 8'h01, "after refused commands during a step");
    u_force.enable = 1'b1;
    finish_step(0);

    // interrupt masked, then enabled
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(IRQ_STATUS, 32'h0);
    begin_step(1, step_word[4]);
    for (int i = 0; i < 20000; i++) begin
      reg_read(STATUS, value);
      if (value[DONE]) begin
        break;
      end
    end
    check_true("DONE after a step with the interrupt masked", value[DONE] === 1'b1);
    repeat (3) @(negedge fab_clk);
    check_true("irq low while IRQ_ENABLE is clear", irq === 1'b0);
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after a write of 0");
    reg_write(IRQ_ENABLE, 32'h1);
    repeat (2) @(negedge fab_clk);
    check_true("irq high one cycle after IRQ_ENABLE", irq === 1'b1);
    finish_step(1);
    reg_write(IRQ_ENABLE, 32'h3);

    // core in reset: START and window refused, parameters taken
    pin_after_edge(0, 1'b0);
    repeat (6) @(posedge fab_clk);
    expect_status(8'hA7, 8'h22, "core in reset");
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START with the core in reset");
    u_ahb.expect_error(1'b1, WIN_CMD, window_command(1'b0, MEMORY_P, 0), 3'd2,
                       "window command with the core in reset");
    reg_write(LAMBDA, step_word[9]);
    pin_after_edge(0, 1'b1);
    wait_ready("core reset");
    reg_expect(LAMBDA, step_word[9], "LAMBDA written in core reset");
    expect_status(8'hFF, 8'h02, "after a core reset with no step");

    // the parameter written in reset reaches the core at bring-up
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, STEP_CONFIG, step_word[8], 3'd2, 0);
    begin_step_queued(2, step_word[8]);
    finish_step(2);
  endtask

  // ==========================================================================
  // Run: each reset alone
  // ==========================================================================

  task automatic run_resets();
    logic [31:0]  value;
    logic [127:0] word;
    logic [63:0]  chain;
    realtime      asserted;
    realtime      released;

    watchdog_ns = 1.0e5;
    bring_up("small");
    u_ring.density = 3;
    u_ring.enable  = 1'b1;
    u_ring.check   = 1'b1;
    run_step(0);

    // core reset in phase 1, with a parameter write waiting for the path
    random_gaps = 1'b1;
    begin_step(1, step_word[4]);
    wait_forces(atoms / 2);
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, LAMBDA, 32'h0012_3456, 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, LAMBDA, step_word[5], 3'd2, 0);
    asserted = 0;
    fork
      u_ahb.run();
      begin
        wait_slot(0);
        @(posedge fab_clk);
        #0.1;
        core_rst_n = 1'b0;
        asserted   = $realtime;
      end
    join
    check_true("parameter writes around a core reset end with OKAY",
               u_ahb.r_resp[0] === 1'b0 && u_ahb.r_resp[1] === 1'b0);
    wait_core_cycles(4);
    step_window = 1'b0;
    repeat (6) @(posedge fab_clk);
    expect_status(8'hAF, 8'hA4, "core reset during a step");
    reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after an abandoned step");
    check_true("irq high for ABORTED", irq === 1'b1);
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START in core reset");
    u_ahb.expect_error(1'b1, WIN_CMD, window_command(1'b0, MEMORY_P, 1), 3'd2, "WIN_CMD in core reset");
    reg_write(INV_DT, config_word[7]);
    chain = {4'd3, 4'd2, 32'h0000_1234, 24'h00_0456};
    u_chain.send(chain);
    expect_chain(chain, "chain word passed during a core reset");

    // access and stream word in the first cycle after the release
    @(posedge fab_clk);
    #0.1;
    core_rst_n = 1'b1;
    reg_read(STATUS, value);
    check_true($sformatf("STATUS just after core reset shows it (%02h)", value),
               value[CORE_RESET] || value[SYNC]);
    wait_ready("core reset in a step");
    expect_status(8'hFF, 8'h84, "after an abandoned step");
    reg_expect(LAMBDA, step_word[5], "LAMBDA written while the core went into reset");
    reg_write(IRQ_STATUS, 32'h2);

    // START refused while STALE, also with RELOADED in the same write
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START while STALE");
    u_ahb.expect_error(1'b1, CONTROL, 32'h3, 3'd2, "START and RELOADED while STALE");
    expect_status(8'hFF, 8'h84, "refused STARTs keep STALE");

    // The host reloads the atoms through the window, which STALE does not
    // refuse, with the last word left wrong. The right word, RELOADED and
    // START then go back to back, so the step must see the window write, and
    // the words left on the stream are dropped.
    random_gaps    = 1'b0;
    load_atoms(0);
    window_write(MEMORY_V, atoms - 1, 128'h0);
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START after the reload, before RELOADED");
    leftover_first = u_force.sent;
    leftover_step  = 1;
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, STEP_CONFIG, step_word[4], 3'd2, 0);
    push_window_write(MEMORY_V, atoms - 1, vmem_word[atoms - 1]);
    u_ahb.push(1'b1, 1'b1, CONTROL, 32'h2, 3'd2, 0);
    begin_step_queued(1, step_word[4]);
    finish_step(1);

    // fabric reset while a window read holds the path and a parameter write
    // waits for it
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, WIN_CMD, window_command(1'b0, MEMORY_P, 9), 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, DT_Q, config_word[6], 3'd2, 0);
    asserted = 0;
    released = 0;
    fork
      u_ahb.run();
      begin
        wait_slot(0);
        #0.1;
        fab_rst_n = 1'b0;
        asserted  = $realtime;
        repeat (8) @(posedge fab_clk);
        #0.1;
        fab_rst_n = 1'b1;
        released  = $realtime;
      end
    join
    check_true("window read before a fabric reset ends with OKAY", u_ahb.r_resp[0] === 1'b0);
    expect_met_reset(1, asserted, released, "parameter write behind a window read in a fabric reset");
    repeat (4) @(posedge fab_clk);
    wait_ready("fabric reset with a window read");
    expect_status(8'hFF, 8'h00, "after a fabric reset with no step");
    program_parameters();
    window_read(MEMORY_P, 9, word);
    check128("P word 9 after a fabric reset", word,
             {init_pos[9][127:96], stream_word[1*atoms + 9][95:0]});

    // fabric reset in phase 1, with a parameter write waiting for the path
    random_gaps = 1'b1;
    begin_step(2, step_word[8]);
    wait_forces(atoms / 3);
    u_force.enable = 1'b0;
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, DT_Q, config_word[6], 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, TOL, config_word[8], 3'd2, 0);
    asserted = 0;
    released = 0;
    fork
      u_ahb.run();
      begin
        wait_slot(0);
        @(posedge fab_clk);
        #0.1;
        fab_rst_n = 1'b0;
        asserted  = $realtime;
        repeat (10) @(posedge fab_clk);
        #0.1;
        fab_rst_n = 1'b1;
        released  = $realtime;
      end
    join
    check_true("first parameter write before a fabric reset ends with OKAY", u_ahb.r_resp[0] === 1'b0);
    expect_met_reset(1, asserted, released, "parameter write waiting in a fabric reset");
    repeat (4) @(posedge fab_clk);
    wait_ready("fabric reset in a step");
    expect_status(8'hFF, 8'h01, "step still running after a fabric reset");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a fabric reset");
    reg_expect(LAMBDA, 32'h0040_0000, "LAMBDA after a fabric reset");
    reg_expect(STEP_CONFIG, 32'h0, "STEP_CONFIG after a fabric reset");
    reg_expect(TOL, 32'h0, "TOL after a fabric reset");
    reg_expect(KE_SUM, 32'h0, "KE_SUM after a fabric reset");
    reg_write(IRQ_ENABLE, 32'h3);
    random_gaps        = 1'b0;
    u_force.random_gaps = 1'b0;
    u_force.enable     = 1'b1;
    finish_step(2);
    program_parameters();

    // fabric reset over the end of a step, with no transfer pending, and an
    // access in the first cycle after it
    begin_step(3, step_word[12]);
    repeat (4) @(posedge fab_clk);
    fab_idle_check = 1'b1;
    pin_after_edge(1, 1'b0);
    for (int i = 0; i < 200000 && u_pos.count < atoms; i++) begin
      @(negedge core_clk);
    end
    wait_core_cycles(200);
    fab_idle_check = 1'b0;
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
    u_ahb.expect_error(1'b1, IRQ_ENABLE, 32'h3, 3'd2, "access in the first cycle after a fabric reset");
    wait_ready("fabric reset over a step end");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the refused write");
    expect_status(8'hFF, 8'h02, "step that ended in a fabric reset");
    reg_write(IRQ_ENABLE, 32'h3);
    finish_step(3);
    program_parameters();

    // Core reset asserted as a fabric reset in phase 1 ends. Both resets
    // reach each domain at the same edges, so they never overlap and the
    // core never reports its run state, and the step counts as aborted.
    begin_step(4, step_word[16]);
    wait_forces(atoms / 3);
    pin_after_edge(1, 1'b0);
    repeat (10) @(posedge fab_clk);
    @(posedge fab_clk);
    #0.1;
    fab_rst_n  = 1'b1;
    core_rst_n = 1'b0;
    wait_core_cycles(4);
    step_window = 1'b0;
    repeat (8) @(posedge fab_clk);
    expect_status(8'hAF, 8'hA4, "core reset before the run state after a fabric reset");
    reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after a step aborted at bring-up");
    pin_after_edge(0, 1'b1);
    wait_ready("core reset after a fabric reset in a step");
    expect_status(8'hFF, 8'h84, "after a step aborted at bring-up");
    reg_write(IRQ_STATUS, 32'h2);
    program_parameters();
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START while STALE after a bring-up abort");
    load_atoms(3);
    reg_write(CONTROL, 32'h2);
    leftover_first = u_force.sent;
    leftover_step  = 4;

    // net reset with a chain total held, then in phase 1
    begin_step(4, step_word[16] | (32'h1 << 25));
    finish_step(4);
    pin_after_edge(2, 1'b0);
    wait_core_cycles(6);
    u_chain.send({4'd4, 4'd2, 32'h0000_0007, 24'h00_0009});
    wait_core_cycles(14);
    expect_status(8'hFF, 8'h02, "net reset");
    @(posedge fab_clk);
    #0.1;
    net_rst_n = 1'b1;
    reg_expect(KE_SUM, expect_word[32], "KE_SUM read in the first cycle after a net reset");
    wait_core_cycles(10);
    check_true("chain word sent in a net reset came out", u_chain.seen_count == chain_next);
    chain = {4'd4, 4'd2, 32'h0000_0007, 24'h00_0009};
    u_chain.send(chain);
    expect_chain({4'd4, 4'd3, 32'(7 + expect_word[32]),
                  (expect_word[33][23:0] > 24'd9) ? expect_word[33][23:0] : 24'd9},
                 "held total combined after a net reset");

    begin_step(5, step_word[20]);
    wait_forces(atoms / 4);
    pin_after_edge(2, 1'b0);
    wait_core_cycles(16);
    pin_after_edge(2, 1'b1);
    finish_step(5);

    // core reset with a window read outstanding and a window command waiting
    u_ahb.clear();
    u_ahb.push(1'b1, 1'b1, WIN_CMD, window_command(1'b0, MEMORY_P, 5), 3'd2, 0);
    u_ahb.push(1'b1, 1'b1, WIN_CMD, window_command(1'b0, MEMORY_P, 6), 3'd2, 0);
    asserted = 0;
    fork
      begin
        u_ahb.run();
        expect_status(8'hB0, 8'h20, "window read abandoned in core reset");
      end
      begin
        wait_slot(0);
        @(posedge fab_clk);
        #0.1;
        core_rst_n = 1'b0;
        asserted   = $realtime;
        repeat (12) @(posedge fab_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
    join
    expect_met_reset(1, asserted, 0, "window command waiting in a core reset");
    wait_ready("core reset with a window read");
    window_read(MEMORY_P, 5, word);
    check128("P word 5 after an abandoned read", word,
             {init_pos[5][127:96], stream_word[5*atoms + 5][95:0]});
    reg_write(IRQ_STATUS, 32'h3);
    run_step(6);
  endtask

  // ==========================================================================
  // Run: streams
  // ==========================================================================

  task automatic run_stream();
    int plain;
    int gapped;
    int gaps;

    watchdog_ns = 3.5e5;
    bring_up("workload");
    check_velocities = 1'b0;
    auto_chain       = 1'b1;

    // pos_out_ready high, no gaps
    run_step(0);
    run_step(1);
    plain = last_cycles;

    // the same step again with one-cycle gaps after every word, and words for
    // a wrong atom or parity among them
    load_atoms(0);
    gap_every    = 1;
    inject_every = 64;
    run_step(1);
    gapped       = last_cycles;
    gaps         = last_wait;
    gap_every    = 0;
    inject_every = 0;
    $display("step cycles without gaps %0d, with one-cycle gaps %0d (%0d cycles of force wait excluded)",
             plain, gapped, gaps);
    check_true($sformatf("one-cycle gaps cost %0d cycles beyond the force wait and the dropped words",
                         gapped - plain - 16),
               gapped <= plain + gaps + 16 + 8);

    // back-pressure on pos_out and random gaps
    random_stalls = 1'b1;
    random_gaps   = 1'b1;
    run_step(2);
    check_true("pos_out saw back-pressure", u_pos.stalled_cycles > 0);
    random_stalls = 1'b0;
    random_gaps   = 1'b0;

    // core reset after force word 200, atoms reloaded, step repeated
    begin_step(3, step_word[12]);
    wait_forces(200);
    pin_after_edge(0, 1'b0);
    wait_core_cycles(4);
    step_window = 1'b0;
    repeat (8) @(posedge fab_clk);
    pin_after_edge(0, 1'b1);
    wait_ready("core reset in the force stream");
    expect_status(8'hFF, 8'h84, "after a core reset in the force stream");
    reg_write(IRQ_STATUS, 32'h2);

    // a fabric reset alone keeps STALE, and START stays refused until the
    // reload is acknowledged
    pin_after_edge(1, 1'b0);
    repeat (8) @(posedge fab_clk);
    pin_after_edge(1, 1'b1);
    repeat (4) @(posedge fab_clk);
    wait_ready("fabric reset with STALE set");
    expect_status(8'hFF, 8'h80, "fabric reset alone keeps STALE");
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START while STALE after a fabric reset");
    program_parameters();
    load_atoms(2);
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START after the reload, before RELOADED");
    reg_write(CONTROL, 32'h2);
    expect_status(8'hFF, 8'h00, "RELOADED clears STALE");
    leftover_first   = u_force.sent;
    leftover_step    = 3;
    check_velocities = 1'b1;
    check_positions  = 1'b1;
    run_step(3);
  endtask

  // ==========================================================================
  // Run: SHAKE/RATTLE
  // ==========================================================================

  task automatic run_shake();
    watchdog_ns = 3.5e5;
    check_positions = 1'b1;
    bring_up("shake_hazards");
    for (int index = 0; index < steps; index++) begin
      run_step(index);
    end
    next_case("shake_cap");
    for (int index = 0; index < steps; index++) begin
      run_step(index);
    end
    next_case("rigid_pair");
    for (int index = 0; index < steps; index++) begin
      run_step(index);
    end
    check_positions = 1'b0;
    next_case("shake_capacity");
    for (int index = 0; index < steps; index++) begin
      run_step(index);
    end
  endtask

  // ==========================================================================
  // Run: rounding and saturation
  // ==========================================================================

  task automatic run_arith();
    watchdog_ns = 2.0e5;
    check_positions = 1'b1;
    bring_up("integrator_edges");
    for (int index = 0; index < steps; index++) begin
      run_step(index);
    end
    next_case("scale_ties");
    for (int index = 0; index < steps; index++) begin
      run_step(index);
    end
    next_case("energy_saturation");
    for (int index = 0; index < steps; index++) begin
      run_step(index);
    end
    next_case("constraint_edges");
    for (int index = 0; index < steps; index++) begin
      run_step(index);
    end
    next_case("settle_corners");
    for (int index = 0; index < steps; index++) begin
      run_step(index);
    end
    next_case("settle_axes");
    for (int index = 0; index < steps; index++) begin
      run_step(index);
    end
  endtask

  // ==========================================================================
  // Run: ring and chain
  // ==========================================================================

  task automatic run_chain();
    logic [7:0]  code;
    logic [7:0]  argument;
    logic [63:0] word;
    logic [63:0] last_sent;
    int          sent_index;

    watchdog_ns = 4.0e4;
    bring_up("small");
    load_chain_ops("small");
    check_velocities = 1'b0;
    u_ring.density   = 4;
    u_ring.enable    = 1'b1;
    u_ring.check     = 1'b1;
    last_sent        = '0;
    sent_index       = -1;

    for (int i = 0; i < 256; i++) begin
      code     = chain_op[i][79:72];
      argument = chain_op[i][71:64];
      word     = chain_op[i][63:0];
      if (code == 8'd0) begin
        break;
      end
      case (code)
        8'd1: begin
          u_chain.send(word);
          last_sent  = word;
          sent_index = u_chain.seen_count;
          wait_core_cycles(16);
        end
        8'd2: begin
          begin_step(int'(argument), word[31:0]);
          for (int wait_cycle = 0; wait_cycle < 20000 && force_in_ready !== 1'b1; wait_cycle++) begin
            @(negedge core_clk);
          end
          wait_core_cycles(16);
        end
        8'd3: begin
          finish_step(int'(argument));
          wait_core_cycles(16);
        end
        8'd4: begin
          // a word passed unchanged leaves two cycles after it arrived
          if (i > 0 && chain_op[i - 1][79:72] == 8'd1 && word == last_sent && chain_next == sent_index
              && u_chain.seen_count > sent_index) begin
            check_true($sformatf("chain word passed in %0d cycles, 2 expected",
                                 u_chain.seen_time[sent_index] - u_chain.sent_cycle),
                       u_chain.seen_time[sent_index] - u_chain.sent_cycle == 2);
          end
          expect_chain(word, $sformatf("chain operation %0d", i));
        end
        8'd5: begin
          pin_after_edge(0, 1'b0);
          repeat (8) @(posedge fab_clk);
          pin_after_edge(0, 1'b1);
          wait_ready("core reset in the chain run");
          wait_core_cycles(16);
        end
        8'd6: begin
          check_chain_registers(argument[0], word, $sformatf("chain operation %0d", i));
        end
        default: begin
          fail($sformatf("unknown chain operation %02h", code));
        end
      endcase
    end
    check_true("ring words were checked", u_ring.flits_checked > 100);
  endtask

  // ==========================================================================
  // Run: reset synchronizers bypassed in scan mode
  // ==========================================================================

  // Cycles from a reset pin to its effect at a port, with the pin changed
  // just after an edge. Scan mode takes the pins straight to the logic, so
  // each effect comes two edges earlier than through the synchronizers.
  task automatic run_scan();
    int core_latency [2];
    int fab_latency  [2];
    int net_latency  [2];
    int count;

    watchdog_ns = 5.0e4;
    bring_up("small");
    u_ring.density = 4;
    u_ring.enable  = 1'b1;
    u_ring.check   = 1'b0;

    for (int mode = 0; mode < 2; mode++) begin
      scan_mode = 1'(mode);

      // core reset at the force port, the step held in phase 1
      hold_forces = 1'b1;
      begin_step(0, step_word[0]);
      hold_forces = 1'b0;
      for (int i = 0; i < 2000 && force_in_ready !== 1'b1; i++) begin
        @(negedge core_clk);
      end
      @(posedge core_clk);
      #0.1;
      core_rst_n = 1'b0;
      count      = 0;
      while (force_in_ready !== 1'b0 && count < 20) begin
        @(negedge core_clk);
        count = count + 1;
      end
      core_latency[mode] = count;
      wait_core_cycles(4);
      step_window = 1'b0;
      wait_irq("ABORTED after a core reset", 200);

      // fabric reset at irq
      @(posedge fab_clk);
      #0.1;
      fab_rst_n = 1'b0;
      count     = 0;
      while (irq !== 1'b0 && count < 20) begin
        @(negedge fab_clk);
        count = count + 1;
      end
      fab_latency[mode] = count;

      // net reset at the ring
      @(posedge core_clk);
      #0.1;
      net_rst_n = 1'b0;
      count     = 0;
      while (ring_out_valid !== 1'b0 && count < 20) begin
        @(negedge core_clk);
        count = count + 1;
      end
      net_latency[mode] = count;

      repeat (8) @(posedge fab_clk);
      pin_after_edge(2, 1'b1);
      pin_after_edge(0, 1'b1);
      pin_after_edge(1, 1'b1);
      repeat (4) @(posedge fab_clk);
      wait_ready("resets in scan mode");
      expect_status(8'hFF, 8'h00, "core and fabric reset together clear STALE");
      program_parameters();
      load_atoms(-1);
      $display("scan_mode %0d: reset to port in %0d core, %0d fabric and %0d net cycles",
               mode, core_latency[mode], fab_latency[mode], net_latency[mode]);
    end
    check_true("core reset bypassed in scan mode", core_latency[1] + 2 <= core_latency[0]);
    check_true("fabric reset bypassed in scan mode", fab_latency[1] + 2 <= fab_latency[0]);
    check_true("net reset bypassed in scan mode", net_latency[1] + 2 <= net_latency[0]);

    // A whole step with the synchronizers bypassed, then a fabric reset with
    // START the last command on the path. The fabric side drops its request
    // at the next fab_clk edge and the core side sees the pin at its next
    // core_clk edge, so the START must not be taken again. The second try
    // has one command more, so that one of the two leaves the request high.
    check_velocities = 1'b0;
    for (int attempt = 0; attempt < 2; attempt++) begin
      if (attempt == 1) begin
        reg_write(DT_Q, config_word[6]);
      end
      run_step(0);
      fab_reset_before_core_edge();
      repeat (8) @(posedge fab_clk);
      pin_after_edge(1, 1'b1);
      repeat (4) @(posedge fab_clk);
      wait_ready("fabric reset after a step in scan mode");
      expect_status(8'hFF, 8'h00, "fabric reset after a step in scan mode");
      program_parameters();
      load_atoms(-1);
    end
    check_velocities = 1'b1;
    scan_mode        = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors         = 0;
    checks         = 0;
    core_rst_n     = 1'b0;
    fab_rst_n      = 1'b0;
    net_rst_n      = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = 16'h0;
    case_name      = "";
    atoms          = 0;
    steps          = 0;
    topo_count     = 0;
    bpar_count     = 0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("misses=%d", print_limit)) begin
      print_limit = 60;
    end
    $display("test %s, core_clk %0.3f ns, fab_clk %0.3f ns", test, core_period_ns, FAB_PERIOD_NS);

    case (test)
      "workload":  run_workload();
      "registers": run_registers();
      "resets":    run_resets();
      "stream":    run_stream();
      "shake":     run_shake();
      "arith":     run_arith();
      "chain":     run_chain();
      "scan":      run_scan();
      default: begin
        fail({"unknown test ", test});
      end
    endcase
    finish_bench();
  end

endmodule
