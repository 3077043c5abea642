// ============================================================================
// stream_out.sv  Position stream reader and output register
// ============================================================================

module stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         pos_out_valid,
  input  logic         pos_out_ready,
  output logic [127:0] pos_out_data,

  input  logic         step_parity,
  input  logic [9:0]   atom_count,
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

  // Five words (the output register and four buffer entries) cover the loop
  // from a transfer through the next request and the read latency back to
  // the output register, so the stream runs at one word per cycle.
  localparam int SLOTS        = 5;
  localparam int BUFFER_DEPTH = 4;

  // The reduction unit's energy pipeline adds an atom to ke_sum six cycles
  // after its ke_valid. The done pulse waits for the last one.
  localparam logic [2:0] ENERGY_DRAIN = 3'd4;

  // ==========================================================================
  // Reads
  // ==========================================================================

  logic       active;
  logic       read_request;
  logic [9:0] read_atom;
  logic [9:0] read_next;
  logic       read_granted;
  logic [2:0] pending;
  logic [2:0] pending_next;
  logic       transfer;
  logic       arrival;

  assign read_granted = read_request & bank_rd_gnt;
  assign read_next    = read_atom + 10'(read_granted);
  assign transfer     = pos_out_valid & pos_out_ready;
  assign pending_next = pending + 3'(read_granted) - 3'(transfer);
  assign arrival      = bank_rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_atom    <= '0;
      pending      <= '0;
    end else begin
      pending <= pending_next;

      if (out_start) begin
        read_request <= 1'b1;
        read_atom    <= '0;
      end else if (!(read_request & ~bank_rd_gnt)) begin
        read_request <= active & (read_next < atom_count) & (pending_next < 3'(SLOTS));
        read_atom    <= read_next;
      end
    end
  end

  assign bank_rd_req  = read_request;
  assign bank_rd_atom = read_atom[8:0];

  // ==========================================================================
  // Energy hand-off
  // ==========================================================================

  assign ke_valid = arrival;
  assign ke_vel   = bank_rd_vel[95:0];
  assign ke_type  = bank_rd_pos[99:96];

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic [99:0] buffer_entry [BUFFER_DEPTH];
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [2:0]  buffer_fill;
  logic        out_free;
  logic        buffer_pop;
  logic        bypass;
  logic        buffer_push;
  logic        out_load;
  logic [99:0] arriving_word;

  assign arriving_word = {bank_rd_pos[99:96], bank_rd_pos[95:0]};
  assign out_free      = ~pos_out_valid | pos_out_ready;
  assign buffer_pop    = out_free & (buffer_fill != 3'd0);
  assign bypass        = out_free & (buffer_fill == 3'd0) & arrival;
  assign buffer_push   = arrival & ~bypass;
  assign out_load      = buffer_pop | bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_fill  <= '0;
    end else begin
      buffer_fill <= buffer_fill + 3'(buffer_push) - 3'(buffer_pop);

      if (buffer_push) begin
        buffer_write <= buffer_write + 2'd1;
      end

      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic        entry_clk;
    logic [99:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_push & (buffer_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= arriving_word;
    end

    assign buffer_entry[entry] = value;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [99:0] out_word;
  logic        out_parity;
  logic        out_clk;
  logic [9:0]  sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_out_valid <= 1'b0;
    end else if (out_free) begin
      pos_out_valid <= out_load;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word   <= buffer_pop ? buffer_entry[buffer_read] : arriving_word;
    out_parity <= step_parity;
  end

  // words leave in atom order, so the count sent is the index of the word held
  assign pos_out_data = {18'd0, out_word[99:96], out_parity, sent[8:0], out_word[95:0]};

  // ==========================================================================
  // Completion
  // ==========================================================================

  logic [2:0] drain;
  logic       finished;

  assign finished = active & (sent == atom_count) & (drain == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      out_done <= 1'b0;
      sent     <= '0;
      drain    <= '0;
    end else begin
      out_done <= finished;
      active   <= out_start | (active & ~finished);

      if (out_start) begin
        sent <= '0;
      end else if (transfer) begin
        sent <= sent + 10'd1;
      end

      if (arrival) begin
        drain <= ENERGY_DRAIN;
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end
    end
  end

endmodule
