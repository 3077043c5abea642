// ============================================================================
// reduce_chain.sv  Reduction chain edge registers and tag rules
// ============================================================================

module reduce_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        net_rst_n,

  input  logic        start,
  input  logic        step_end,
  input  logic [3:0]  step_tag,
  input  logic        chain_head,
  input  logic        chain_enable,
  input  logic        core_active,
  input  logic [31:0] ke_sum,
  input  logic [23:0] res_max,

  input  logic        red_in_valid,
  input  logic [63:0] red_in_data,
  output logic        red_out_valid,
  output logic [63:0] red_out_data
);

  localparam logic [1:0] OWN_NONE = 2'd0;
  localparam logic [1:0] OWN_RUN  = 2'd1;
  localparam logic [1:0] OWN_DONE = 2'd2;

  localparam logic [1:0] FROM_ARRIVAL = 2'd0;
  localparam logic [1:0] FROM_HELD    = 2'd1;
  localparam logic [1:0] FROM_OWN     = 2'd2;

  // ==========================================================================
  // Word arithmetic
  // ==========================================================================

  // newer when (arriving - own) mod 16 is 1 to 7
  function automatic logic newer(input logic [3:0] arriving, input logic [3:0] own);
    logic [3:0] difference;
    difference = arriving - own;
    return (difference != 4'd0) & ~difference[3];
  endfunction

  function automatic logic [63:0] merge(input logic [63:0] word,
                                        input logic [31:0] energy,
                                        input logic [23:0] residual);
    logic [32:0] total;
    logic [3:0]  count;
    logic [31:0] energy_out;
    logic [23:0] residual_out;

    total        = 33'(word[55:24]) + 33'(energy);
    count        = (word[59:56] == 4'hF) ? 4'hF : word[59:56] + 4'd1;
    energy_out   = total[32] ? 32'hFFFFFFFF : total[31:0];
    residual_out = (word[23:0] > residual) ? word[23:0] : residual;
    return {word[63:60], count, energy_out, residual_out};
  endfunction

  // ==========================================================================
  // South edge register
  // ==========================================================================

  logic        in_valid;
  logic [63:0] in_data;
  logic        in_clk;

  always_ff @(posedge clk) begin
    if (!net_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= red_in_valid;
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (red_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= red_in_data;
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  // The pass-through select takes the unit's own synchronized reset, so it
  // switches in the same cycle in which the own-step state is cleared.
  logic        active;
  logic        participating;
  logic        combining;

  assign active        = rst_n & core_active;
  assign participating = active & chain_enable;
  assign combining     = participating & ~chain_head;

  logic [1:0]  own_state;
  logic [3:0]  own_tag;
  logic        head_pending;
  logic        held_valid;
  logic [63:0] held_data;

  logic [3:0]  arrival_tag;
  logic [3:0]  held_tag;
  logic        own_run;
  logic        own_done;
  logic        combinable;
  logic        stale;
  logic        own_superseded;

  assign arrival_tag    = in_data[63:60];
  assign held_tag       = held_data[63:60];
  assign own_run        = own_state == OWN_RUN;
  assign own_done       = own_state == OWN_DONE;
  assign combinable     = combining & own_done & held_valid & (held_tag == own_tag);
  assign own_superseded = own_done & held_valid & newer(held_tag, own_tag);
  assign stale          = held_valid
                        & (~combining
                           | ((own_state != OWN_NONE) & (held_tag != own_tag) & ~newer(held_tag, own_tag)));

  logic        send;
  logic [1:0]  source;
  logic        apply;
  logic        hold;
  logic        release_held;
  logic        own_clear;
  logic        head_clear;

  // An arriving word never waits. The own word, a completed combination or a
  // stale held word goes out in the first cycle without one.
  always_comb begin
    send         = 1'b0;
    source       = FROM_ARRIVAL;
    apply        = 1'b0;
    hold         = 1'b0;
    release_held = 1'b0;
    own_clear    = 1'b0;
    head_clear   = 1'b0;

    if (in_valid) begin
      if (!combining) begin
        send = 1'b1;
      end else if (held_valid) begin
        send = 1'b1;
        if (newer(arrival_tag, held_tag)) begin
          source    = FROM_HELD;
          apply     = combinable;
          hold      = 1'b1;
          own_clear = combinable;
        end
      end else if (own_done & (arrival_tag == own_tag)) begin
        send      = 1'b1;
        apply     = 1'b1;
        own_clear = 1'b1;
      end else if (own_done & newer(arrival_tag, own_tag)) begin
        hold      = 1'b1;
        own_clear = 1'b1;
      end else if (own_run & ((arrival_tag == own_tag) | newer(arrival_tag, own_tag))) begin
        hold = 1'b1;
      end else begin
        send = 1'b1;
      end
    end else if (head_pending & active) begin
      send       = 1'b1;
      source     = FROM_OWN;
      apply      = 1'b1;
      head_clear = 1'b1;
    end else if (combinable) begin
      send         = 1'b1;
      source       = FROM_HELD;
      apply        = 1'b1;
      release_held = 1'b1;
      own_clear    = 1'b1;
    end else if (stale) begin
      send         = 1'b1;
      source       = FROM_HELD;
      release_held = 1'b1;
    end
  end

  // ==========================================================================
  // Own step
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!active) begin
      own_state    <= OWN_NONE;
      own_tag      <= '0;
      head_pending <= 1'b0;
    end else begin
      if (start) begin
        own_state <= OWN_RUN;
        own_tag   <= step_tag;
      end else if (step_end & own_run) begin
        own_state <= OWN_DONE;
      end else if (own_clear | own_superseded) begin
        own_state <= OWN_NONE;
      end

      if (step_end & own_run & chain_enable & chain_head) begin
        head_pending <= 1'b1;
      end else if (head_clear) begin
        head_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Held word
  // ==========================================================================

  logic held_clk;

  always_ff @(posedge clk) begin
    if (!net_rst_n) begin
      held_valid <= 1'b0;
    end else if (hold) begin
      held_valid <= 1'b1;
    end else if (release_held) begin
      held_valid <= 1'b0;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hold),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= in_data;
  end

  // ==========================================================================
  // North edge register
  // ==========================================================================

  logic [63:0] base;
  logic [63:0] out_next;
  logic        out_clk;

  always_comb begin
    case (source)
      FROM_HELD: base = held_data;
      FROM_OWN:  base = {own_tag, 60'd0};
      default:   base = in_data;
    endcase
  end

  assign out_next = apply ? merge(base, ke_sum, res_max) : base;

  always_ff @(posedge clk) begin
    if (!net_rst_n) begin
      red_out_valid <= 1'b0;
    end else begin
      red_out_valid <= send;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    red_out_data <= out_next;
  end

endmodule
