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
    .c0_core_rst_n     (c0_core_rst_n),
    .c0_fab_rst_n      (c0_fab_rst_n),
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
    .c1_core_rst_n     (c1_core_rst_n),
    .c1_fab_rst_n      (c1_fab_rst_n),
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
    .core_reset_pin_n (c0_core_rst_n),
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
    .core_reset_pin_n (c1_core_rst_n),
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
  task automatic expect_chain(input string what);
    for (int i = 0; i < 4000 && u_chain.seen_count <= chain_next; i++) begin
      @(negedge core_clk);
    end
    checks = checks + 1;
    if (u_chain.seen_count <= chain_next) begin
      fail({"no chain word: ", what});
    end else begin
      if (u_chain.seen_word[chain_next] !== pair_word[chain_next]) begin
        fail($sformatf("%s: red_out %016h, expected %016h", what, u_chain.seen_word[chain_next],
                       pair_word[chain_next]));
      end
      chain_next = chain_next + 1;
    end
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
    if (test == "pair") begin
      run_pair();
    end else begin
      fail({"unknown test ", test});
    end
    finish_bench();
  end

endmodule
