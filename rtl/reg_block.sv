// ============================================================================
// reg_block.sv  AHB-Lite register block on the fabric clock
// ============================================================================

module reg_block
  import icu_regs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic [31:0]             hrdata,
  output logic                    hresp,
  output logic                    irq,

  output logic                    command_load,
  output logic [COMMAND_BITS-1:0] command_word,
  input  logic                    command_free,

  input  logic                    result_valid,
  input  logic [RESULT_BITS-1:0]  result_word,
  output logic                    result_taken
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECIDE,
    BUS_WAIT,
    BUS_ERROR,
    BUS_ERROR_END,
    BUS_HELD
  } bus_state_t;

  function automatic logic [PARAM_SLOTS-1:0] mapped_slots();
    logic [PARAM_SLOTS-1:0] slots;
    for (int i = 0; i < PARAM_SLOTS; i++) begin
      slots[i] = param_mask(i) != 32'h0;
    end
    return slots;
  endfunction

  localparam logic [PARAM_SLOTS-1:0] PARAM_MAPPED = mapped_slots();

  bus_state_t   bus_state;
  logic         accept;
  logic [9:0]   address;
  logic         writing;
  logic         word_size;

  logic         link_rst_n;
  logic         core_down;
  logic         step_busy;
  logic         step_done;
  logic         step_aborted;
  logic         stale;
  logic         run_unknown;
  logic         abort;
  logic         iter_cap;
  logic         window_busy;
  logic         window_read;
  logic         syncing;
  logic         state_seen;
  logic [5:0]   replay_index;
  logic         replay_done;
  logic         replay_load;
  logic         replay_step;
  logic [1:0]   irq_status;
  logic [1:0]   irq_enable;

  logic [8:0]   window_index;
  logic [1:0]   window_memory;
  logic         window_write;
  logic [31:0]  window_data [4];
  logic [127:0] window_rdata;
  logic [31:0]  param_word [PARAM_SLOTS];

  logic [31:0]  ke_sum;
  logic [23:0]  residual_max;
  logic [31:0]  step_cycles;
  logic [15:0]  dropped;
  logic [15:0]  iterations;
  logic [63:0]  chain_word;
  logic         chain_valid;

  logic         is_control;
  logic         is_status;
  logic         is_irq_status;
  logic         is_irq_enable;
  logic         is_result;
  logic         is_chain;
  logic         is_window_command;
  logic         is_window_data;
  logic         is_window_rdata;
  logic         is_param;
  logic         read_only;
  logic         mapped;

  logic         start_write;
  logic         reloaded_write;
  logic         window_command_write;
  logic         param_write;
  logic         needs_path;
  logic         path_free;
  logic [9:0]   atom_count;
  logic         config_bad;
  logic         index_bad;
  logic         start_refused;
  logic         window_refused;
  logic         refuse;
  logic         write_complete;
  logic         ahb_load;
  logic         wait_error;
  logic [31:0]  read_value;
  logic [7:0]   status_word;

  result_t      result;
  command_t     ahb_command;
  command_t     replay_command;

  logic         end_load;
  logic         window_load;
  logic         chain_load;
  logic         state_load;

  // ==========================================================================
  // Domains
  // ==========================================================================

  assign core_down  = !core_rst_n;
  assign link_rst_n = rst_n & core_rst_n;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign is_control        = address == ADDR_CONTROL;
  assign is_status         = address == ADDR_STATUS;
  assign is_irq_status     = address == ADDR_IRQ_STATUS;
  assign is_irq_enable     = address == ADDR_IRQ_ENABLE;
  assign is_result         = address >= ADDR_KE_SUM && address <= ADDR_STEP_COUNTS;
  assign is_chain          = address >= ADDR_CHAIN_STATUS && address <= ADDR_CHAIN_RES;
  assign is_window_command = address == ADDR_WIN_CMD;
  assign is_window_data    = address[9:2] == ADDR_WIN_DATA;
  assign is_window_rdata   = address[9:2] == ADDR_WIN_RDATA;
  assign is_param          = address[9:6] == ADDR_PARAM && PARAM_MAPPED[address[5:0]];

  assign read_only = is_status | is_result | is_chain | is_window_rdata;
  assign mapped    = is_control | is_irq_status | is_irq_enable | is_window_command
                   | is_window_data | is_param | read_only;

  // ==========================================================================
  // Access checks
  // ==========================================================================

  assign start_write          = writing & is_control & hwdata[CONTROL_START];
  assign reloaded_write       = writing & is_control & hwdata[CONTROL_RELOADED];
  assign window_command_write = writing & is_window_command;
  assign param_write          = writing & is_param;
  assign needs_path           = start_write | window_command_write | param_write;

  // a window read keeps the path until its data are back
  assign path_free = command_free & !(window_busy & window_read);

  assign atom_count = param_word[PARAM_STEP_CONFIG][9:0];

  assign config_bad = atom_count == 10'd0
                    || atom_count > 10'd512
                    || {2'b00, param_word[PARAM_WATER][7:0]} + {1'b0, param_word[PARAM_WATER][24:16]} > 10'd256
                    || {2'b00, param_word[PARAM_GROUP][7:0]} + {1'b0, param_word[PARAM_GROUP][24:16]} > 10'd256;

  assign index_bad = (hwdata[WIN_MEMORY +: 2] == MEMORY_TOPO && hwdata[8])
                   || (hwdata[WIN_MEMORY +: 2] == MEMORY_BPAR && hwdata[8:6] != 3'd0);

  // core_down is named because syncing follows it one cycle late
  assign start_refused  = step_busy | syncing | core_down | config_bad | stale;
  assign window_refused = step_busy | syncing | core_down | index_bad;

  assign refuse = !word_size
                | !mapped
                | (writing & read_only)
                | (start_write & start_refused)
                | (window_command_write & window_refused);

  // ==========================================================================
  // Transfer completion
  // ==========================================================================

  // While the core is in reset a parameter write ends at once, and bring-up
  // sends the value later from the fabric copy.
  always_comb begin
    write_complete = 1'b0;
    wait_error     = 1'b0;
    if (bus_state == BUS_DECIDE) begin
      write_complete = writing && !refuse && (!needs_path || core_down || path_free);
    end else if (bus_state == BUS_WAIT) begin
      write_complete = (path_free && !core_down) || (core_down && param_write);
      wait_error     = core_down && !param_write;
    end
  end

  assign ahb_load = write_complete & needs_path & !core_down;

  assign accept = hsel & htrans[1] & hready;

  // ==========================================================================
  // Bus state and responses
  // ==========================================================================

  // An access accepted during reset, or caught in its data phase by the
  // reset, is held and answered with ERROR once the reset ends. The hold
  // condition falls back to idle for unknown power-up state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hresp <= 1'b0;
      if (bus_state == BUS_ERROR && !hready) begin
        bus_state <= BUS_ERROR_END;
        hreadyout <= 1'b1;
        hresp     <= 1'b1;
      end else if (accept || (!hreadyout && !hready)) begin
        bus_state <= BUS_HELD;
        hreadyout <= 1'b0;
      end else begin
        bus_state <= BUS_IDLE;
        hreadyout <= 1'b1;
      end
    end else begin
      case (bus_state)
        BUS_IDLE, BUS_ERROR_END: begin
          if (accept) begin
            bus_state <= BUS_DECIDE;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            bus_state <= BUS_IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
        BUS_DECIDE: begin
          if (refuse) begin
            bus_state <= BUS_ERROR;
            hresp     <= 1'b1;
          end else if (!writing || write_complete) begin
            bus_state <= BUS_IDLE;
            hreadyout <= 1'b1;
          end else begin
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (wait_error) begin
            bus_state <= BUS_ERROR;
            hresp     <= 1'b1;
          end else if (write_complete) begin
            bus_state <= BUS_IDLE;
            hreadyout <= 1'b1;
          end
        end
        BUS_ERROR: begin
          bus_state <= BUS_ERROR_END;
          hreadyout <= 1'b1;
        end
        default: begin
          bus_state <= BUS_ERROR;
          hresp     <= 1'b1;
        end
      endcase
    end
  end

  // address phase capture
  always_ff @(posedge clk) begin
    if (accept && hreadyout) begin
      address   <= haddr[11:2];
      writing   <= hwrite;
      word_size <= hsize == 3'b010;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= 32'h0;
    end else if (bus_state == BUS_DECIDE && !writing && !refuse) begin
      hrdata <= read_value;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  assign status_word[STATUS_BUSY]       = step_busy | (syncing & core_rst_n);
  assign status_word[STATUS_DONE]       = step_done;
  assign status_word[STATUS_ABORTED]    = step_aborted;
  assign status_word[STATUS_ITER_CAP]   = iter_cap;
  assign status_word[STATUS_WIN_BUSY]   = window_busy;
  assign status_word[STATUS_CORE_RESET] = core_down;
  assign status_word[STATUS_SYNC]       = syncing;
  assign status_word[STATUS_STALE]      = stale;

  always_comb begin
    read_value = 32'h0;
    if (is_param) begin
      read_value = param_word[address[5:0]];
    end else if (is_window_data) begin
      read_value = window_data[address[1:0]];
    end else if (is_window_rdata) begin
      read_value = window_rdata[address[1:0]*32 +: 32];
    end else begin
      case (address)
        ADDR_STATUS:       read_value = {24'h0, status_word};
        ADDR_IRQ_STATUS:   read_value = {30'h0, irq_status};
        ADDR_IRQ_ENABLE:   read_value = {30'h0, irq_enable};
        ADDR_KE_SUM:       read_value = ke_sum;
        ADDR_RES_MAX:      read_value = {8'h0, residual_max};
        ADDR_STEP_CYCLES:  read_value = step_cycles;
        ADDR_STEP_COUNTS:  read_value = {iterations, dropped};
        ADDR_CHAIN_STATUS: read_value = {23'h0, chain_valid, chain_word[63:60], chain_word[59:56]};
        ADDR_CHAIN_KE:     read_value = chain_word[55:24];
        ADDR_CHAIN_RES:    read_value = {8'h0, chain_word[23:0]};
        ADDR_WIN_CMD:      read_value = {15'h0, window_write, 2'b00, window_memory, 3'b000, window_index};
        default:           read_value = 32'h0;
      endcase
    end
  end

  // ==========================================================================
  // Commands to the core
  // ==========================================================================

  always_comb begin
    ahb_command        = '0;
    ahb_command.index  = {3'b000, address[5:0]};
    ahb_command.data   = {96'h0, hwdata};
    ahb_command.kind   = COMMAND_PARAM;
    if (is_control) begin
      ahb_command.kind = COMMAND_START;
    end else if (is_window_command) begin
      ahb_command.kind   = COMMAND_WINDOW;
      ahb_command.write  = hwdata[WIN_WRITE];
      ahb_command.memory = hwdata[WIN_MEMORY +: 2];
      ahb_command.index  = hwdata[WIN_INDEX +: 9];
      ahb_command.data   = {window_data[3], window_data[2], window_data[1], window_data[0]};
    end
  end

  always_comb begin
    replay_command       = '0;
    replay_command.kind  = COMMAND_PARAM;
    replay_command.index = {3'b000, replay_index};
    replay_command.data  = {96'h0, param_word[replay_index]};
  end

  assign replay_load  = link_rst_n & !replay_done & PARAM_MAPPED[replay_index] & path_free & !ahb_load;
  assign replay_step  = link_rst_n & !replay_done & (replay_load | !PARAM_MAPPED[replay_index]);
  assign command_load = ahb_load | replay_load;
  assign command_word = ahb_load ? ahb_command : replay_command;

  // ==========================================================================
  // Bring-up after a reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      syncing      <= 1'b1;
      state_seen   <= 1'b0;
      replay_index <= 6'd0;
      replay_done  <= 1'b0;
    end else begin
      if (replay_step) begin
        replay_index <= replay_index + 6'd1;
        replay_done  <= replay_index == 6'(PARAM_LAST);
      end
      if (state_load) begin
        state_seen <= 1'b1;
      end
      if (replay_done && state_seen) begin
        syncing <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Results from the core
  // ==========================================================================

  assign result       = result_t'(result_word);
  assign result_taken = result_valid;

  assign state_load  = result_valid && result.kind == RESULT_STATE && syncing && !state_seen;
  assign end_load    = result_valid && result.kind == RESULT_STEP_END && step_busy;
  assign window_load = result_valid && result.kind == RESULT_WINDOW && window_busy && window_read;
  assign chain_load  = result_valid && result.kind == RESULT_CHAIN;

  // ==========================================================================
  // Step state
  // ==========================================================================

  // After a fabric reset with the core running, a step may be in progress
  // until the run state arrives, so a core reset before then counts as abort.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_unknown <= core_rst_n;
    end else if (core_down || state_load) begin
      run_unknown <= 1'b0;
    end
  end

  assign abort = core_down & (step_busy | run_unknown);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_busy    <= 1'b0;
      step_done    <= 1'b0;
      step_aborted <= 1'b0;
      iter_cap     <= 1'b0;
    end else if (core_down) begin
      if (abort) begin
        step_busy    <= 1'b0;
        step_aborted <= 1'b1;
      end
    end else if (write_complete && start_write) begin
      step_busy    <= 1'b1;
      step_done    <= 1'b0;
      step_aborted <= 1'b0;
      iter_cap     <= 1'b0;
    end else if (state_load) begin
      step_busy <= result.data[0];
    end else if (end_load) begin
      step_busy <= 1'b0;
      step_done <= 1'b1;
      iter_cap  <= result.data[END_ITER_CAP];
    end
  end

  // A fabric reset alone keeps STALE, because the memories stay as the
  // aborted step left them. Both domains in reset together is the power-on
  // reset, which is the only reset that clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (core_down) begin
        stale <= 1'b0;
      end
    end else if (abort) begin
      stale <= 1'b1;
    end else if (write_complete && reloaded_write) begin
      stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      window_busy <= 1'b0;
      window_read <= 1'b0;
    end else if (write_complete && window_command_write) begin
      window_busy <= 1'b1;
      window_read <= !hwdata[WIN_WRITE];
    end else if (window_load || (window_busy && !window_read && command_free)) begin
      window_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  // a cause raised in the cycle of its clearing write stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq        <= 1'b0;
    end else begin
      if (write_complete && is_irq_status) begin
        irq_status <= irq_status & ~hwdata[1:0];
      end
      if (end_load) begin
        irq_status[IRQ_DONE] <= 1'b1;
      end
      if (abort) begin
        irq_status[IRQ_ABORTED] <= 1'b1;
      end
      if (write_complete && is_irq_enable) begin
        irq_enable <= hwdata[1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Window registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_index  <= 9'h0;
      window_memory <= MEMORY_P;
      window_write  <= 1'b0;
    end else if (write_complete && window_command_write) begin
      window_index  <= hwdata[WIN_INDEX +: 9];
      window_memory <= hwdata[WIN_MEMORY +: 2];
      window_write  <= hwdata[WIN_WRITE];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_window_data
    logic        gated_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_complete && is_window_data && address[1:0] == 2'(word))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= 32'h0;
      end else begin
        value <= hwdata;
      end
    end

    assign window_data[word] = value;
  end

  logic window_rdata_clk;

  clock_gate u_window_rdata_gate (
    .clk         (clk),
    .enable      (!rst_n || window_load),
    .test_enable (scan_en),
    .gated_clk   (window_rdata_clk)
  );

  always_ff @(posedge window_rdata_clk) begin
    if (!rst_n) begin
      window_rdata <= 128'h0;
    end else begin
      window_rdata <= result.data;
    end
  end

  // ==========================================================================
  // Result registers
  // ==========================================================================

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (!rst_n || end_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      ke_sum       <= 32'h0;
      residual_max <= 24'h0;
      step_cycles  <= 32'h0;
      dropped      <= 16'h0;
      iterations   <= 16'h0;
    end else begin
      ke_sum       <= result.data[END_KE +: 32];
      residual_max <= result.data[END_RESIDUAL +: 24];
      step_cycles  <= result.data[END_CYCLES +: 32];
      dropped      <= result.data[END_DROPPED +: 16];
      iterations   <= result.data[END_ITERATIONS +: 16];
    end
  end

  logic chain_clk;

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (!rst_n || chain_load),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (!rst_n) begin
      chain_word  <= 64'h0;
      chain_valid <= 1'b0;
    end else begin
      chain_word  <= result.data[63:0];
      chain_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Parameter registers
  // ==========================================================================

  for (genvar slot = 0; slot < PARAM_SLOTS; slot++) begin : g_param
    localparam logic [31:0] MASK = param_mask(slot);

    if (MASK != 32'h0) begin : g_mapped
      logic        gated_clk;
      logic [31:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_complete && is_param && address[5:0] == 6'(slot))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          value <= param_reset(slot);
        end else begin
          value <= hwdata & MASK;
        end
      end

      assign param_word[slot] = value;
    end else begin : g_unmapped
      assign param_word[slot] = 32'h0;
    end
  end

endmodule
