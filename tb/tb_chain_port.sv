// ============================================================================
// tb_chain_port.sv  Reduction chain word source and recorder
// ============================================================================

module tb_chain_port #(
  parameter int WORDS = 64
) (
  input  logic        clk,
  output logic        in_valid,
  output logic [63:0] in_data,
  input  logic        out_valid,
  input  logic [63:0] out_data
);

  // ==========================================================================
  // Words sent and seen
  // ==========================================================================

  logic [63:0] seen_word [0:WORDS-1];
  longint      seen_time [0:WORDS-1];
  int          seen_count;
  bit          record;
  longint      cycle;

  logic [63:0] pending_word;
  bit          pending;
  longint      sent_cycle;

  initial begin
    in_valid     = 1'b0;
    in_data      = '0;
    seen_count   = 0;
    record       = 1'b0;
    cycle        = 0;
    pending_word = '0;
    pending      = 1'b0;
    sent_cycle   = 0;
  end

  task automatic clear();
    seen_count = 0;
  endtask

  // Presents one word for exactly one cycle
  task automatic send(input logic [63:0] word);
    pending_word = word;
    pending      = 1'b1;
    while (pending) begin
      @(negedge clk);
    end
  endtask

  always @(negedge clk) begin
    cycle = cycle + 1;

    // words count once the reset has acted
    if (record && out_valid === 1'b1) begin
      if (seen_count < WORDS) begin
        seen_word[seen_count] = out_data;
        seen_time[seen_count] = cycle;
      end
      seen_count = seen_count + 1;
    end
    if (pending) begin
      in_valid   = 1'b1;
      in_data    = pending_word;
      pending    = 1'b0;
      sent_cycle = cycle;
    end else begin
      in_valid = 1'b0;
      in_data  = {pending_word[31:0], pending_word[63:32]} ^ 64'(cycle);
    end
  end

endmodule
