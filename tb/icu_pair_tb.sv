// ============================================================================
// icu_pair_tb.sv  Testbench of two abutted ICU copies
// ============================================================================

module icu_pair_tb;

  localparam real FAB_PERIOD_NS = 2.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both copies take one core clock, as the pair's constraints name it, and
  // one fabric clock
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

  initial begin
    fab_clk = 1'b0;
    #0.37;
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         c0_core_rst_n;
  logic         c0_fab_rst_n;
  logic         c0_net_rst_n;
  logic         c1_core_rst_n;
  logic         c1_fab_rst_n;
  logic         c1_net_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  c0_scan_out;
  logic [15:0]  c1_scan_out;

  // a host's own reset of its copy joins the column's at the pin
  logic         c0_host_core_rst_n;
  logic         c0_host_fab_rst_n;
  logic         c1_host_core_rst_n;
  logic         c1_host_fab_rst_n;
  logic         c0_core_pin_n;
  logic         c0_fab_pin_n;
  logic         c1_core_pin_n;
  logic         c1_fab_pin_n;

  assign c0_core_pin_n = c0_core_rst_n & c0_host_core_rst_n;
  assign c0_fab_pin_n  = c0_fab_rst_n & c0_host_fab_rst_n;
  assign c1_core_pin_n = c1_core_rst_n & c1_host_core_rst_n;
  assign c1_fab_pin_n  = c1_fab_rst_n & c1_host_fab_rst_n;

  logic         c0_force_in_valid;
  logic         c0_force_in_ready;
  logic [127:0] c0_force_in_data;
  logic         c0_pos_out_valid;
  logic         c0_pos_out_ready;
  logic [127:0] c0_pos_out_data;
  logic         c1_force_in_valid;
  logic         c1_force_in_ready;
  logic [127:0] c1_force_in_data;
  logic         c1_pos_out_valid;
  logic         c1_pos_out_ready;
  logic [127:0] c1_pos_out_data;

  logic         ring_in_valid;
  logic [255:0] ring_in_data;
  logic         red_in_valid;
  logic [63:0]  red_in_data;
  logic         ring_out_valid;
  logic [255:0] ring_out_data;
  logic         red_out_valid;
  logic [63:0]  red_out_data;

  logic         c0_ahb_hsel;
  logic [11:0]  c0_ahb_haddr;
  logic [1:0]   c0_ahb_htrans;
  logic         c0_ahb_hwrite;
  logic [2:0]   c0_ahb_hsize;
  logic [31:0]  c0_ahb_hwdata;
  logic         c0_ahb_hready;
  logic         c0_ahb_hreadyout;
  logic [31:0]  c0_ahb_hrdata;
  logic         c0_ahb_hresp;
  logic         c0_irq;
  logic         c1_ahb_hsel;
  logic [11:0]  c1_ahb_haddr;
  logic [1:0]   c1_ahb_htrans;
  logic         c1_ahb_hwrite;
  logic [2:0]   c1_ahb_hsize;
  logic [31:0]  c1_ahb_hwdata;
  logic         c1_ahb_hready;
  logic         c1_ahb_hreadyout;
  logic [31:0]  c1_ahb_hrdata;
  logic         c1_ahb_hresp;
  logic         c1_irq;

  icu_pair dut (
    .c0_core_clk       (core_clk),
    .c0_fab_clk        (fab_clk),
    .c0_core_rst_n     (c0_core_pin_n),
    .c0_fab_rst_n      (c0_fab_pin_n),
    .c0_net_rst_n      (c0_net_rst_n),
    .c0_scan_en        (scan_en),
    .c0_scan_mode      (scan_mode),
    .c0_scan_in        (scan_in),
    .c0_scan_out       (c0_scan_out),
    .c0_force_in_valid (c0_force_in_valid),
    .c0_force_in_ready (c0_force_in_ready),
    .c0_force_in_data  (c0_force_in_data),
    .c0_pos_out_valid  (c0_pos_out_valid),
    .c0_pos_out_ready  (c0_pos_out_ready),
    .c0_pos_out_data   (c0_pos_out_data),
    .c0_ring_in_valid  (ring_in_valid),
    .c0_ring_in_data   (ring_in_data),
    .c0_red_in_valid   (red_in_valid),
    .c0_red_in_data    (red_in_data),
    .c0_ahb_hsel       (c0_ahb_hsel),
    .c0_ahb_haddr      (c0_ahb_haddr),
    .c0_ahb_htrans     (c0_ahb_htrans),
    .c0_ahb_hwrite     (c0_ahb_hwrite),
    .c0_ahb_hsize      (c0_ahb_hsize),
    .c0_ahb_hwdata     (c0_ahb_hwdata),
    .c0_ahb_hready     (c0_ahb_hready),
    .c0_ahb_hreadyout  (c0_ahb_hreadyout),
    .c0_ahb_hrdata     (c0_ahb_hrdata),
    .c0_ahb_hresp      (c0_ahb_hresp),
    .c0_irq            (c0_irq),
    .c1_core_clk       (core_clk),
    .c1_fab_clk        (fab_clk),
    .c1_core_rst_n     (c1_core_pin_n),
    .c1_fab_rst_n      (c1_fab_pin_n),
    .c1_net_rst_n      (c1_net_rst_n),
    .c1_scan_en        (scan_en),
    .c1_scan_mode      (scan_mode),
    .c1_scan_in        (scan_in),
    .c1_scan_out       (c1_scan_out),
    .c1_force_in_valid (c1_force_in_valid),
    .c1_force_in_ready (c1_force_in_ready),
    .c1_force_in_data  (c1_force_in_data),
    .c1_pos_out_valid  (c1_pos_out_valid),
    .c1_pos_out_ready  (c1_pos_out_ready),
    .c1_pos_out_data   (c1_pos_out_data),
    .c1_ring_out_valid (ring_out_valid),
    .c1_ring_out_data  (ring_out_data),
    .c1_red_out_valid  (red_out_valid),
    .c1_red_out_data   (red_out_data),
    .c1_ahb_hsel       (c1_ahb_hsel),
    .c1_ahb_haddr      (c1_ahb_haddr),
    .c1_ahb_htrans     (c1_ahb_htrans),
    .c1_ahb_hwrite     (c1_ahb_hwrite),
    .c1_ahb_hsize      (c1_ahb_hsize),
    .c1_ahb_hwdata     (c1_ahb_hwdata),
    .c1_ahb_hready     (c1_ahb_hready),
    .c1_ahb_hreadyout  (c1_ahb_hreadyout),
    .c1_ahb_hrdata     (c1_ahb_hrdata),
    .c1_ahb_hresp      (c1_ahb_hresp),
    .c1_irq            (c1_irq)
  );

  // ==========================================================================
  // Bench agents
  // ==========================================================================

  tb_icu_host #(.NAME("c0")) u_c0 (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .core_reset_pin_n (c0_core_pin_n),
    .core_reset_n     (c0_host_core_rst_n),
    .fab_reset_n      (c0_host_fab_rst_n),
    .hsel             (c0_ahb_hsel),
    .haddr            (c0_ahb_haddr),
    .htrans           (c0_ahb_htrans),
    .hwrite           (c0_ahb_hwrite),
    .hsize            (c0_ahb_hsize),
    .hwdata           (c0_ahb_hwdata),
    .hready           (c0_ahb_hready),
    .hreadyout        (c0_ahb_hreadyout),
    .hrdata           (c0_ahb_hrdata),
    .hresp            (c0_ahb_hresp),
    .irq              (c0_irq),
    .force_valid      (c0_force_in_valid),
    .force_ready      (c0_force_in_ready),
    .force_data       (c0_force_in_data),
    .pos_valid        (c0_pos_out_valid),
    .pos_ready        (c0_pos_out_ready),
    .pos_data         (c0_pos_out_data)
  );

  tb_icu_host #(.NAME("c1")) u_c1 (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .core_reset_pin_n (c1_core_pin_n),
    .core_reset_n     (c1_host_core_rst_n),
    .fab_reset_n      (c1_host_fab_rst_n),
    .hsel             (c1_ahb_hsel),
    .haddr            (c1_ahb_haddr),
    .htrans           (c1_ahb_htrans),
    .hwrite           (c1_ahb_hwrite),
    .hsize            (c1_ahb_hsize),
    .hwdata           (c1_ahb_hwdata),
    .hready           (c1_ahb_hready),
    .hreadyout        (c1_ahb_hreadyout),
    .hrdata           (c1_ahb_hrdata),
    .hresp            (c1_ahb_hresp),
    .irq              (c1_irq),
    .force_valid      (c1_force_in_valid),
    .force_ready      (c1_force_in_ready),
    .force_data       (c1_force_in_data),
    .pos_valid        (c1_pos_out_valid),
    .pos_ready        (c1_pos_out_ready),
    .pos_data         (c1_pos_out_data)
  );

  // the ring crosses both copies, two stages each
  tb_ring_check #(.LATENCY(4)) u_ring (
    .clk             (core_clk),
    .net_reset_pin_n (c0_net_rst_n & c1_net_rst_n),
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
  // Results
  // ==========================================================================

  int          errors;
  int          checks;
  int          chain_next;
  string       test;
  real         watchdog_ns;
  logic [63:0] pair_word [0:15];

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 30) begin
      $display("check failed: %s at %0t", text, $time);
    end
  endtask

  task automatic finish_bench();
    int total;
    repeat (20) @(negedge core_clk);
    if (u_chain.seen_count != chain_next) begin
      fail($sformatf("%0d chain words on red_out, %0d expected", u_chain.seen_count, chain_next));
    end
    total = errors + u_c0.total_errors() + u_c1.total_errors() + u_ring.errors;
    $display("test %s: %0d checks, %0d ring words checked, %0d misses", test,
             checks + u_c0.checks + u_c1.checks, u_ring.flits_checked, total);
    if (total == 0 && u_c0.checks > 0 && u_c1.checks > 0 && u_ring.flits_checked > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    watchdog_ns = 1.0e5;
    #1;
    while ($realtime < watchdog_ns) begin
      #(1000.0);
    end
    $display("check failed: watchdog expired after %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // Next chain word on the north copy's red_out
  task automatic expect_chain_word(input logic [63:0] want, input string what);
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

  task automatic expect_chain(input string what);
    expect_chain_word(pair_word[chain_next], what);
  endtask

  function automatic logic [31:0] config_of(input int copy, input int index, input bit head);
    logic [31:0] word;
    word = (copy == 0) ? u_c0.step_word[4*index] : u_c1.step_word[4*index];
    word[19:16] = 4'(index);
    word[24]    = head;
    word[25]    = 1'b1;
    return word;
  endfunction

  // ==========================================================================
  // Run: both copies with the ring and the chain across the shared edge
  // ==========================================================================

  task automatic run_pair();
    // reset and bring-up of both copies
    c0_core_rst_n = 1'b0;
    c0_fab_rst_n  = 1'b0;
    c0_net_rst_n  = 1'b0;
    c1_core_rst_n = 1'b0;
    c1_fab_rst_n  = 1'b0;
    c1_net_rst_n  = 1'b0;
    repeat (12) @(posedge fab_clk);
    #0.1;
    c0_net_rst_n  = 1'b1;
    c1_net_rst_n  = 1'b1;
    c0_core_rst_n = 1'b1;
    c1_core_rst_n = 1'b1;
    c0_fab_rst_n  = 1'b1;
    c1_fab_rst_n  = 1'b1;
    repeat (6) @(posedge fab_clk);
    u_c0.load_case("small");
    u_c1.load_case("small_pair");
    if (u_c0.atoms == 0 || u_c1.atoms == 0 || !u_c1.file_exists("tests/cases/small_pair/pair.hex")) begin
      fail("case files missing");
      finish_bench();
    end
    $readmemh("tests/cases/small_pair/pair.hex", pair_word);
    fork
      begin
        u_c0.wait_ready();
        u_c0.program_parameters();
        u_c0.load_memories();
      end
      begin
        u_c1.wait_ready();
        u_c1.program_parameters();
        u_c1.load_memories();
      end
    join
    u_c0.port_checks      = 1'b1;
    u_c1.port_checks      = 1'b1;
    u_c0.u_pos.check_hold = 1'b1;
    u_c1.u_pos.check_hold = 1'b1;
    u_chain.record        = 1'b1;
    u_ring.density        = 3;
    u_ring.enable         = 1'b1;
    u_ring.check          = 1'b1;

    // steps on both copies, the south copy heading the chain
    for (int index = 0; index < 4; index++) begin
      fork
        u_c0.run_step(index, config_of(0, index, 1'b1));
        u_c1.run_step(index, config_of(1, index, 1'b0));
      join
      expect_chain($sformatf("step %0d", index));
    end

    // north copy's core in reset while the south copy's word passes
    fork
      u_c0.run_step(4, config_of(0, 4, 1'b1));
      begin
        u_c1.begin_step(4, config_of(1, 4, 1'b0));
        for (int i = 0; i < 100000 && u_c1.u_force.sent < 20; i++) begin
          @(negedge core_clk);
        end
        @(posedge core_clk);
        #0.1;
        c1_core_rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        u_c1.step_window = 1'b0;
      end
    join
    expect_chain("south word passed by the north copy in core reset");
    repeat (8) @(posedge fab_clk);
    #0.1;
    c1_core_rst_n = 1'b1;
    repeat (4) @(posedge fab_clk);
    u_c1.wait_ready();
    u_c1.u_ahb.write(32'h008, 32'h3);

    // the north copy refuses START until it is reloaded and RELOADED is
    // written, then repeats its step, and both go on
    u_c1.read_registers(12'h004, 1);
    u_c1.check32("north STATUS after its core reset in a step", u_c1.u_ahb.r_rdata[0], 32'h84);
    u_c1.u_ahb.expect_error(1'b1, 12'h000, 32'h1, 3'd2, "north START while STALE");
    u_c1.load_atoms(3);
    u_c1.u_ahb.write(12'h000, 32'h2);
    u_c1.leftover_first = u_c1.u_force.sent;
    u_c1.leftover_step  = 4;
    u_c1.run_step(4, config_of(1, 4, 1'b0));
    for (int index = 5; index < 7; index++) begin
      fork
        u_c0.run_step(index, config_of(0, index, 1'b1));
        u_c1.run_step(index, config_of(1, index, 1'b0));
      join
      expect_chain($sformatf("step %0d", index));
    end
    u_c1.check_chain_registers(pair_word[chain_next - 1]);
  endtask

  // ==========================================================================
  // Set-up of the further runs
  // ==========================================================================

  task automatic power_up();
    c0_core_rst_n = 1'b0;
    c0_fab_rst_n  = 1'b0;
    c0_net_rst_n  = 1'b0;
    c1_core_rst_n = 1'b0;
    c1_fab_rst_n  = 1'b0;
    c1_net_rst_n  = 1'b0;
    repeat (12) @(posedge fab_clk);
    #0.1;
    c0_net_rst_n  = 1'b1;
    c1_net_rst_n  = 1'b1;
    c0_core_rst_n = 1'b1;
    c1_core_rst_n = 1'b1;
    c0_fab_rst_n  = 1'b1;
    c1_fab_rst_n  = 1'b1;
    repeat (6) @(posedge fab_clk);
    u_c0.port_checks      = 1'b1;
    u_c1.port_checks      = 1'b1;
    u_c0.u_pos.check_hold = 1'b1;
    u_c1.u_pos.check_hold = 1'b1;
    u_chain.record        = 1'b1;
    u_ring.density        = 3;
    u_ring.enable         = 1'b1;
    u_ring.check          = 1'b1;
  endtask

  task automatic bring_up(input string south, input string north);
    power_up();
    u_c0.load_case(south);
    u_c1.load_case(north);
    if (u_c0.atoms == 0 || u_c1.atoms == 0) begin
      fail("case files missing");
      finish_bench();
    end
    fork
      begin
        u_c0.wait_ready();
        u_c0.program_parameters();
        u_c0.load_memories();
      end
      begin
        u_c1.wait_ready();
        u_c1.program_parameters();
        u_c1.load_memories();
      end
    join
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Chain words
  // ==========================================================================

  function automatic logic [31:0] chain_config(input int copy, input int index, input bit head,
                                                input bit enable);
    logic [31:0] word;
    word = (copy == 0) ? u_c0.step_word[4*index] : u_c1.step_word[4*index];
    word[19:16] = 4'(index);
    word[24]    = head;
    word[25]    = enable;
    return word;
  endfunction

  // A word combined with a copy's totals of a step: count increased by one,
  // energies added with saturation and the larger residual
  function automatic logic [63:0] combined(input logic [63:0] word, input int copy, input int index);
    logic [31:0] energy;
    logic [23:0] residual;
    logic [32:0] total;
    logic [3:0]  count;
    energy   = (copy == 0) ? u_c0.expect_word[8*index] : u_c1.expect_word[8*index];
    residual = (copy == 0) ? u_c0.expect_word[8*index + 1][23:0] : u_c1.expect_word[8*index + 1][23:0];
    total    = 33'(word[55:24]) + 33'(energy);
    count    = (word[59:56] == 4'hF) ? 4'hF : word[59:56] + 4'd1;
    return {word[63:60], count, total[32] ? 32'hFFFF_FFFF : total[31:0],
            (word[23:0] > residual) ? word[23:0] : residual};
  endfunction

  function automatic logic [63:0] own_word(input int copy, input int index);
    return combined({4'(index), 60'h0}, copy, index);
  endfunction

  // A word passed unchanged crosses each copy in two cycles
  task automatic expect_passed(input logic [63:0] word, input string what);
    u_chain.send(word);
    expect_chain_word(word, what);
    checks = checks + 1;
    if (u_chain.seen_time[chain_next - 1] - u_chain.sent_cycle != 4) begin
      fail($sformatf("%s: passed in %0d cycles, 4 expected", what,
                     u_chain.seen_time[chain_next - 1] - u_chain.sent_cycle));
    end
  endtask

  task automatic expect_no_chain_word(input string what);
    wait_core_cycles(40);
    checks = checks + 1;
    if (u_chain.seen_count != chain_next) begin
      fail({"chain word on red_out: ", what});
    end
  endtask

  // ==========================================================================
  // Run: registers and interrupts of both copies
  // ==========================================================================

  task automatic run_registers();
    watchdog_ns = 6.0e4;
    power_up();
    u_c0.load_case("small");
    u_c1.load_case("small_pair");
    if (u_c0.atoms == 0 || u_c1.atoms == 0) begin
      fail("case files missing");
      finish_bench();
    end
    fork
      u_c0.check_registers();
      u_c1.check_registers();
    join
  endtask

  // ==========================================================================
  // Run: each reset alone in a step
  // ==========================================================================

  task automatic run_resets();
    watchdog_ns = 1.0e5;
    bring_up("small", "small_pair");
    fork
      u_c0.check_resets();
      u_c1.check_resets();
    join

    // Net reset of the column in phase 1. A ring word already inside the
    // column when the pins fall can be lost in the north copy's stages, which
    // the ring checker does not model, so the ring is checked again once the
    // reset has ended.
    fork
      u_c0.begin_step(4, u_c0.step_word[16]);
      u_c1.begin_step(4, u_c1.step_word[16]);
    join
    fork
      u_c0.wait_forces(u_c0.atoms / 4);
      u_c1.wait_forces(u_c1.atoms / 4);
    join
    u_ring.check = 1'b0;
    @(posedge core_clk);
    #0.1;
    c0_net_rst_n = 1'b0;
    c1_net_rst_n = 1'b0;
    wait_core_cycles(16);
    @(posedge fab_clk);
    #0.1;
    c0_net_rst_n = 1'b1;
    c1_net_rst_n = 1'b1;
    fork
      u_c0.reg_expect(12'h010, u_c0.expect_word[24], "KE_SUM read in the first cycle after a net reset");
      u_c1.reg_expect(12'h010, u_c1.expect_word[24], "KE_SUM read in the first cycle after a net reset");
    join
    wait_core_cycles(8);
    u_ring.check = 1'b1;
    fork
      u_c0.finish_step(4);
      u_c1.finish_step(4);
    join
    fork
      u_c0.run_step(5, u_c0.step_word[20]);
      u_c1.run_step(5, u_c1.step_word[20]);
    join
  endtask

  // ==========================================================================
  // Run: stream handshakes
  // ==========================================================================

  task automatic run_stream();
    watchdog_ns = 1.0e5;
    bring_up("small", "small_pair");
    fork
      u_c0.check_streams();
      u_c1.check_streams();
    join
  endtask

  // ==========================================================================
  // Run: rounding and saturation
  // ==========================================================================

  task automatic run_arith();
    watchdog_ns = 1.5e5;
    power_up();
    fork
      u_c0.check_arithmetic();
      u_c1.check_arithmetic();
    join
  endtask

  // ==========================================================================
  // Run: chain rules across both copies
  // ==========================================================================

  // The bench sends on the south copy's red_in as a copy below would
  task automatic run_chain();
    logic [63:0] word;
    logic [63:0] south;
    logic [63:0] north;
    logic [63:0] held;

    watchdog_ns = 1.2e5;
    bring_up("small", "small_pair");

    // both copies idle since power-up
    expect_passed({4'd5, 4'd3, 32'h0001_0000, 24'h00_0100}, "word passed by copies idle since power-up");

    // step 0: a head word from below arrives while both copies run
    fork
      u_c0.begin_step(0, chain_config(0, 0, 1'b0, 1'b1));
      u_c1.begin_step(0, chain_config(1, 0, 1'b0, 1'b1));
    join
    for (int i = 0; i < 4000 && (u_c0.u_force.sent == 0 || u_c1.u_force.sent == 0); i++) begin
      @(negedge core_clk);
    end
    word = {4'd0, 4'd1, 32'h0000_4000, 24'h00_0003};
    u_chain.send(word);
    fork
      u_c0.finish_step(0);
      u_c1.finish_step(0);
    join
    south = combined(word, 0, 0);
    north = combined(south, 1, 0);
    expect_chain_word(north, "step 0 word held and combined by both copies");
    u_c0.check_chain_registers(south);
    u_c1.check_chain_registers(north);

    // step 1: the word arrives after both steps, and its energy saturates
    fork
      u_c0.run_step(1, chain_config(0, 1, 1'b0, 1'b1));
      u_c1.run_step(1, chain_config(1, 1, 1'b0, 1'b1));
    join
    expect_no_chain_word("step 1 ended without a word from below");
    word = {4'd1, 4'd1, 32'hFFFF_F000, 24'h00_0002};
    u_chain.send(word);
    south = combined(word, 0, 1);
    north = combined(south, 1, 1);
    expect_chain_word(north, "step 1 word combined on arrival by both copies");
    expect_passed({4'd1, 4'd1, 32'h0000_0100, 24'hFF_FFFF}, "later word of step 1 passed unchanged");
    u_c0.check_chain_registers(south);
    u_c1.check_chain_registers(north);

    // step 2: the south copy heads, and the north copy holds its word until
    // its own step, held back in phase 1, has ended
    u_c1.hold_forces = 1'b1;
    fork
      u_c0.begin_step(2, chain_config(0, 2, 1'b1, 1'b1));
      u_c1.begin_step(2, chain_config(1, 2, 1'b0, 1'b1));
    join
    u_c1.hold_forces = 1'b0;
    u_c0.finish_step(2);
    expect_no_chain_word("south word held while the north step runs");
    u_c1.u_force.enable = 1'b1;
    u_c1.finish_step(2);
    south = own_word(0, 2);
    north = combined(south, 1, 2);
    expect_chain_word(north, "step 2 south word combined at the north step's end");
    expect_passed({4'd2, 4'd1, 32'h0000_0777, 24'h00_0001}, "later word of step 2 passed unchanged");
    u_c0.check_chain_registers(south);
    u_c1.check_chain_registers(north);

    // step 3: an older tag passes, a newer one is held by the south copy
    fork
      u_c0.run_step(3, chain_config(0, 3, 1'b0, 1'b1));
      u_c1.run_step(3, chain_config(1, 3, 1'b0, 1'b1));
    join
    expect_passed({4'd1, 4'd4, 32'h0000_0055, 24'h00_0066}, "older tag passed unchanged");
    held = {4'd5, 4'd1, 32'h0000_2000, 24'h00_0040};
    u_chain.send(held);
    expect_no_chain_word("newer tag held by the south copy");

    // step 4: the held word discards the south copy's totals
    fork
      u_c0.run_step(4, chain_config(0, 4, 1'b0, 1'b1));
      u_c1.run_step(4, chain_config(1, 4, 1'b0, 1'b1));
    join
    expect_no_chain_word("south totals of step 4 discarded by a newer held word");
    u_c0.check_chain_registers(south);
    u_c1.check_chain_registers(north);

    // step 5: the held word meets the south copy's step of its tag
    fork
      u_c0.run_step(5, chain_config(0, 5, 1'b0, 1'b1));
      u_c1.run_step(5, chain_config(1, 5, 1'b0, 1'b1));
    join
    south = combined(held, 0, 5);
    north = combined(south, 1, 5);
    expect_chain_word(north, "held word combined at the south step of its tag");
    u_c0.check_chain_registers(south);
    u_c1.check_chain_registers(north);

    // step 6: the south copy's core in reset passes a word from below
    fork
      u_c1.begin_step(6, chain_config(1, 6, 1'b0, 1'b1));
      begin
        u_c0.begin_step(6, chain_config(0, 6, 1'b0, 1'b1));
        u_c0.wait_forces(20);
        u_c0.core_reset_after_edge(1'b0);
        wait_core_cycles(4);
        u_c0.step_window = 1'b0;
      end
    join
    word = {4'd6, 4'd1, 32'h0000_0321, 24'h00_0007};
    u_chain.send(word);
    u_c1.finish_step(6);
    north = combined(word, 1, 6);
    expect_chain_word(north, "word passed by the south copy in core reset");
    u_c1.check_chain_registers(north);

    // the south copy repeats its step with the chain disabled
    repeat (4) @(posedge fab_clk);
    u_c0.core_reset_after_edge(1'b1);
    u_c0.wait_ready();
    u_c0.u_ahb.write(12'h008, 32'h3);
    u_c0.expect_status(8'hFF, 8'h84, "south copy after its core reset in a step");
    u_c0.load_atoms(5);
    u_c0.u_ahb.write(12'h000, 32'h2);
    u_c0.leftover_first = u_c0.u_force.sent;
    u_c0.leftover_step  = 6;
    u_c0.run_step(6, chain_config(0, 6, 1'b0, 1'b0));
    expect_no_chain_word("south step with the chain disabled");
    u_c0.check_chain_registers(south);
  endtask

  // ==========================================================================
  // Run: reset synchronizers bypassed in scan mode
  // ==========================================================================

  // Cycles from a copy's net reset pin to the end of ring words on the
  // north copy's ring_out, with words offered in every cycle
  task automatic net_latency(input int copy, output int cycles);
    u_ring.density = 4;
    wait_core_cycles(8);
    @(posedge core_clk);
    #0.1;
    if (copy == 0) begin
      c0_net_rst_n = 1'b0;
    end else begin
      c1_net_rst_n = 1'b0;
    end
    cycles = 0;
    while (ring_out_valid !== 1'b0 && cycles < 20) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    wait_core_cycles(4);
    @(posedge core_clk);
    #0.1;
    c0_net_rst_n = 1'b1;
    c1_net_rst_n = 1'b1;
    wait_core_cycles(8);
  endtask

  // Scan mode takes each reset pin straight to its logic in both copies, so
  // every effect comes at least two edges earlier than through the
  // synchronizers
  task automatic run_scan();
    int core_latency [2][2];
    int fab_latency  [2][2];
    int net_cycles   [2][2];

    watchdog_ns = 8.0e4;
    bring_up("small", "small_pair");
    u_ring.check = 1'b0;

    for (int mode = 0; mode < 2; mode++) begin
      scan_mode = 1'(mode);
      net_latency(0, net_cycles[0][mode]);
      net_latency(1, net_cycles[1][mode]);
      u_ring.density = 3;
      fork
        u_c0.reset_latencies(core_latency[0][mode], fab_latency[0][mode]);
        u_c1.reset_latencies(core_latency[1][mode], fab_latency[1][mode]);
      join
      fork
        u_c0.release_resets();
        u_c1.release_resets();
      join
      for (int copy = 0; copy < 2; copy++) begin
        $display("c%0d scan_mode %0d: reset to port in %0d core, %0d fabric and %0d net cycles", copy, mode,
                 core_latency[copy][mode], fab_latency[copy][mode], net_cycles[copy][mode]);
      end
    end
    for (int copy = 0; copy < 2; copy++) begin
      checks = checks + 3;
      if (core_latency[copy][1] + 2 > core_latency[copy][0]) begin
        fail($sformatf("c%0d core reset not bypassed in scan mode", copy));
      end
      if (fab_latency[copy][1] + 2 > fab_latency[copy][0]) begin
        fail($sformatf("c%0d fabric reset not bypassed in scan mode", copy));
      end
      if (net_cycles[copy][1] + 2 > net_cycles[copy][0]) begin
        fail($sformatf("c%0d net reset not bypassed in scan mode", copy));
      end
    end

    // a whole step of both copies with the synchronizers bypassed
    u_ring.check = 1'b1;
    fork
      u_c0.run_step(0, u_c0.step_word[0]);
      u_c1.run_step(0, u_c1.step_word[0]);
    join
    scan_mode = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors        = 0;
    checks        = 0;
    chain_next    = 0;
    c0_core_rst_n = 1'b0;
    c0_fab_rst_n  = 1'b0;
    c0_net_rst_n  = 1'b0;
    c1_core_rst_n = 1'b0;
    c1_fab_rst_n  = 1'b0;
    c1_net_rst_n  = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = 16'h0;
    for (int i = 0; i < 16; i++) begin
      pair_word[i] = '0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "pair";
    end
    $display("test %s, core_clk %0.3f ns", test, core_period_ns);
    case (test)
      "pair":      run_pair();
      "registers": run_registers();
      "resets":    run_resets();
      "stream":    run_stream();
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
