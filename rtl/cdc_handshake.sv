// ============================================================================
// cdc_handshake.sv  Toggle request and acknowledge clock crossing
// ============================================================================

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             scan_en,

  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_load,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_free,

  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic             dest_valid,
  output logic [WIDTH-1:0] dest_data,
  input  logic             dest_taken
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             hold_enable;
  logic             hold_clk;
  logic [WIDTH-1:0] hold_data;

  // ==========================================================================
  // Source side
  // ==========================================================================

  assign source_free = request == acknowledge_sync;
  assign hold_enable = source_load & source_free;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (hold_enable) begin
      request <= !request;
    end
  end

  clock_gate u_hold_gate (
    .clk         (source_clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // The destination reads the held word directly, so it has no reset and
  // changes only while no request is outstanding.
  always_ff @(posedge hold_clk) begin
    hold_data <= source_data;
  end

  sync_2ff u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ==========================================================================
  // Destination side
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk   (dest_clk),
    .rst_n (dest_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign dest_valid = request_sync != acknowledge;
  assign dest_data  = hold_data;

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      acknowledge <= 1'b0;
    end else if (dest_taken) begin
      acknowledge <= request_sync;
    end
  end

endmodule
