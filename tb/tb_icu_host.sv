// ============================================================================
// tb_icu_host.sv  Host and streams of one copy in the pair bench
// ============================================================================

module tb_icu_host #(
  parameter string NAME = "c0"
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_reset_pin_n,
  output logic         core_reset_n,
  output logic         fab_reset_n,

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

  localparam int DONE       = 1;
  localparam int CORE_RESET = 5;
  localparam int SYNC       = 6;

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
  bit hold_forces;
  int leftover_first;
  int leftover_step;
  int dropped_expected;

  initial begin
    step_window      = 1'b0;
    hold_forces      = 1'b0;
    leftover_first   = -1;
    leftover_step    = 0;
    dropped_expected = 0;
  end

  // Core cycles of the step's first force_in_ready and of its last position
  // word, sampled at the rising edge that takes them
  longint core_cycle;
  bit     ready_seen;
  longint ready_cycle;
  longint last_transfer_cycle;

  initial begin
    core_cycle          = 0;
    ready_seen          = 1'b0;
    ready_cycle         = 0;
    last_transfer_cycle = 0;
  end

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (!ready_seen && force_ready === 1'b1) begin
      ready_seen  = 1'b1;
      ready_cycle = core_cycle;
    end
    if (pos_valid === 1'b1 && pos_ready === 1'b1) begin
      last_transfer_cycle = core_cycle;
    end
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
    if (hold_forces) begin
      u_force.enable = 1'b0;
    end
    u_pos.restart();
    ready_seen  = 1'b0;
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

  // ==========================================================================
  // Own resets
  // ==========================================================================

  // The top ANDs these with the column's reset pins
  initial begin
    core_reset_n = 1'b1;
    fab_reset_n  = 1'b1;
  end

  // A pin changes just after a rising edge of its clock
  task automatic core_reset_after_edge(input logic value);
    @(posedge core_clk);
    #0.1;
    core_reset_n = value;
  endtask

  task automatic fab_reset_after_edge(input logic value);
    @(posedge fab_clk);
    #0.1;
    fab_reset_n = value;
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  task automatic check_true(input string what, input bit condition);
    checks = checks + 1;
    if (!condition) begin
      fail(what);
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    u_ahb.read(address, value);
    check32(what, value, want);
  endtask

  task automatic expect_status(input logic [7:0] mask, input logic [7:0] want, input string what);
    logic [31:0] status;
    u_ahb.read(STATUS, status);
    checks = checks + 1;
    if ((status[7:0] & mask) !== (want & mask) || status[31:8] !== 24'h0) begin
      fail($sformatf("%s: STATUS %02h, expected %02h under mask %02h", what, status, want, mask));
    end
  endtask

  task automatic window_write(input logic [1:0] memory, input int index, input logic [127:0] data);
    u_ahb.clear();
    push_window_write(memory, index, data);
    run_queue("window write");
  endtask

  task automatic wait_forces(input int count);
    for (int i = 0; i < 100000 && u_force.sent < count; i++) begin
      @(negedge core_clk);
    end
    if (u_force.sent < count) begin
      fail($sformatf("only %0d force words taken, %0d expected", u_force.sent, count));
    end
  endtask

  task automatic wait_irq(input string what, input int limit);
    for (int i = 0; i < limit && irq !== 1'b1; i++) begin
      @(negedge fab_clk);
    end
    check_true({"no irq: ", what}, irq === 1'b1);
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE one cycle after a write ends
  task automatic expect_irq(input logic level, input string what);
    repeat (3) @(negedge fab_clk);
    check_true($sformatf("irq %0b, expected %0b: %s", irq, level, what), irq === level);
  endtask

  // STEP_CYCLES less the cycles from the first force_in_ready to the last
  // position word, which leaves a fixed start-up count and the cycles from
  // that word to the step's end
  task automatic step_tail(output int tail);
    logic [31:0] cycles;
    u_ahb.read(STEP_CYCLES, cycles);
    tail = int'(cycles) - int'(last_transfer_cycle - ready_cycle);
  endtask

  // Holds pos_out_ready low from the offer of the step's last word
  task automatic hold_last_word(input int cycles);
    wait (u_pos.count == atoms - 1);
    u_pos.hold_low = 1'b1;
    repeat (cycles) @(posedge core_clk);
    u_pos.hold_low = 1'b0;
  endtask

  task automatic run_case(input string name);
    load_case(name);
    if (atoms == 0) begin
      return;
    end
    program_parameters();
    load_memories();
    for (int index = 0; index < int'(config_word[1]); index++) begin
      run_step(index, step_word[4*index]);
    end
  endtask

  // ==========================================================================
  // Kinetic energy of one atom
  // ==========================================================================

  // sat(rnd(v, 8), 24)
  function automatic longint reduced_velocity(input logic signed [31:0] velocity);
    longint value;
    value = longint'(velocity);
    value = (value >= 0) ? (value + 128) >>> 8 : -((-value + 128) >>> 8);
    if (value > 64'sd8388607) begin
      value = 64'sd8388607;
    end
    if (value < -64'sd8388608) begin
      value = -64'sd8388608;
    end
    return value;
  endfunction

  // rnd(sq * HALF_MASS, 32)
  function automatic logic [31:0] atom_energy(input logic [95:0] velocity, input logic [15:0] half_mass);
    logic [65:0] square;
    longint      reduced;
    square = '0;
    for (int axis = 0; axis < 3; axis++) begin
      reduced = reduced_velocity(velocity[32*axis +: 32]);
      square  = square + 66'(reduced * reduced);
    end
    square = square * 66'(half_mass) + 66'h8000_0000;
    return square[63:32];
  endfunction

  // One first step with no force, no drift and unit scale, so every atom
  // keeps its velocity and position. Three energy terms lie within 2^12 of a
  // rounding tie of rnd(sq * HALF_MASS, 32), two below it and one above, and
  // the velocities carry rounding ties and the 24-bit clamp.
  task automatic load_energy_case();
    logic [31:0]  component [0:17];
    logic [3:0]   kind      [0:5];
    logic [127:0] velocity;
    logic [127:0] position;
    logic [31:0]  energy;
    logic [32:0]  total;

    component = '{32'sd14596991, -32'sd163840,   32'sd90496,
                  -32'sd14880128, 32'sd90112,    -32'sd16384,
                  32'sd13371136,  -32'sd146076,  32'sd130304,
                  32'h7FFF_FFFF,  32'h8000_0000, 32'h0000_0000,
                  32'sd128,       -32'sd128,     32'sd127,
                  -32'sd383,      32'sd384,      -32'sd1};
    kind      = '{4'd1, 4'd1, 4'd2, 4'd3, 4'd1, 4'd0};

    atoms = 6;
    for (int i = 0; i < 64; i++) begin
      config_word[i] = 32'h0;
    end
    config_word[0]  = 32'(atoms);
    config_word[1]  = 32'd1;
    config_word[32] = 32'h0000_0003;
    config_word[33] = 32'h0000_9C35;
    config_word[34] = 32'h0000_5A5B;
    config_word[35] = 32'h0000_FFFF;
    step_word[0]    = 32'h0000_1000 | 32'(atoms);
    step_word[1]    = 32'h0040_0000;

    total = '0;
    for (int atom = 0; atom < atoms; atom++) begin
      velocity = {8'hA5, 8'(atom), 16'h5A0F, component[3*atom + 2], component[3*atom + 1], component[3*atom]};
      position = {10'h0, 9'h0, 9'(atom), kind[atom],
                  32'(atom) * 32'h0301_0001, -32'(atom) * 32'h0010_0101, 32'(atom) * 32'h0100_1003};
      init_pos[atom]    = position;
      init_vel[atom]    = velocity;
      vmem_word[atom]   = velocity;
      force_word[atom]  = {22'h0, 1'b0, 9'(atom), 96'h0};
      stream_word[atom] = {18'h0, kind[atom], 1'b0, 9'(atom), position[95:0]};
      energy            = atom_energy(velocity[95:0], config_word[32 + kind[atom]][15:0]);
      total             = 33'(total[31:0]) + 33'(energy);
      if (total[32]) begin
        total = 33'hFFFF_FFFF;
      end
    end
    for (int i = 0; i < 8; i++) begin
      expect_word[i] = 32'h0;
    end
    expect_word[0] = total[31:0];
  endtask

  // ==========================================================================
  // Checks of one copy
  // ==========================================================================

  // Reset values, interrupt enables, WIN_CMD reads and accesses during a step
  task automatic check_registers();
    logic [31:0]  status;
    logic [127:0] word;
    logic [127:0] first;
    logic [127:0] second;
    logic [31:0]  command;

    // reset values
    wait_ready();
    expect_status(8'hFF, 8'h00, "after power-up");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    reg_expect(KE_SUM, 32'h0, "KE_SUM reset");
    reg_expect(STEP_COUNTS, 32'h0, "STEP_COUNTS reset");
    reg_expect(CHAIN_STATUS, 32'h0, "CHAIN_STATUS reset");
    reg_expect(WIN_CMD, 32'h0, "WIN_CMD reset");
    reg_expect(STEP_CONFIG, 32'h0, "STEP_CONFIG reset");
    reg_expect(LAMBDA, 32'h0040_0000, "LAMBDA reset");

    // each interrupt enable, with the reserved bits written as ones
    for (int value = 0; value < 4; value++) begin
      u_ahb.write(IRQ_ENABLE, 32'hFFFF_FFFC | 32'(value));
      reg_expect(IRQ_ENABLE, 32'(value),
                 $sformatf("IRQ_ENABLE after a write of %08h", 32'hFFFF_FFFC | value));
    end

    program_parameters();
    load_memories();

    // a read of WIN_CMD returns the last command and issues none, also with
    // other data in WIN_DATA0..3
    first  = 128'h0000_0005_0123_4567_89AB_CDEF_0F1E_2D3C;
    second = 128'h0000_0005_7654_3210_FEDC_BA98_C3D2_E1F0;
    u_ahb.clear();
    push_window_write(2'd0, 5, first);
    for (int i = 0; i < 4; i++) begin
      u_ahb.push(1'b1, 1'b1, WIN_DATA + 12'(4 * i), second[32*i +: 32], 3'd2, 0);
    end
    u_ahb.push(1'b1, 1'b0, WIN_CMD, 32'h0, 3'd2, 0);
    u_ahb.push(1'b1, 1'b0, WIN_CMD, 32'h0, 3'd2, 0);
    run_queue("WIN_CMD reads behind a window write");
    check32("WIN_CMD read behind its write", u_ahb.r_rdata[9], window_command(1'b1, 2'd0, 5));
    check32("WIN_CMD read again", u_ahb.r_rdata[10], window_command(1'b1, 2'd0, 5));
    window_read(2'd0, 5, word);
    check128("P word 5 after reads of WIN_CMD", word, first);
    window_write(2'd0, 5, init_pos[5]);
    command = window_command(1'b1, 2'd0, 5);

    // accesses during a step held in phase 1, with the interrupt masked
    u_ahb.write(IRQ_ENABLE, 32'h0);
    u_ahb.write(IRQ_STATUS, 32'h3);
    hold_forces = 1'b1;
    begin_step(0, step_word[0]);
    hold_forces = 1'b0;
    expect_status(8'hFF, 8'h01, "during a step");
    reg_expect(WIN_CMD, command, "WIN_CMD read during a step");
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START during a step");
    u_ahb.expect_error(1'b1, WIN_CMD, window_command(1'b0, 2'd1, 3), 3'd2, "window read during a step");
    reg_expect(WIN_CMD, command, "WIN_CMD after a refused window command");
    u_ahb.write(TOL, 32'h00AB_CDEF);
    reg_expect(TOL, 32'h00AB_CDEF, "TOL written during a step");
    u_ahb.write(TOL, config_word[8]);
    u_force.enable = 1'b1;
    status = 32'h0;
    for (int i = 0; i < 20000 && !status[DONE]; i++) begin
      u_ahb.read(STATUS, status);
    end
    check_true("DONE with the interrupt masked", status[DONE] === 1'b1);
    expect_irq(1'b0, "DONE with IRQ_ENABLE clear");
    reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after a masked step");
    u_ahb.write(IRQ_ENABLE, 32'h2);
    expect_irq(1'b0, "DONE with only ABORTED enabled");
    u_ahb.write(IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "DONE enabled");
    u_ahb.write(IRQ_ENABLE, 32'h3);
    finish_step(0);
    expect_irq(1'b0, "after IRQ_STATUS was cleared");

    // a step aborted by a core reset with only ABORTED enabled
    u_ahb.write(IRQ_ENABLE, 32'h2);
    begin_step(1, step_word[4]);
    wait_forces(atoms / 2);
    core_reset_after_edge(1'b0);
    repeat (4) @(negedge core_clk);
    step_window = 1'b0;
    wait_irq("ABORTED enabled alone", 40);
    expect_status(8'hAF, 8'hA4, "core reset during a step");
    reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after an aborted step");
    u_ahb.write(IRQ_ENABLE, 32'h1);
    expect_irq(1'b0, "ABORTED with only DONE enabled");
    u_ahb.write(IRQ_ENABLE, 32'h2);
    expect_irq(1'b1, "ABORTED enabled again");
    u_ahb.write(IRQ_STATUS, 32'h2);
    expect_irq(1'b0, "ABORTED cleared");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
    core_reset_after_edge(1'b1);
    wait_ready();
    expect_status(8'hFF, 8'h84, "after an aborted step");
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START while STALE");
    load_atoms(0);
    u_ahb.write(CONTROL, 32'h2);
    expect_status(8'hFF, 8'h04, "RELOADED clears STALE, ABORTED stays until START");
    u_ahb.write(IRQ_ENABLE, 32'h3);
    leftover_first = u_force.sent;
    leftover_step  = 1;
    run_step(1, step_word[4]);
  endtask

  // Core reset in phase 2, core reset before the run state after a fabric
  // reset, and a fabric reset alone, each in a step
  task automatic check_resets();
    logic [31:0] status;

    run_step(0, step_word[0]);

    // core reset in phase 2, with TOPO entries fetched by the constraint units
    begin_step(1, step_word[4]);
    wait_forces(atoms);
    for (int i = 0; i < 2000 && force_ready !== 1'b0; i++) begin
      @(negedge core_clk);
    end
    repeat (6) @(negedge core_clk);
    core_reset_after_edge(1'b0);
    repeat (4) @(negedge core_clk);
    step_window = 1'b0;
    repeat (6) @(posedge fab_clk);
    expect_status(8'hAF, 8'hA4, "core reset in phase 2");
    reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after a core reset in phase 2");
    check_true("irq high for ABORTED", irq === 1'b1);
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START in core reset");
    u_ahb.expect_error(1'b1, WIN_CMD, window_command(1'b0, 2'd2, 0), 3'd2, "window read in core reset");
    u_ahb.write(TOL, config_word[8]);

    // STATUS read in the first cycle after the release
    @(posedge fab_clk);
    #0.1;
    core_reset_n = 1'b1;
    u_ahb.read(STATUS, status);
    check_true($sformatf("STATUS %02h just after a core reset shows CORE_RESET or SYNC", status),
               status[CORE_RESET] || status[SYNC]);
    wait_ready();
    expect_status(8'hFF, 8'h84, "after a core reset in phase 2");
    u_ahb.write(IRQ_STATUS, 32'h2);
    load_atoms(0);
    u_ahb.write(CONTROL, 32'h2);
    run_step(1, step_word[4]);

    // Fabric reset in phase 1 and a core reset one fab_clk cycle after its
    // release. The fabric side sees the core reset in its first cycle out of
    // reset, before any run state can cross, so the step counts as aborted.
    begin_step(2, step_word[8]);
    wait_forces(atoms / 3);
    fab_reset_after_edge(1'b0);
    repeat (10) @(posedge fab_clk);
    fab_reset_after_edge(1'b1);
    @(posedge fab_clk);
    #0.1;
    core_reset_n = 1'b0;
    repeat (4) @(negedge core_clk);
    step_window = 1'b0;
    repeat (8) @(posedge fab_clk);
    expect_status(8'hAF, 8'hA4, "core reset before the run state after a fabric reset");
    reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after a step aborted at bring-up");
    core_reset_after_edge(1'b1);
    wait_ready();
    expect_status(8'hFF, 8'h84, "after a step aborted at bring-up");
    u_ahb.write(IRQ_STATUS, 32'h2);
    program_parameters();
    u_ahb.expect_error(1'b1, CONTROL, 32'h1, 3'd2, "START while STALE after a bring-up abort");
    load_atoms(1);
    u_ahb.write(CONTROL, 32'h2);
    leftover_first = u_force.sent;
    leftover_step  = 2;
    run_step(2, step_word[8]);

    // fabric reset alone in phase 1, and an access in the first cycle after it
    begin_step(3, step_word[12]);
    wait_forces(atoms / 3);
    u_force.enable = 1'b0;
    fab_reset_after_edge(1'b0);
    repeat (10) @(posedge fab_clk);
    fab_reset_after_edge(1'b1);
    u_ahb.expect_error(1'b1, IRQ_ENABLE, 32'h3, 3'd2, "access in the first cycle after a fabric reset");
    wait_ready();
    expect_status(8'hFF, 8'h01, "step going on after a fabric reset");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the refused write");
    reg_expect(LAMBDA, 32'h0040_0000, "LAMBDA after a fabric reset");
    reg_expect(STEP_CONFIG, 32'h0, "STEP_CONFIG after a fabric reset");
    u_ahb.write(IRQ_ENABLE, 32'h3);
    u_force.enable = 1'b1;
    finish_step(3);
    program_parameters();
  endtask

  // Back-pressure on pos_out, force gaps and a core reset with a word held
  task automatic check_streams();
    int tail_free;
    int tail_short;
    int tail_long;
    int taken;

    // pos_out_ready high
    run_step(0, step_word[0]);
    step_tail(tail_free);

    // random stalls and gaps
    u_pos.random_stalls = 1'b1;
    u_force.random_gaps = 1'b1;
    run_step(1, step_word[4]);
    check_true("pos_out saw back-pressure", u_pos.stalled_cycles > 0);
    u_pos.random_stalls = 1'b0;
    u_force.random_gaps = 1'b0;

    // Last word held for 12 and 15 cycles. Once the word has waited, the
    // energy sum is complete, so the step ends a fixed number of cycles after
    // the word is taken, and never later than when it is taken at once.
    fork
      run_step(2, step_word[8]);
      hold_last_word(12);
    join
    step_tail(tail_short);
    fork
      run_step(3, step_word[12]);
      hold_last_word(15);
    join
    step_tail(tail_long);
    $display("%s cycles from the last position word to the step's end: %0d taken at once, %0d and %0d held",
             NAME, tail_free, tail_short, tail_long);
    check_true($sformatf("step end %0d and %0d cycles after a last word held 12 and 15 cycles",
                         tail_short, tail_long),
               tail_short == tail_long);
    check_true($sformatf("step end %0d cycles after a held last word, %0d when taken at once",
                         tail_short, tail_free),
               tail_short <= tail_free);

    // ready low in every other cycle, a gap after every third force word
    u_pos.stall_every = 1;
    u_force.gap_every = 3;
    run_step(4, step_word[16]);
    check_true($sformatf("pos_out stalled for %0d cycles with ready low every other cycle",
                         u_pos.stalled_cycles),
               u_pos.stalled_cycles >= atoms / 2);
    u_pos.stall_every = 0;
    u_force.gap_every = 0;

    // core reset in phase 3 with a word offered and not taken
    begin_step(5, step_word[20]);
    for (int i = 0; i < 100000 && u_pos.count < atoms / 2; i++) begin
      @(negedge core_clk);
    end
    u_pos.hold_low = 1'b1;
    repeat (4) @(posedge core_clk);
    check_true("position word offered while ready is low", pos_valid === 1'b1);
    u_pos.check_hold = 1'b0;
    core_reset_after_edge(1'b0);
    repeat (4) @(negedge core_clk);
    step_window    = 1'b0;
    taken          = u_pos.count;
    u_pos.hold_low = 1'b0;
    repeat (8) @(negedge core_clk);
    check_true("no position word taken in core reset", u_pos.count == taken);
    repeat (4) @(posedge fab_clk);
    expect_status(8'hAF, 8'hA4, "core reset in phase 3");
    core_reset_after_edge(1'b1);
    wait_ready();
    expect_status(8'hFF, 8'h84, "after a core reset in phase 3");
    u_ahb.write(IRQ_STATUS, 32'h2);
    load_atoms(4);
    u_ahb.write(CONTROL, 32'h2);
    u_pos.check_hold = 1'b1;
    run_step(5, step_word[20]);
  endtask

  // Model cases on rounding and saturation, then the energy ties
  task automatic check_arithmetic();
    wait_ready();
    run_case("integrator_edges");
    run_case("energy_saturation");
    run_case("settle_corners");
    load_energy_case();
    program_parameters();
    load_memories();
    run_step(0, step_word[0]);
  endtask

  // Cycles from a core reset to force_in_ready low and from a fabric reset
  // to irq low. Both resets stay asserted.
  task automatic reset_latencies(output int core_latency, output int fab_latency);
    hold_forces = 1'b1;
    begin_step(0, step_word[0]);
    hold_forces = 1'b0;
    for (int i = 0; i < 2000 && force_ready !== 1'b1; i++) begin
      @(negedge core_clk);
    end
    core_reset_after_edge(1'b0);
    core_latency = 0;
    while (force_ready !== 1'b0 && core_latency < 20) begin
      @(negedge core_clk);
      core_latency = core_latency + 1;
    end
    repeat (4) @(negedge core_clk);
    step_window = 1'b0;
    wait_irq("ABORTED after a core reset", 200);
    fab_reset_after_edge(1'b0);
    fab_latency = 0;
    while (irq !== 1'b0 && fab_latency < 20) begin
      @(negedge fab_clk);
      fab_latency = fab_latency + 1;
    end
  endtask

  // Core and fabric resets held together end as a power-on reset
  task automatic release_resets();
    repeat (8) @(posedge fab_clk);
    core_reset_after_edge(1'b1);
    fab_reset_after_edge(1'b1);
    repeat (4) @(posedge fab_clk);
    wait_ready();
    expect_status(8'hFF, 8'h00, "core and fabric reset together clear STALE");
    program_parameters();
    load_atoms(-1);
  endtask

endmodule
