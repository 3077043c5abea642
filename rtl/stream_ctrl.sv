// ============================================================================
// stream_ctrl.sv  West force and position streams
// ============================================================================

module stream_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         force_in_valid,
  output logic         force_in_ready,
  input  logic [127:0] force_in_data,
  output logic         pos_out_valid,
  input  logic         pos_out_ready,
  output logic [127:0] pos_out_data,

  input  logic         force_enable,
  input  logic         step_parity,
  input  logic [9:0]   atom_count,
  output logic         force_valid,
  input  logic         force_ready,
  output logic [95:0]  force_data,
  output logic [15:0]  drop_count,
  input  logic         out_start,
  output logic         out_done,

  output logic         bank_rd_req,
  input  logic         bank_rd_gnt,
  output logic [8:0]   bank_rd_atom,
  input  logic         bank_rd_valid,
  input  logic [127:0] bank_rd_pos,
  input  logic [127:0] bank_rd_vel,

  output logic         ke_valid,
  output logic [95:0]  ke_vel,
  output logic [3:0]   ke_type
);

  // ==========================================================================
  // Force stream in
  // ==========================================================================

  logic         force_head_valid;
  logic [105:0] force_head;
  logic         force_enable_seen;
  logic [9:0]   force_expected;
  logic         force_match;
  logic         force_drop;
  logic         force_pop;
  logic         force_open;

  // The reset gates ready in its own first cycle, because the entries are
  // cleared at the end of that cycle and a word taken in it would be lost.
  assign force_open = force_enable & rst_n;

  stream_skid #(
    .WIDTH (106)
  ) u_force_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (force_open),
    .in_valid   (force_in_valid),
    .in_ready   (force_in_ready),
    .in_data    (force_in_data[105:0]),
    .head_valid (force_head_valid),
    .head_pop   (force_pop),
    .head_data  (force_head)
  );

  // index and parity check
  assign force_match = (force_head[104:96] == force_expected[8:0])
                     & (force_head[105] == step_parity)
                     & (force_expected < atom_count);

  assign force_valid = force_enable & force_head_valid & force_match;
  assign force_drop  = force_enable & force_head_valid & ~force_match;
  assign force_pop   = force_drop | (force_valid & force_ready);
  assign force_data  = force_head[95:0];

  // The expected index rests at zero outside phase 1, so that the first word
  // of a step is checked against atom 0 in the cycle force_enable rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_enable_seen <= 1'b0;
      force_expected    <= '0;
      drop_count        <= '0;
    end else begin
      force_enable_seen <= force_enable;

      if (!force_enable) begin
        force_expected <= '0;
      end else if (force_valid & force_ready) begin
        force_expected <= force_expected + 10'd1;
      end

      if (force_enable & ~force_enable_seen) begin
        drop_count <= 16'(force_drop);
      end else if (force_drop & (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Position stream out
  // ==========================================================================

  stream_out u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pos_out_valid (pos_out_valid),
    .pos_out_ready (pos_out_ready),
    .pos_out_data  (pos_out_data),
    .step_parity   (step_parity),
    .atom_count    (atom_count),
    .out_start     (out_start),
    .out_done      (out_done),
    .bank_rd_req   (bank_rd_req),
    .bank_rd_gnt   (bank_rd_gnt),
    .bank_rd_atom  (bank_rd_atom),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_pos   (bank_rd_pos),
    .bank_rd_vel   (bank_rd_vel),
    .ke_valid      (ke_valid),
    .ke_vel        (ke_vel),
    .ke_type       (ke_type)
  );

endmodule
