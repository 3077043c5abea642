// ============================================================================
// control_tb.sv  Unit bench of the register block, crossings and arbiter
// ============================================================================

`timescale 1ps/1ps

module control_tb;
  import icu_regs_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;
  logic scan_en    = 1'b0;
  logic scan_mode  = 1'b0;

  always #588  core_clk = !core_clk;
  always #1000 fab_clk  = !fab_clk;

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR %0t %s", $time, text);
    errors++;
  endtask

  // ==========================================================================
  // Control path as wired in the macro top
  // ==========================================================================

  logic core_reset_n;
  logic core_fab_reset_n;
  logic fab_reset_n;
  logic fab_core_reset_n;
  logic core_link_reset_n;
  logic fab_link_reset_n;

  reset_sync u_core_reset     (.clk(core_clk), .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_out_n(core_reset_n));
  reset_sync u_core_fab_reset (.clk(core_clk), .rst_in_n(fab_rst_n),  .scan_mode(scan_mode), .rst_out_n(core_fab_reset_n));
  reset_sync u_fab_reset      (.clk(fab_clk),  .rst_in_n(fab_rst_n),  .scan_mode(scan_mode), .rst_out_n(fab_reset_n));
  reset_sync u_fab_core_reset (.clk(fab_clk),  .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_out_n(fab_core_reset_n));

  assign core_link_reset_n = core_reset_n & core_fab_reset_n;
  assign fab_link_reset_n  = fab_reset_n & fab_core_reset_n;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  // a second slave may own the bus while this one is in reset
  logic        other_slave = 1'b0;
  assign hready = other_slave ? 1'b1 : hreadyout;

  logic                    command_load;
  logic [COMMAND_BITS-1:0] command_source;
  logic                    command_free;
  logic                    command_valid;
  logic [COMMAND_BITS-1:0] command_word;
  logic                    command_taken;
  logic                    result_load;
  logic [RESULT_BITS-1:0]  result_source;
  logic                    result_free;
  logic                    result_valid;
  logic [RESULT_BITS-1:0]  result_word;
  logic                    result_taken;

  reg_block u_reg_block (
    .clk(fab_clk), .rst_n(fab_reset_n), .core_rst_n(fab_core_reset_n), .scan_en(scan_en),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hready(hready), .hreadyout(hreadyout), .hrdata(hrdata), .hresp(hresp), .irq(irq),
    .command_load(command_load), .command_word(command_source), .command_free(command_free),
    .result_valid(result_valid), .result_word(result_word), .result_taken(result_taken)
  );

  cdc_handshake #(.WIDTH(COMMAND_BITS)) u_command_path (
    .scan_en(scan_en),
    .source_clk(fab_clk), .source_rst_n(fab_link_reset_n), .source_load(command_load),
    .source_data(command_source), .source_free(command_free),
    .dest_clk(core_clk), .dest_rst_n(core_link_reset_n), .dest_valid(command_valid),
    .dest_data(command_word), .dest_taken(command_taken)
  );

  cdc_handshake #(.WIDTH(RESULT_BITS)) u_result_path (
    .scan_en(scan_en),
    .source_clk(core_clk), .source_rst_n(core_link_reset_n), .source_load(result_load),
    .source_data(result_source), .source_free(result_free),
    .dest_clk(fab_clk), .dest_rst_n(fab_link_reset_n), .dest_valid(result_valid),
    .dest_data(result_word), .dest_taken(result_taken)
  );

  logic         window_req;
  logic         window_gnt;
  logic         window_write;
  logic [1:0]   window_memory;
  logic [8:0]   window_index;
  logic [127:0] window_wdata;
  logic         window_rvalid;
  logic [127:0] window_rdata;

  logic integrator_start, settle_start, shake_start, out_start, reduce_start, step_end;
  logic force_enable, core_active;
  logic integrator_done = 1'b0;
  logic settle_done = 1'b0;
  logic shake_done = 1'b0;
  logic out_done = 1'b0;

  logic [15:0]  drop_count = 16'd0;
  logic [15:0]  iterations = 16'd0;
  logic         iter_cap = 1'b0;
  logic [31:0]  ke_sum = 32'd0;
  logic [23:0]  res_max = 24'd0;
  logic         red_out_valid = 1'b0;
  logic [63:0]  red_out_data = 64'd0;

  logic [9:0]   atom_count;
  logic         first_step;
  logic [3:0]   step_tag;
  logic         chain_head;
  logic         chain_enable;
  logic [23:0]  lambda;
  logic [15:0]  dt_q;
  logic [23:0]  inv_dt;
  logic [23:0]  tolerance;
  logic [7:0]   water_base;
  logic [8:0]   water_count;
  logic [7:0]   group_base;
  logic [8:0]   group_count;
  logic [383:0] kick_coef;
  logic [255:0] half_mass;
  logic [191:0] settle_param;

  step_ctrl u_step_ctrl (
    .clk(core_clk), .rst_n(core_reset_n), .link_rst_n(core_link_reset_n), .scan_en(scan_en),
    .command_valid(command_valid), .command_word(command_word), .command_taken(command_taken),
    .result_load(result_load), .result_word(result_source), .result_free(result_free),
    .window_req(window_req), .window_gnt(window_gnt), .window_write(window_write),
    .window_memory(window_memory), .window_index(window_index), .window_wdata(window_wdata),
    .window_rvalid(window_rvalid), .window_rdata(window_rdata),
    .integrator_start(integrator_start), .integrator_done(integrator_done), .force_enable(force_enable),
    .settle_start(settle_start), .settle_done(settle_done), .shake_start(shake_start), .shake_done(shake_done),
    .out_start(out_start), .out_done(out_done), .reduce_start(reduce_start), .step_end(step_end),
    .core_active(core_active), .drop_count(drop_count), .iterations(iterations), .iter_cap(iter_cap),
    .ke_sum(ke_sum), .res_max(res_max), .red_out_valid(red_out_valid), .red_out_data(red_out_data),
    .atom_count(atom_count), .first_step(first_step), .step_tag(step_tag), .chain_head(chain_head),
    .chain_enable(chain_enable), .lambda(lambda), .dt_q(dt_q), .inv_dt(inv_dt), .tolerance(tolerance),
    .water_base(water_base), .water_count(water_count), .group_base(group_base), .group_count(group_count),
    .kick_coef(kick_coef), .half_mass(half_mass), .settle_param(settle_param)
  );

  // requesters driven by the bench
  logic         integrator_rd_req = 0, integrator_wr_req = 0, settle_rd_req = 0, settle_wr_req = 0, shake_rd_req = 0, shake_wr_req = 0;
  logic         stream_rd_req = 0, settle_t_req = 0, shake_t_req = 0, shake_b_req = 0;
  logic [8:0]   integrator_rd_atom = 0, integrator_wr_atom = 0, settle_rd_atom = 0, settle_wr_atom = 0, shake_rd_atom = 0, shake_wr_atom = 0;
  logic [8:0]   stream_rd_atom = 0;
  logic [1:0]   integrator_wr_mask = 0, settle_wr_mask = 0, shake_wr_mask = 0;
  logic [127:0] integrator_wr_pos = 0, integrator_wr_vel = 0, settle_wr_pos = 0, settle_wr_vel = 0, shake_wr_pos = 0, shake_wr_vel = 0;
  logic [7:0]   settle_t_addr = 0, shake_t_addr = 0;
  logic [5:0]   shake_b_addr = 0;
  logic         integrator_rd_gnt, integrator_wr_gnt, settle_rd_gnt, settle_wr_gnt, shake_rd_gnt, shake_wr_gnt, stream_rd_gnt;
  logic         settle_t_gnt, shake_t_gnt, shake_b_gnt;
  logic         integrator_rd_valid, settle_rd_valid, shake_rd_valid, stream_rd_valid, settle_t_valid, shake_t_valid, shake_b_valid;
  logic [127:0] integrator_rd_pos, integrator_rd_vel, settle_rd_pos, settle_rd_vel, shake_rd_pos, shake_rd_vel, stream_rd_pos, stream_rd_vel;
  logic [63:0]  settle_t_data, shake_t_data;
  logic [27:0]  shake_b_data;

  logic [1:0]        p_enable, p_write, v_enable, v_write;
  logic [1:0][7:0]   p_address, v_address;
  logic [1:0][127:0] p_write_data, p_read_data, v_write_data, v_read_data;
  logic              topo_enable, topo_write, bpar_enable, bpar_write;
  logic [7:0]        topo_address;
  logic [63:0]       topo_write_data, topo_read_data;
  logic [5:0]        bpar_address;
  logic [27:0]       bpar_write_data, bpar_read_data;

  bank_arbiter u_bank_arbiter (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en),
    .integrator_rd_req(integrator_rd_req), .integrator_rd_gnt(integrator_rd_gnt), .integrator_rd_atom(integrator_rd_atom),
    .integrator_rd_valid(integrator_rd_valid), .integrator_rd_pos(integrator_rd_pos), .integrator_rd_vel(integrator_rd_vel),
    .integrator_wr_req(integrator_wr_req), .integrator_wr_gnt(integrator_wr_gnt), .integrator_wr_atom(integrator_wr_atom),
    .integrator_wr_mask(integrator_wr_mask), .integrator_wr_pos(integrator_wr_pos), .integrator_wr_vel(integrator_wr_vel),
    .settle_rd_req(settle_rd_req), .settle_rd_gnt(settle_rd_gnt), .settle_rd_atom(settle_rd_atom),
    .settle_rd_valid(settle_rd_valid), .settle_rd_pos(settle_rd_pos), .settle_rd_vel(settle_rd_vel),
    .settle_wr_req(settle_wr_req), .settle_wr_gnt(settle_wr_gnt), .settle_wr_atom(settle_wr_atom),
    .settle_wr_mask(settle_wr_mask), .settle_wr_pos(settle_wr_pos), .settle_wr_vel(settle_wr_vel),
    .settle_t_req(settle_t_req), .settle_t_gnt(settle_t_gnt), .settle_t_addr(settle_t_addr),
    .settle_t_valid(settle_t_valid), .settle_t_data(settle_t_data),
    .shake_rd_req(shake_rd_req), .shake_rd_gnt(shake_rd_gnt), .shake_rd_atom(shake_rd_atom),
    .shake_rd_valid(shake_rd_valid), .shake_rd_pos(shake_rd_pos), .shake_rd_vel(shake_rd_vel),
    .shake_wr_req(shake_wr_req), .shake_wr_gnt(shake_wr_gnt), .shake_wr_atom(shake_wr_atom),
    .shake_wr_mask(shake_wr_mask), .shake_wr_pos(shake_wr_pos), .shake_wr_vel(shake_wr_vel),
    .shake_t_req(shake_t_req), .shake_t_gnt(shake_t_gnt), .shake_t_addr(shake_t_addr),
    .shake_t_valid(shake_t_valid), .shake_t_data(shake_t_data),
    .shake_b_req(shake_b_req), .shake_b_gnt(shake_b_gnt), .shake_b_addr(shake_b_addr),
    .shake_b_valid(shake_b_valid), .shake_b_data(shake_b_data),
    .stream_rd_req(stream_rd_req), .stream_rd_gnt(stream_rd_gnt), .stream_rd_atom(stream_rd_atom),
    .stream_rd_valid(stream_rd_valid), .stream_rd_pos(stream_rd_pos), .stream_rd_vel(stream_rd_vel),
    .window_req(window_req), .window_gnt(window_gnt), .window_write(window_write),
    .window_memory(window_memory), .window_index(window_index), .window_wdata(window_wdata),
    .window_rvalid(window_rvalid), .window_rdata(window_rdata),
    .p_enable(p_enable), .p_write(p_write), .p_address(p_address), .p_write_data(p_write_data),
    .p_read_data(p_read_data), .v_enable(v_enable), .v_write(v_write), .v_address(v_address),
    .v_write_data(v_write_data), .v_read_data(v_read_data),
    .topo_enable(topo_enable), .topo_write(topo_write), .topo_address(topo_address),
    .topo_write_data(topo_write_data), .topo_read_data(topo_read_data),
    .bpar_enable(bpar_enable), .bpar_write(bpar_write), .bpar_address(bpar_address),
    .bpar_write_data(bpar_write_data), .bpar_read_data(bpar_read_data)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x128 u_p (.clk(core_clk), .enable(p_enable[bank]), .write(p_write[bank]), .address(p_address[bank]),
                      .write_data(p_write_data[bank]), .read_data(p_read_data[bank]));
    sram_256x128 u_v (.clk(core_clk), .enable(v_enable[bank]), .write(v_write[bank]), .address(v_address[bank]),
                      .write_data(v_write_data[bank]), .read_data(v_read_data[bank]));
  end

  sram_256x64 u_topo (.clk(core_clk), .enable(topo_enable), .write(topo_write), .address(topo_address),
                      .write_data(topo_write_data), .read_data(topo_read_data));
  sram_64x28  u_bpar (.clk(core_clk), .enable(bpar_enable), .write(bpar_write), .address(bpar_address),
                      .write_data(bpar_write_data), .read_data(bpar_read_data));

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam logic [11:0] A_CONTROL      = 12'h000;
  localparam logic [11:0] A_STATUS       = 12'h004;
  localparam logic [11:0] A_IRQ_STATUS   = 12'h008;
  localparam logic [11:0] A_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] A_KE_SUM       = 12'h010;
  localparam logic [11:0] A_RES_MAX      = 12'h014;
  localparam logic [11:0] A_STEP_CYCLES  = 12'h018;
  localparam logic [11:0] A_STEP_COUNTS  = 12'h01C;
  localparam logic [11:0] A_CHAIN_STATUS = 12'h020;
  localparam logic [11:0] A_CHAIN_KE     = 12'h024;
  localparam logic [11:0] A_CHAIN_RES    = 12'h028;
  localparam logic [11:0] A_WIN_CMD      = 12'h040;
  localparam logic [11:0] A_WIN_DATA     = 12'h050;
  localparam logic [11:0] A_WIN_RDATA    = 12'h060;
  localparam logic [11:0] A_STEP_CONFIG  = 12'h100;
  localparam logic [11:0] A_LAMBDA       = 12'h104;
  localparam logic [11:0] A_DT_Q         = 12'h108;
  localparam logic [11:0] A_WATER        = 12'h114;
  localparam logic [11:0] A_KC           = 12'h140;
  localparam logic [11:0] A_HALF_MASS    = 12'h180;
  localparam logic [11:0] A_SETTLE       = 12'h1C0;

  // Signals are driven at the falling edge and the ready lines are looked at
  // there, so every decision is about the next rising edge.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] rdata, output logic error);
    @(negedge fab_clk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    while (!hready) @(negedge fab_clk);
    @(negedge fab_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) @(negedge fab_clk);
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(1'b1, address, data, 3'b010, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("write 0x%03h response %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, input logic expect_error = 1'b0);
    logic error;
    ahb_transfer(1'b0, address, 32'h0, 3'b010, data, error);
    if (error !== expect_error) begin
      fail($sformatf("read 0x%03h response %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read 0x%03h = 0x%08h, expected 0x%08h", address, data & mask, expected & mask));
    end
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit = 2000);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      read_reg(A_STATUS, data);
      if (data[bit_index] === value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d never became %0b", bit_index, value));
  endtask

  task automatic window_write_word(input logic [1:0] memory, input logic [8:0] index, input logic [127:0] data);
    for (int k = 0; k < 4; k++) begin
      write_reg(A_WIN_DATA + 12'(4*k), data[32*k +: 32]);
    end
    write_reg(A_WIN_CMD, {15'h0, 1'b1, 2'b00, memory, 3'b000, index});
  endtask

  task automatic window_read_word(input logic [1:0] memory, input logic [8:0] index, output logic [127:0] data);
    logic [31:0] word;
    write_reg(A_WIN_CMD, {15'h0, 1'b0, 2'b00, memory, 3'b000, index});
    wait_status(STATUS_WIN_BUSY, 1'b0);
    for (int k = 0; k < 4; k++) begin
      read_reg(A_WIN_RDATA + 12'(4*k), word);
      data[32*k +: 32] = word;
    end
  endtask

  // ==========================================================================
  // Unit models
  // ==========================================================================

  int   integrator_delay = 20;
  bit   hold_integrator  = 0;
  int   steps_started    = 0;
  logic [127:0] seen_position;
  logic [23:0]  seen_lambda;
  logic [9:0]   seen_atoms;

  // the integrator model reads atom 5 through its own channel at start
  always @(posedge core_clk) begin
    if (integrator_start) begin
      steps_started++;
      seen_lambda = lambda;
      seen_atoms  = atom_count;
      fork
        begin
          @(negedge core_clk);
          integrator_rd_req  = 1'b1;
          integrator_rd_atom = 9'd5;
          while (!integrator_rd_gnt) @(negedge core_clk);
          @(negedge core_clk);
          integrator_rd_req = 1'b0;
          while (!integrator_rd_valid) @(negedge core_clk);
          seen_position = integrator_rd_pos;
          repeat (integrator_delay) @(negedge core_clk);
          while (hold_integrator) @(negedge core_clk);
          integrator_done = 1'b1;
          @(negedge core_clk);
          integrator_done = 1'b0;
        end
      join_none
    end
    if (settle_start) begin
      fork
        begin
          repeat (30) @(negedge core_clk);
          settle_done = 1'b1;
          @(negedge core_clk);
          settle_done = 1'b0;
        end
      join_none
    end
    if (shake_start) begin
      fork
        begin
          repeat (12) @(negedge core_clk);
          shake_done = 1'b1;
          @(negedge core_clk);
          shake_done = 1'b0;
        end
      join_none
    end
    if (out_start) begin
      fork
        begin
          repeat (15) @(negedge core_clk);
          out_done = 1'b1;
          @(negedge core_clk);
          out_done = 1'b0;
        end
      join_none
    end
  end

  // ==========================================================================
  // Outputs known after reset
  // ==========================================================================

  bit fab_checked  = 0;
  bit core_checked = 0;

  always @(negedge fab_clk) begin
    if (fab_checked && $isunknown({hreadyout, hresp, irq, hrdata})) begin
      fail("AHB output unknown after reset");
    end
  end

  always @(negedge core_clk) begin
    if (core_checked && $isunknown({integrator_start, settle_start, shake_start, out_start, reduce_start,
                                    step_end, force_enable, core_active, window_req, p_enable, v_enable,
                                    topo_enable, bpar_enable})) begin
      fail("core control output unknown after reset");
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic configure_step(input logic [9:0] atoms, input logic [3:0] tag);
    write_reg(A_STEP_CONFIG, {6'h0, 1'b1, 1'b0, 4'h0, tag, 3'h0, 1'b0, 2'h0, atoms});
  endtask

  task automatic run_step_and_check(input logic [31:0] ke, input logic [23:0] residual);
    logic [31:0] data;
    ke_sum     = ke;
    res_max    = residual;
    drop_count = 16'd3;
    iterations = 16'd42;
    write_reg(A_CONTROL, 32'h1);
    wait_status(STATUS_DONE, 1'b1);
    check_reg(A_STATUS, 32'h0000_0002, 32'h0000_00FF);
    check_reg(A_KE_SUM, ke);
    check_reg(A_RES_MAX, {8'h0, residual});
    check_reg(A_STEP_COUNTS, {16'd42, 16'd3});
    read_reg(A_STEP_CYCLES, data);
    if (data < 32'd60 || data > 32'd200) begin
      fail($sformatf("STEP_CYCLES %0d out of range", data));
    end
  endtask

  initial begin
    logic [31:0]  data;
    logic [31:0]  rdata;
    logic         error;
    logic [127:0] word;
    int           started;

    fork
      begin
        #5ms;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // ------------------------------------------------------------------------
    // power-up
    // ------------------------------------------------------------------------
    repeat (8) @(posedge fab_clk);
    fab_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge fab_clk);
    fab_checked  = 1;
    core_checked = 1;
    wait_status(STATUS_SYNC, 1'b0);
    check_reg(A_STATUS, 32'h0, 32'hFF);
    check_reg(A_LAMBDA, 32'h0040_0000);
    check_reg(A_STEP_CONFIG, 32'h0);

    // ------------------------------------------------------------------------
    // error responses and masks
    // ------------------------------------------------------------------------
    ahb_transfer(1'b0, A_STATUS, 32'h0, 3'b001, rdata, error);
    if (!error) fail("half-word read not refused");
    read_reg(12'h200, data, 1'b1);
    read_reg(12'h11C, data, 1'b1);
    write_reg(A_STATUS, 32'h1, 1'b1);
    write_reg(A_CONTROL, 32'h1, 1'b1);
    write_reg(A_WIN_CMD, {15'h0, 1'b0, 2'b00, MEMORY_TOPO, 3'b000, 9'd256}, 1'b1);
    write_reg(A_WIN_CMD, {15'h0, 1'b0, 2'b00, MEMORY_BPAR, 3'b000, 9'd64}, 1'b1);
    write_reg(A_DT_Q, 32'hFFFF_FFFF);
    check_reg(A_DT_Q, 32'h0000_FFFF);
    write_reg(A_WATER, 32'h0181_00F0);
    configure_step(10'd4, 4'd3);
    write_reg(A_CONTROL, 32'h1, 1'b1);
    write_reg(A_WATER, 32'h0010_0000);
    write_reg(A_CONTROL, 32'h0);

    // ------------------------------------------------------------------------
    // window on every memory
    // ------------------------------------------------------------------------
    window_write_word(MEMORY_V, 9'd5, 128'h5555_0000_0000_0003_0000_0002_0000_0001);
    window_write_word(MEMORY_P, 9'd5, 128'h0000_0501_0000_0030_0000_0020_0000_0010);
    window_write_word(MEMORY_P, 9'd6, 128'h0000_0601_0000_0031_0000_0021_0000_0011);
    window_write_word(MEMORY_TOPO, 9'd255, 128'hFFFF_FFFF_FFFF_FFFF_8000_0000_0000_0077);
    window_write_word(MEMORY_BPAR, 9'd63, 128'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_0ABC_DEF1);
    window_read_word(MEMORY_V, 9'd5, word);
    if (word !== 128'h5555_0000_0000_0003_0000_0002_0000_0001) fail("V read back");
    window_read_word(MEMORY_P, 9'd5, word);
    if (word !== 128'h0000_0501_0000_0030_0000_0020_0000_0010) fail("P read back");
    window_read_word(MEMORY_P, 9'd6, word);
    if (word !== 128'h0000_0601_0000_0031_0000_0021_0000_0011) fail("P odd bank read back");
    window_read_word(MEMORY_TOPO, 9'd255, word);
    if (word !== {64'h0, 64'h8000_0000_0000_0077}) fail("TOPO read back");
    window_read_word(MEMORY_BPAR, 9'd63, word);
    if (word !== {100'h0, 28'hABC_DEF1}) fail("BPAR read back");

    // ------------------------------------------------------------------------
    // first step: window write then START back to back, STATUS in the next cycle
    // ------------------------------------------------------------------------
    write_reg(A_IRQ_ENABLE, 32'h3);
    write_reg(A_LAMBDA, 32'h0012_3456);
    configure_step(10'd4, 4'd3);
    for (int k = 0; k < 4; k++) begin
      write_reg(A_WIN_DATA + 12'(4*k), 32'hA000_0000 + k);
    end
    write_reg(A_WIN_CMD, {15'h0, 1'b1, 2'b00, MEMORY_P, 3'b000, 9'd5});
    @(negedge fab_clk);
    hsel = 1'b1; htrans = 2'b10; haddr = A_CONTROL; hwrite = 1'b1;
    while (!hready) @(negedge fab_clk);
    @(negedge fab_clk);
    hwdata = 32'h1;
    haddr  = A_STATUS; hwrite = 1'b0;
    while (!hreadyout) @(negedge fab_clk);
    if (hresp) fail("START refused");
    @(negedge fab_clk);
    hsel = 1'b0; htrans = 2'b00;
    while (!hreadyout) @(negedge fab_clk);
    if (hrdata[STATUS_BUSY] !== 1'b1 || hrdata[STATUS_DONE] !== 1'b0) fail("STATUS after START");
    ke_sum = 32'h0000_1234; res_max = 24'h00_0042; drop_count = 16'd1; iterations = 16'd6;

    // parameter write and refused commands during the step
    write_reg(A_LAMBDA, 32'h0065_4321);
    write_reg(A_WIN_CMD, {15'h0, 1'b0, 2'b00, MEMORY_P, 3'b000, 9'd5}, 1'b1);
    write_reg(A_CONTROL, 32'h1, 1'b1);
    wait_status(STATUS_DONE, 1'b1);
    if (seen_position !== 128'hA000_0003_A000_0002_A000_0001_A000_0000) fail("step did not read the last window write");
    if (seen_lambda !== 24'h12_3456) fail("working set LAMBDA");
    if (seen_atoms !== 10'd4) fail("working set ATOM_COUNT");
    check_reg(A_KE_SUM, 32'h0000_1234);
    check_reg(A_RES_MAX, 32'h0000_0042);
    check_reg(A_STEP_COUNTS, {16'd6, 16'd1});
    check_reg(A_IRQ_STATUS, 32'h1);
    if (!irq) fail("irq after DONE");
    write_reg(A_IRQ_STATUS, 32'h1);
    check_reg(A_IRQ_STATUS, 32'h0);
    @(negedge fab_clk);
    if (irq) fail("irq after clear");

    // ------------------------------------------------------------------------
    // second step picks up the parameter written during the first
    // ------------------------------------------------------------------------
    run_step_and_check(32'h0000_5678, 24'h00_0101);
    if (seen_lambda !== 24'h65_4321) fail("parameter written during a step not applied at the next START");

    // ------------------------------------------------------------------------
    // chain word capture
    // ------------------------------------------------------------------------
    @(negedge core_clk);
    red_out_valid = 1'b1;
    red_out_data  = {4'd2, 4'd1, 32'h1111_1111, 24'h00_0011};
    @(negedge core_clk);
    red_out_data  = {4'd3, 4'd2, 32'h2222_2222, 24'h00_0022};
    @(negedge core_clk);
    red_out_valid = 1'b0;
    repeat (20) @(negedge fab_clk);
    check_reg(A_CHAIN_STATUS, 32'h0000_0132);
    check_reg(A_CHAIN_KE, 32'h2222_2222);
    check_reg(A_CHAIN_RES, 32'h0000_0022);

    // ------------------------------------------------------------------------
    // core reset alone in phase 1, START refused until RELOADED
    // ------------------------------------------------------------------------
    write_reg(A_IRQ_STATUS, 32'h3);
    hold_integrator = 1;
    write_reg(A_CONTROL, 32'h1);
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_status(STATUS_CORE_RESET, 1'b1);
    check_reg(A_STATUS, 32'h0000_00E4, 32'h0000_00FF);
    check_reg(A_IRQ_STATUS, 32'h2);
    write_reg(A_CONTROL, 32'h1, 1'b1);
    write_reg(A_WIN_CMD, {15'h0, 1'b0, 2'b00, MEMORY_P, 3'b000, 9'd5}, 1'b1);
    write_reg(A_LAMBDA, 32'h0077_7777);
    hold_integrator = 0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_status(STATUS_CORE_RESET, 1'b0, 10);
    read_reg(A_STATUS, data);
    if (!data[STATUS_BUSY] && data[STATUS_SYNC]) fail("BUSY clear while SYNC");
    write_reg(A_CONTROL, 32'h1, 1'b1);
    wait_status(STATUS_SYNC, 1'b0);
    check_reg(A_STATUS, 32'h0000_0084, 32'h0000_00FF);

    // a fabric reset alone keeps STALE
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (6) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (3) @(negedge fab_clk);
    wait_status(STATUS_SYNC, 1'b0);
    check_reg(A_STATUS, 32'h0000_0080, 32'h0000_00FF);
    write_reg(A_LAMBDA, 32'h0077_7777);
    configure_step(10'd4, 4'd3);

    // refused while STALE, START with RELOADED in one write included
    started = steps_started;
    write_reg(A_CONTROL, 32'h1, 1'b1);
    write_reg(A_CONTROL, 32'h3, 1'b1);
    repeat (20) @(negedge core_clk);
    if (steps_started != started) fail("START while STALE reached the core");
    check_reg(A_STATUS, 32'h0000_0080, 32'h0000_00FF);

    // reload through the window, then RELOADED
    window_write_word(MEMORY_P, 9'd5, 128'h0000_0501_0000_0130_0000_0120_0000_0110);
    window_write_word(MEMORY_V, 9'd5, 128'h5555_0000_0000_0013_0000_0012_0000_0011);
    window_read_word(MEMORY_P, 9'd5, word);
    if (word !== 128'h0000_0501_0000_0130_0000_0120_0000_0110) fail("window write while STALE");
    write_reg(A_CONTROL, 32'h2);
    check_reg(A_STATUS, 32'h0000_0000, 32'h0000_0080);
    run_step_and_check(32'h0000_9999, 24'h00_0303);
    if (steps_started != started + 1) fail("START after RELOADED not taken");
    if (seen_lambda !== 24'h77_7777) fail("parameter written after the resets lost");
    if (seen_position !== 128'h0000_0501_0000_0130_0000_0120_0000_0110) fail("step did not read the reloaded word");

    // ------------------------------------------------------------------------
    // core reset as the fabric leaves reset during a step
    // ------------------------------------------------------------------------
    write_reg(A_IRQ_STATUS, 32'h3);
    hold_integrator = 1;
    write_reg(A_CONTROL, 32'h1);
    repeat (10) @(negedge core_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (6) @(negedge fab_clk);
    fab_rst_n  = 1'b1;
    core_rst_n = 1'b0;
    hold_integrator = 0;
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_status(STATUS_SYNC, 1'b0);
    check_reg(A_STATUS, 32'h0000_0084, 32'h0000_00FF);
    check_reg(A_IRQ_STATUS, 32'h2);
    write_reg(A_CONTROL, 32'h2);
    check_reg(A_STATUS, 32'h0000_0004, 32'h0000_00FF);
    write_reg(A_IRQ_STATUS, 32'h3);
    configure_step(10'd4, 4'd3);
    // ------------------------------------------------------------------------
    // fabric reset alone in phase 1
    // ------------------------------------------------------------------------
    hold_integrator = 1;
    ke_sum = 32'h0000_ABCD;
    write_reg(A_CONTROL, 32'h1);
    repeat (10) @(negedge core_clk);
    fab_rst_n = 1'b0;
    repeat (6) @(negedge fab_clk);
    fab_rst_n = 1'b1;

    // the next address phase lands in the first cycle out of reset
    @(negedge fab_clk);
    check_reg(A_STATUS, 32'h0000_0041, 32'h0000_0043);
    wait_status(STATUS_SYNC, 1'b0);
    check_reg(A_STATUS, 32'h0000_0001, 32'h0000_0043);
    write_reg(A_CONTROL, 32'h1, 1'b1);
    hold_integrator = 0;
    wait_status(STATUS_DONE, 1'b1);
    check_reg(A_KE_SUM, 32'h0000_ABCD);
    check_reg(A_LAMBDA, 32'h0040_0000);

    // step ending while the fabric is in reset
    configure_step(10'd4, 4'd4);
    hold_integrator = 1;
    ke_sum = 32'h0000_7777;
    write_reg(A_CONTROL, 32'h1);
    repeat (10) @(negedge core_clk);
    fab_rst_n = 1'b0;
    hold_integrator = 0;
    repeat (100) @(negedge core_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge fab_clk);
    wait_status(STATUS_SYNC, 1'b0);
    wait_status(STATUS_DONE, 1'b1);
    check_reg(A_KE_SUM, 32'h0000_7777);
    check_reg(A_LAMBDA, 32'h0040_0000);
    configure_step(10'd4, 4'd5);
    run_step_and_check(32'h0000_0001, 24'h00_0001);
    if (seen_lambda !== 24'h40_0000) fail("replay after fabric reset");

    // ------------------------------------------------------------------------
    // address phase accepted while the register block is in reset
    // ------------------------------------------------------------------------
    @(negedge fab_clk);
    fab_rst_n   = 1'b0;
    other_slave = 1'b1;
    repeat (4) @(negedge fab_clk);
    hsel = 1'b1; htrans = 2'b10; haddr = A_LAMBDA; hwrite = 1'b1;
    @(negedge fab_clk);
    other_slave = 1'b0;
    hsel = 1'b0; htrans = 2'b00; hwdata = 32'h0011_1111;
    if (hreadyout !== 1'b0) fail("transfer in reset not held");
    fab_rst_n = 1'b1;
    while (!hreadyout) @(negedge fab_clk);
    if (hresp !== 1'b1) fail("transfer in reset not answered with ERROR");
    check_reg(A_LAMBDA, 32'h0040_0000);

    // ------------------------------------------------------------------------
    // arbiter: writes first, SHAKE before SETTLE, read sees earlier write
    // ------------------------------------------------------------------------
    wait_status(STATUS_SYNC, 1'b0);
    @(negedge core_clk);
    shake_wr_req = 1; shake_wr_atom = 9'd8; shake_wr_mask = 2'b01; shake_wr_pos = 128'h5A;
    settle_wr_req = 1; settle_wr_atom = 9'd10; settle_wr_mask = 2'b11; settle_wr_pos = 128'h5B; settle_wr_vel = 128'h5C;
    settle_rd_req = 1; settle_rd_atom = 9'd8;
    #1;
    if (!shake_wr_gnt || settle_wr_gnt || settle_rd_gnt) fail("bank priority");
    @(negedge core_clk);
    shake_wr_req = 0;
    #1;
    if (!settle_wr_gnt || settle_rd_gnt) fail("second write before read");
    @(negedge core_clk);
    settle_wr_req = 0;
    #1;
    if (!settle_rd_gnt) fail("read after writes");
    @(negedge core_clk);
    settle_rd_req = 0;
    repeat (2) @(negedge core_clk);
    if (!settle_rd_valid || settle_rd_pos !== 128'h5A) fail("read latency or data after write");
    @(negedge core_clk);
    if (settle_rd_valid) fail("read valid longer than one cycle");

    repeat (20) @(negedge fab_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
