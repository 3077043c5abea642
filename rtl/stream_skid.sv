// ============================================================================
// stream_skid.sv  Registered input port with skid entry
// ============================================================================

module stream_skid #(
  parameter int WIDTH = 106
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  input  logic             head_pop,
  output logic [WIDTH-1:0] head_data
);

  logic             spare_valid;
  logic             spare_next;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             head_free;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;
  logic             space;

  assign in_ready   = space & enable;
  assign accept     = in_valid & in_ready;
  assign head_free  = ~head_valid | head_pop;
  assign head_load  = head_free & (spare_valid | accept);
  assign spare_load = accept & ~head_free;
  assign spare_next = ~head_free & (spare_valid | accept);

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      space       <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_next;
      space       <= ~spare_next;
    end
  end

  // data registers
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
