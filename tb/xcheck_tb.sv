// ============================================================================
// xcheck_tb.sv  Unknown values at the ports after reset
// ============================================================================

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real FAB_PERIOD_NS  = 2.0;

  // Judging starts at this rising edge of fab_clk after power-up, with the
  // resets still asserted: two synchronizer stages, one edge for the reset
  // registers and one of margin (at least six core_clk edges by then).
  localparam int JUDGE_FROM_FAB_EDGE = 4;

  localparam int POWER_UP_FAB_CYCLES = 24;
  localparam int ALONE_CORE_CYCLES   = 24;
  localparam int SETTLE_FAB_CYCLES   = 64;
  localparam int SYNC_LIMIT          = 4000;
  localparam int READY_LIMIT         = 4000;
  localparam int REPORT_LIMIT        = 20;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] UNMAPPED  = 12'hFFC;
  localparam int          SYNC_BIT  = 6;

  // Mapped words read after power-up and after each reset, as first offset
  // and count. WIN_RDATA0..3 are left out: their holding register has no
  // reset and is loaded only by a window read.
  localparam int RANGES = 7;
  localparam logic [11:0] RANGE_FIRST [RANGES] = '{12'h000, 12'h040, 12'h050, 12'h100, 12'h140, 12'h180, 12'h1C0};
  localparam int          RANGE_COUNT [RANGES] = '{11,      1,       4,       7,       16,      16,      6};

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(FAB_PERIOD_NS / 2.0)  fab_clk  = ~fab_clk;

  logic         core_rst_n = 1'b0;
  logic         fab_rst_n  = 1'b0;
  logic         net_rst_n  = 1'b0;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  logic         force_in_valid = 1'b0;
  logic         force_in_ready;
  logic [127:0] force_in_data  = '0;
  logic         pos_out_valid;
  logic         pos_out_ready  = 1'b1;
  logic [127:0] pos_out_data;

  logic         ring_in_valid  = 1'b0;
  logic [255:0] ring_in_data   = '0;
  logic         red_in_valid   = 1'b0;
  logic [63:0]  red_in_data    = '0;
  logic         ring_out_valid;
  logic [255:0] ring_out_data;
  logic         red_out_valid;
  logic [63:0]  red_out_data;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  icu u_icu (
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
  // Judged outputs
  // ==========================================================================

  // Every output port is judged, except that pos_out_data, ring_out_data
  // and red_out_data count only while their own valid is high. Samples
  // are taken at each falling edge of core_clk, so every value that a
  // register of either domain holds for a cycle is seen.
  int  fab_edges    = 0;
  bit  judging      = 1'b0;
  int  samples      = 0;
  int  data_samples = 0;
  int  faults       = 0;

  always @(posedge fab_clk) begin
    fab_edges <= fab_edges + 1;
    if (fab_edges + 1 == JUDGE_FROM_FAB_EDGE) begin
      judging <= 1'b1;
    end
  end

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(force_in_ready))                           names = {names, " force_in_ready"};
    if ($isunknown(pos_out_valid))                            names = {names, " pos_out_valid"};
    if (pos_out_valid === 1'b1 && $isunknown(pos_out_data))   names = {names, " pos_out_data"};
    if ($isunknown(ring_out_valid))                           names = {names, " ring_out_valid"};
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) names = {names, " ring_out_data"};
    if ($isunknown(red_out_valid))                            names = {names, " red_out_valid"};
    if (red_out_valid === 1'b1 && $isunknown(red_out_data))   names = {names, " red_out_data"};
    if ($isunknown(ahb_hreadyout))                            names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hrdata))                               names = {names, " ahb_hrdata"};
    if ($isunknown(ahb_hresp))                                names = {names, " ahb_hresp"};
    if ($isunknown(irq))                                      names = {names, " irq"};
    if ($isunknown(scan_out))                                 names = {names, " scan_out"};
    return names;
  endfunction

  always @(negedge core_clk) begin
    if (judging) begin
      string names;
      names = unknown_outputs();
      samples++;
      if (pos_out_valid === 1'b1 || ring_out_valid === 1'b1 || red_out_valid === 1'b1) begin
        data_samples++;
      end
      if (names != "") begin
        faults++;
        if (faults <= REPORT_LIMIT) begin
          $error("xcheck_tb: %0t  unknown:%s", $realtime, names);
        end
      end
    end
  end

  // ==========================================================================
  // Bus reads
  // ==========================================================================

  int reads       = 0;
  int read_faults = 0;

  task automatic read_register(input logic [11:0] offset, output logic [31:0] value, output logic error);
    int waited;

    @(negedge fab_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr  = offset;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;

    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < READY_LIMIT);

    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    while (ahb_hreadyout !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge fab_clk);
      waited++;
    end

    value = ahb_hrdata;
    error = ahb_hresp;
    reads++;
    if (waited >= READY_LIMIT) begin
      read_faults++;
      $error("xcheck_tb: read of 0x%03h never completed", offset);
    end
  endtask

  task automatic read_all(input string when);
    logic [11:0] offset;
    logic [31:0] value;
    logic        error;

    for (int range = 0; range < RANGES; range++) begin
      for (int word = 0; word < RANGE_COUNT[range]; word++) begin
        offset = RANGE_FIRST[range] + 12'(4 * word);
        read_register(offset, value, error);
        if ($isunknown(value) || error !== 1'b0) begin
          read_faults++;
          $error("xcheck_tb: %s read of 0x%03h gave %h, response %b", when, offset, value, error);
        end
      end
    end

    read_register(UNMAPPED, value, error);
    if (error !== 1'b1) begin
      read_faults++;
      $error("xcheck_tb: %s read of unmapped 0x%03h gave response %b", when, UNMAPPED, error);
    end
  endtask

  // The command path comes up after every reset; reads wait until it has
  task automatic wait_sync(input string when);
    logic [31:0] value;
    logic        error;
    int          polls;

    polls = 0;
    do begin
      read_register(STATUS, value, error);
      polls++;
    end while (value[SYNC_BIT] !== 1'b0 && polls < SYNC_LIMIT);
    if (value[SYNC_BIT] !== 1'b0) begin
      read_faults++;
      $error("xcheck_tb: %s STATUS.SYNC never cleared (STATUS %h)", when, value);
    end
  endtask

  // ==========================================================================
  // Ring and chain words
  // ==========================================================================

  task automatic send_words(input int count);
    repeat (count) begin
      @(negedge core_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = {8{$urandom()}};
      red_in_valid  = 1'b1;
      red_in_data   = {$urandom(), $urandom()};
      @(negedge core_clk);
      ring_in_valid = 1'b0;
      red_in_valid  = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic reset_alone(input string name);
    @(negedge core_clk);
    case (name)
      "core_rst_n": core_rst_n = 1'b0;
      "fab_rst_n":  fab_rst_n  = 1'b0;
      default:      net_rst_n  = 1'b0;
    endcase
    repeat (ALONE_CORE_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    net_rst_n  = 1'b1;
    send_words(4);
    repeat (SETTLE_FAB_CYCLES) @(posedge fab_clk);
    wait_sync({"after ", name});
    read_all({"after ", name});
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power-up, all resets together
    repeat (POWER_UP_FAB_CYCLES) @(posedge fab_clk);
    #(FAB_PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    net_rst_n  = 1'b1;

    send_words(4);
    repeat (SETTLE_FAB_CYCLES) @(posedge fab_clk);
    wait_sync("after power-up");
    read_all("after power-up");

    // each reset alone
    reset_alone("core_rst_n");
    reset_alone("fab_rst_n");
    reset_alone("net_rst_n");

    repeat (SETTLE_FAB_CYCLES) @(posedge fab_clk);

    // verdict
    $display("xcheck_tb: %0d samples from fab_clk edge %0d (%0d with a data valid), %0d with unknown outputs, %0d reads, %0d read faults",
             samples, JUDGE_FROM_FAB_EDGE, data_samples, faults, reads, read_faults);
    if (faults == 0 && read_faults == 0 && samples > 0) begin
      $display("xcheck_tb: PASS");
    end else begin
      $error("xcheck_tb: FAIL");
    end
    $finish;
  end

endmodule
