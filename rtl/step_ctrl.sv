// ============================================================================
// step_ctrl.sv  Core command executor, parameters and step sequencer
// ============================================================================

module step_ctrl
  import icu_regs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    link_rst_n,
  input  logic                    scan_en,

  input  logic                    command_valid,
  input  logic [COMMAND_BITS-1:0] command_word,
  output logic                    command_taken,

  output logic                    result_load,
  output logic [RESULT_BITS-1:0]  result_word,
  input  logic                    result_free,

  output logic                    window_req,
  input  logic                    window_gnt,
  output logic                    window_write,
  output logic [1:0]              window_memory,
  output logic [8:0]              window_index,
  output logic [127:0]            window_wdata,
  input  logic                    window_rvalid,
  input  logic [127:0]            window_rdata,

  output logic                    integrator_start,
  input  logic                    integrator_done,
  output logic                    force_enable,
  output logic                    settle_start,
  input  logic                    settle_done,
  output logic                    shake_start,
  input  logic                    shake_done,
  output logic                    out_start,
  input  logic                    out_done,
  output logic                    reduce_start,
  output logic                    step_end,
  output logic                    core_active,

  input  logic [15:0]             drop_count,
  input  logic [15:0]             iterations,
  input  logic                    iter_cap,
  input  logic [31:0]             ke_sum,
  input  logic [23:0]             res_max,
  input  logic                    red_out_valid,
  input  logic [63:0]             red_out_data,

  output logic [9:0]              atom_count,
  output logic                    first_step,
  output logic [3:0]              step_tag,
  output logic                    chain_head,
  output logic                    chain_enable,
  output logic [23:0]             lambda,
  output logic [15:0]             dt_q,
  output logic [23:0]             inv_dt,
  output logic [23:0]             tolerance,
  output logic [7:0]              water_base,
  output logic [8:0]              water_count,
  output logic [7:0]              group_base,
  output logic [8:0]              group_count,
  output logic [383:0]            kick_coef,
  output logic [255:0]            half_mass,
  output logic [191:0]            settle_param
);

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_KICK,
    SEQ_CONSTRAIN,
    SEQ_STREAM
  } sequence_state_t;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_WRITING,
    WINDOW_READING,
    WINDOW_RETURN
  } window_state_t;

  command_t        command;
  logic            param_take;
  logic            start_take;
  logic            window_take;
  logic [31:0]     working [PARAM_SLOTS];

  sequence_state_t sequence_state;
  logic            step_active;
  logic            settle_seen;
  logic            shake_seen;
  logic            step_finish;
  logic [31:0]     step_cycles;
  logic            end_pending;
  logic            end_sent;

  logic [31:0]     end_ke;
  logic [23:0]     end_residual;
  logic [15:0]     end_dropped;
  logic [15:0]     end_iterations;
  logic            end_iter_cap;

  logic            chain_hit;
  logic            chain_armed;
  logic [63:0]     chain_word;
  logic            chain_pending;

  window_state_t   window_state;
  logic            window_reserve;
  logic            state_pending;
  logic            send_state;
  logic            send_end;
  logic            send_chain;
  logic            send_window;
  result_t         result;

  // ==========================================================================
  // Command executor
  // ==========================================================================

  assign command = command_t'(command_word);

  assign param_take = command_valid && command.kind == COMMAND_PARAM;
  assign start_take = command_valid && command.kind == COMMAND_START && !step_active;

  assign command_taken = param_take || start_take || window_take;

  // ==========================================================================
  // Parameter set and working set
  // ==========================================================================

  for (genvar slot = 0; slot < PARAM_SLOTS; slot++) begin : g_param
    localparam logic [31:0] MASK = param_mask(slot);

    if (MASK != 32'h0) begin : g_mapped
      logic        shadow_clk;
      logic        working_clk;
      logic [31:0] shadow_value;
      logic [31:0] working_value;

      clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (param_take && command.index[5:0] == 6'(slot)),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
      );

      // Filled by the bring-up replay after every reset, so it needs none.
      always_ff @(posedge shadow_clk) begin
        shadow_value <= command.data[31:0] & MASK;
      end

      if (slot == PARAM_STEP_CONFIG) begin : g_config
        // reset, so that the chain sees a defined tag before the first step
        clock_gate u_working_gate (
          .clk         (clk),
          .enable      (start_take || !rst_n),
          .test_enable (scan_en),
          .gated_clk   (working_clk)
        );

        always_ff @(posedge working_clk) begin
          if (!rst_n) begin
            working_value <= 32'h0;
          end else begin
            working_value <= shadow_value;
          end
        end
      end else begin : g_plain
        clock_gate u_working_gate (
          .clk         (clk),
          .enable      (start_take),
          .test_enable (scan_en),
          .gated_clk   (working_clk)
        );

        always_ff @(posedge working_clk) begin
          working_value <= shadow_value;
        end
      end

      assign working[slot] = working_value;
    end else begin : g_unmapped
      assign working[slot] = 32'h0;
    end
  end

  assign atom_count   = working[PARAM_STEP_CONFIG][9:0];
  assign first_step   = working[PARAM_STEP_CONFIG][CONFIG_FIRST_STEP];
  assign step_tag     = working[PARAM_STEP_CONFIG][CONFIG_TAG +: 4];
  assign chain_head   = working[PARAM_STEP_CONFIG][CONFIG_CHAIN_HEAD];
  assign chain_enable = working[PARAM_STEP_CONFIG][CONFIG_CHAIN_ENABLE];
  assign lambda       = working[PARAM_LAMBDA][23:0];
  assign dt_q         = working[PARAM_DT_Q][15:0];
  assign inv_dt       = working[PARAM_INV_DT][23:0];
  assign tolerance    = working[PARAM_TOL][23:0];
  assign water_base   = working[PARAM_WATER][7:0];
  assign water_count  = working[PARAM_WATER][24:16];
  assign group_base   = working[PARAM_GROUP][7:0];
  assign group_count  = working[PARAM_GROUP][24:16];

  for (genvar kind = 0; kind < 16; kind++) begin : g_type
    assign kick_coef[kind*24 +: 24] = working[PARAM_KC + kind][23:0];
    assign half_mass[kind*16 +: 16] = working[PARAM_HALF_MASS + kind][15:0];
  end

  for (genvar index = 0; index < 6; index++) begin : g_settle
    assign settle_param[index*32 +: 32] = working[PARAM_SETTLE + index];
  end

  // ==========================================================================
  // Phase sequencer
  // ==========================================================================

  // The stream controller sends out_done only after the last kinetic energy
  // term has reached ke_sum, so the totals are final in that cycle.
  assign step_active = sequence_state != SEQ_IDLE;
  assign step_finish = sequence_state == SEQ_STREAM && out_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state   <= SEQ_IDLE;
      integrator_start <= 1'b0;
      settle_start     <= 1'b0;
      shake_start      <= 1'b0;
      out_start        <= 1'b0;
      reduce_start     <= 1'b0;
      step_end         <= 1'b0;
      force_enable     <= 1'b0;
      core_active      <= 1'b0;
      settle_seen      <= 1'b0;
      shake_seen       <= 1'b0;
    end else begin
      integrator_start <= 1'b0;
      settle_start     <= 1'b0;
      shake_start      <= 1'b0;
      out_start        <= 1'b0;
      reduce_start     <= 1'b0;
      step_end         <= 1'b0;

      case (sequence_state)
        SEQ_IDLE: begin
          if (start_take) begin
            sequence_state   <= SEQ_KICK;
            integrator_start <= 1'b1;
            reduce_start     <= 1'b1;
            force_enable     <= 1'b1;
            core_active      <= 1'b1;
          end
        end
        SEQ_KICK: begin
          if (integrator_done) begin
            sequence_state <= SEQ_CONSTRAIN;
            force_enable   <= 1'b0;
            settle_start   <= 1'b1;
            shake_start    <= 1'b1;
            settle_seen    <= 1'b0;
            shake_seen     <= 1'b0;
          end
        end
        SEQ_CONSTRAIN: begin
          settle_seen <= settle_seen | settle_done;
          shake_seen  <= shake_seen | shake_done;
          if ((settle_seen || settle_done) && (shake_seen || shake_done)) begin
            sequence_state <= SEQ_STREAM;
            out_start      <= 1'b1;
          end
        end
        default: begin
          if (out_done) begin
            sequence_state <= SEQ_IDLE;
            step_end       <= 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Step cycle counter and results
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_cycles <= 32'h0;
    end else if (start_take) begin
      step_cycles <= 32'h0;
    end else if (step_active && step_cycles != 32'hFFFF_FFFF) begin
      step_cycles <= step_cycles + 32'd1;
    end
  end

  logic totals_clk;

  clock_gate u_totals_gate (
    .clk         (clk),
    .enable      (step_finish),
    .test_enable (scan_en),
    .gated_clk   (totals_clk)
  );

  always_ff @(posedge totals_clk) begin
    end_ke         <= ke_sum;
    end_residual   <= res_max;
    end_dropped    <= drop_count;
    end_iterations <= iterations;
    end_iter_cap   <= iter_cap;
  end

  // The results stay pending until the fabric has acknowledged them, so a
  // fabric reset that catches them in the crossing has them sent again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else if (step_finish) begin
      end_pending <= 1'b1;
    end else if (end_sent && result_free) begin
      end_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      end_sent <= 1'b0;
    end else if (send_end) begin
      end_sent <= 1'b1;
    end else if (result_free) begin
      end_sent <= 1'b0;
    end
  end

  // ==========================================================================
  // Chain word capture
  // ==========================================================================

  // Under the chain rules the first word of the step's tag that leaves the
  // copy after START carries the own totals, and any later one passed by.
  assign chain_hit = red_out_valid && chain_armed && chain_enable && red_out_data[63:60] == step_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_armed <= 1'b0;
    end else if (start_take) begin
      chain_armed <= 1'b1;
    end else if (chain_hit) begin
      chain_armed <= 1'b0;
    end
  end

  logic chain_clk;

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_hit),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_word <= red_out_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_pending <= 1'b0;
    end else if (chain_hit) begin
      chain_pending <= 1'b1;
    end else if (send_chain) begin
      chain_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Window executor
  // ==========================================================================

  assign window_write  = command.write;
  assign window_memory = command.memory;
  assign window_index  = command.index;
  assign window_wdata  = command.data;

  always_comb begin
    window_req  = 1'b0;
    window_take = 1'b0;
    send_window = 1'b0;
    case (window_state)
      WINDOW_WRITING: begin
        window_req  = 1'b1;
        window_take = window_gnt;
      end
      WINDOW_READING: begin
        window_req = result_free;
      end
      WINDOW_RETURN: begin
        window_take = window_rvalid;
        send_window = window_rvalid;
      end
      default: begin
      end
    endcase
  end

  // A read holds the result path from before its memory access until its
  // data are loaded, because read data cannot wait.
  assign window_reserve = window_state == WINDOW_READING || window_state == WINDOW_RETURN;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      window_state <= WINDOW_IDLE;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (command_valid && command.kind == COMMAND_WINDOW && !step_active) begin
            window_state <= command.write ? WINDOW_WRITING : WINDOW_READING;
          end
        end
        WINDOW_WRITING: begin
          if (window_gnt) begin
            window_state <= WINDOW_IDLE;
          end
        end
        WINDOW_READING: begin
          if (window_req && window_gnt) begin
            window_state <= WINDOW_RETURN;
          end
        end
        default: begin
          if (window_rvalid) begin
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Result sender
  // ==========================================================================

  always_comb begin
    send_state = 1'b0;
    send_end   = 1'b0;
    send_chain = 1'b0;
    if (link_rst_n && result_free && !window_reserve) begin
      if (state_pending) begin
        send_state = 1'b1;
      end else if (end_pending && !end_sent) begin
        send_end = 1'b1;
      end else if (chain_pending) begin
        send_chain = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      state_pending <= 1'b1;
    end else if (send_state) begin
      state_pending <= 1'b0;
    end
  end

  always_comb begin
    result      = '0;
    result.kind = RESULT_STATE;
    if (send_window) begin
      result.kind = RESULT_WINDOW;
      result.data = window_rdata;
    end else if (send_end) begin
      result.kind                          = RESULT_STEP_END;
      result.data[END_KE +: 32]            = end_ke;
      result.data[END_RESIDUAL +: 24]      = end_residual;
      result.data[END_CYCLES +: 32]        = step_cycles;
      result.data[END_DROPPED +: 16]       = end_dropped;
      result.data[END_ITERATIONS +: 16]    = end_iterations;
      result.data[END_ITER_CAP]            = end_iter_cap;
    end else if (send_chain) begin
      result.kind       = RESULT_CHAIN;
      result.data[63:0] = chain_word;
    end else begin
      result.data[0] = step_active | end_pending;
    end
  end

  assign result_load = send_state | send_end | send_chain | send_window;
  assign result_word = result;

endmodule
