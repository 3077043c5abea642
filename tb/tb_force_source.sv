// ============================================================================
// tb_force_source.sv  Force stream driver with gaps
// ============================================================================

module tb_force_source #(
  parameter int WORDS = 2048
) (
  input  logic         clk,
  output logic         valid,
  input  logic         ready,
  output logic [127:0] data
);

  // ==========================================================================
  // Words and pacing
  // ==========================================================================

  logic [127:0] words [0:WORDS-1];
  int           count;
  int           sent;
  bit           enable;

  // gap_every > 0 leaves one idle cycle after every gap_every words
  int           gap_every;
  int           gap_phase;
  bit           random_gaps;
  logic [15:0]  lfsr;

  int           wait_cycles;
  int           stall_cycles;

  initial begin
    valid             = 1'b0;
    data              = '0;
    count             = 0;
    sent              = 0;
    enable            = 1'b0;
    gap_every         = 0;
    gap_phase         = 0;
    random_gaps       = 1'b0;
    lfsr              = 16'hACE1;
    wait_cycles       = 0;
    stall_cycles      = 0;
  end

  task automatic restart(input int words_to_send);
    count        = words_to_send;
    sent         = 0;
    gap_phase    = 0;
    wait_cycles  = 0;
    stall_cycles = 0;
    enable       = 1'b1;
  endtask

  task automatic stop();
    enable = 1'b0;
  endtask

  // ==========================================================================
  // Drive at the falling edge for the next rising edge
  // ==========================================================================

  always @(negedge clk) begin
    bit gap;

    gap = 1'b0;
    if (enable && sent < count) begin
      if (gap_every > 0 && gap_phase >= gap_every) begin
        gap = 1'b1;
      end
      if (random_gaps && lfsr[0] && lfsr[3]) begin
        gap = 1'b1;
      end
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end

    // a word stays on the port until it is taken
    if (valid && !ready) begin
      stall_cycles = stall_cycles + 1;
    end else if (enable && sent < count && !gap) begin
      valid = 1'b1;
      data  = words[sent];
    end else begin
      valid = 1'b0;
      if (enable && sent < count) begin
        wait_cycles = wait_cycles + 1;
        gap_phase   = 0;
      end
    end

    if (valid && ready) begin
      sent      = sent + 1;
      gap_phase = gap_phase + 1;
    end
  end

endmodule
