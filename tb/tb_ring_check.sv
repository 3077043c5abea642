// ============================================================================
// tb_ring_check.sv  Ring traffic source and pass-through checker
// ============================================================================

module tb_ring_check #(
  parameter int LATENCY = 2
) (
  input  logic         clk,
  input  logic         net_reset_pin_n,
  output logic         in_valid,
  output logic [255:0] in_data,
  input  logic         out_valid,
  input  logic [255:0] out_data
);

  localparam int DEPTH = LATENCY + 1;

  // ==========================================================================
  // State
  // ==========================================================================

  bit           enable;
  bit           check;
  int           density;
  logic [31:0]  lfsr;
  logic [255:0] sent_data  [0:DEPTH-1];
  logic         sent_valid [0:DEPTH-1];
  int           reset_low;
  int           reset_high;
  int           flits_sent;
  int           flits_checked;
  int           errors;

  initial begin
    in_valid      = 1'b0;
    in_data       = '0;
    enable        = 1'b0;
    check         = 1'b0;
    density       = 3;
    lfsr          = 32'h1234_5678;
    reset_low     = 0;
    reset_high    = 0;
    flits_sent    = 0;
    flits_checked = 0;
    errors        = 0;
    for (int i = 0; i < DEPTH; i++) begin
      sent_data[i]  = '0;
      sent_valid[i] = 1'b0;
    end
  end

  function automatic logic [31:0] next_lfsr(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // ==========================================================================
  // Drive and compare at the falling edge
  // ==========================================================================

  // The synchronized net reset acts two to three edges after the pin. A word
  // driven with the pin low for two cycles or more, or in the first cycle
  // after the release, must be dropped; one driven with the pin high for
  // three cycles or more must pass. Words between are not judged.
  localparam int TAKEN   = 0;
  localparam int DROPPED = 1;
  localparam int UNKNOWN = 2;

  int sent_class [0:DEPTH-1];

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      sent_class[i] = UNKNOWN;
    end
  end

  always @(negedge clk) begin
    logic [255:0] flit;
    int           class_now;

    if (!net_reset_pin_n) begin
      reset_low  = reset_low + 1;
      reset_high = 0;
    end else begin
      reset_high = reset_high + 1;
      reset_low  = 0;
    end

    // compare the output with the input LATENCY cycles ago
    if (check) begin
      if (sent_class[LATENCY - 1] == DROPPED || (sent_class[LATENCY - 1] == TAKEN && !sent_valid[LATENCY - 1])) begin
        if (out_valid !== 1'b0) begin
          report(sent_class[LATENCY - 1] == DROPPED ? "ring_out_valid high for a word sent in a net reset"
                                                    : "ring_out_valid high with no word sent");
        end
      end else if (sent_class[LATENCY - 1] == TAKEN) begin
        if (out_valid !== 1'b1) begin
          report("ring_out_valid low two cycles after a word on ring_in");
        end else if (out_data !== sent_data[LATENCY - 1]) begin
          report("ring_out_data differs from ring_in_data two cycles before");
        end else begin
          flits_checked = flits_checked + 1;
        end
      end
    end

    // next input
    for (int i = DEPTH - 1; i > 0; i--) begin
      sent_valid[i] = sent_valid[i - 1];
      sent_data[i]  = sent_data[i - 1];
      sent_class[i] = sent_class[i - 1];
    end
    lfsr = next_lfsr(lfsr);
    if (enable && (lfsr[3:0] < density[3:0] * 4)) begin
      for (int word = 0; word < 8; word++) begin
        lfsr = next_lfsr(lfsr);
        flit[word*32 +: 32] = lfsr ^ 32'(flits_sent * 8 + word);
      end
      in_valid   = 1'b1;
      in_data    = flit;
      flits_sent = flits_sent + 1;
    end else begin
      in_valid = 1'b0;
      lfsr     = next_lfsr(lfsr);
      in_data  = {8{lfsr}};
    end
    if (reset_low >= 2 || reset_high == 1) begin
      class_now = DROPPED;
    end else if (reset_low == 0 && reset_high >= 3) begin
      class_now = TAKEN;
    end else begin
      class_now = UNKNOWN;
    end
    sent_valid[0] = in_valid;
    sent_data[0]  = in_data;
    sent_class[0] = in_valid ? class_now : TAKEN;
  end

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("check failed: %s at %0t", text, $time);
    end
  endtask

endmodule
