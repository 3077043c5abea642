// ============================================================================
// tb_pos_sink.sv  Position stream receiver with back-pressure
// ============================================================================

module tb_pos_sink #(
  parameter int WORDS = 1024
) (
  input  logic         clk,
  input  logic         valid,
  output logic         ready,
  input  logic [127:0] data
);

  // ==========================================================================
  // Captured words and pacing
  // ==========================================================================

  logic [127:0] words [0:WORDS-1];
  int           count;

  // stall_every > 0 holds ready low for one cycle after every stall_every
  // cycles; random_stalls adds pseudo-random low cycles
  int           stall_every;
  int           stall_phase;
  bit           random_stalls;
  bit           hold_low;
  logic [15:0]  lfsr;

  logic         last_valid;
  logic         last_ready;
  logic [127:0] last_data;
  int           stalled_cycles;
  bit           check_hold;
  int           errors;

  initial begin
    ready          = 1'b1;
    count          = 0;
    stall_every    = 0;
    stall_phase    = 0;
    random_stalls  = 1'b0;
    hold_low       = 1'b0;
    lfsr           = 16'h1D0F;
    last_valid     = 1'b0;
    last_ready     = 1'b1;
    last_data      = '0;
    stalled_cycles = 0;
    check_hold     = 1'b0;
    errors         = 0;
  end

  task automatic restart();
    count          = 0;
    stall_phase    = 0;
    stalled_cycles = 0;
  endtask

  // ==========================================================================
  // Take words at the falling edge for the next rising edge
  // ==========================================================================

  always @(negedge clk) begin
    bit low;

    // a word offered and not taken must stay as it was
    if (check_hold && last_valid && !last_ready) begin
      if (!valid) begin
        errors = errors + 1;
        $display("check failed: pos_out_valid withdrawn before it was taken at %0t", $time);
      end else if (data !== last_data) begin
        errors = errors + 1;
        $display("check failed: pos_out_data changed before it was taken at %0t", $time);
      end
    end

    low = hold_low;
    if (stall_every > 0) begin
      if (stall_phase >= stall_every) begin
        low         = 1'b1;
        stall_phase = 0;
      end else begin
        stall_phase = stall_phase + 1;
      end
    end
    if (random_stalls && lfsr[1] && lfsr[4]) begin
      low = 1'b1;
    end
    lfsr  = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    ready = !low;

    if (valid && ready) begin
      if (count < WORDS) begin
        words[count] = data;
      end
      count = count + 1;
    end
    if (valid && !ready) begin
      stalled_cycles = stalled_cycles + 1;
    end

    last_valid = valid;
    last_ready = ready;
    last_data  = data;
  end

endmodule
