// ============================================================================
// shake_lane.sv  SHAKE/RATTLE bond pipeline
// ============================================================================

module shake_lane #(
  parameter int SOURCES = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // issue
  input  logic                      issue_valid,
  input  logic                      issue_last,
  input  logic [3:0]                issue_bond,
  input  logic [3:0]                issue_slot_i,
  input  logic [3:0]                issue_slot_j,
  input  logic [SOURCES-1:0]        issue_forward_i,
  input  logic [SOURCES-1:0]        issue_forward_j,

  // bonds in flight, stages 1 to 10
  output logic [10:1]               stage_valid,
  output logic [10:1][3:0]          stage_slot_i,
  output logic [10:1][3:0]          stage_slot_j,
  output logic                      busy,

  // scratch file
  output logic [3:0]                read_slot_i,
  output logic [3:0]                read_slot_j,
  input  logic [95:0]               read_x_i,
  input  logic [95:0]               read_x_j,
  input  logic [SOURCES-1:0][95:0]  forward_x_i,
  input  logic [SOURCES-1:0][95:0]  forward_x_j,
  output logic [3:0]                type_slot_i,
  output logic [3:0]                type_slot_j,
  input  logic [3:0]                type_i,
  input  logic [3:0]                type_j,
  output logic [3:0]                final_slot_i,
  output logic [3:0]                final_slot_j,
  input  logic [95:0]               final_x_i,
  input  logic [95:0]               final_x_j,

  // bond table
  output logic [3:0]                length_bond,
  input  logic [15:0]               d0sq,
  output logic [3:0]                factor_bond,
  input  logic [11:0]               factor,
  output logic [3:0]                vector_bond,
  input  logic [71:0]               r_old,
  input  logic [383:0]              kick_coef,

  // residual of the bond in stage 6
  output logic                      residual_valid,
  output logic                      residual_last,
  output logic [23:0]               residual,

  // load and store products on the stage-9 multipliers
  input  logic                      borrow,
  input  logic                      hold,
  input  logic [23:0]               borrow_factor_i,
  input  logic [23:0]               borrow_factor_j,
  input  logic [71:0]               borrow_vector_i,
  input  logic [71:0]               borrow_vector_j,
  output logic [2:0][35:0]          product_i_low,
  output logic [2:0][35:0]          product_i_high,
  output logic [2:0][35:0]          product_j_low,
  output logic [2:0][35:0]          product_j_high,

  // corrected positions, stage 11
  output logic                      write_valid,
  output logic [3:0]                write_slot_i,
  output logic [3:0]                write_slot_j,
  output logic [95:0]               write_x_i,
  output logic [95:0]               write_x_j
);

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic [11:1]       valid;
  logic [6:1]        last;
  logic [8:1][3:0]   bond;
  logic [11:1][3:0]  slot_i;
  logic [11:1][3:0]  slot_j;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    last   <= {last[5:1], issue_last};
    bond   <= {bond[7:1], issue_bond};
    slot_i <= {slot_i[10:1], issue_slot_i};
    slot_j <= {slot_j[10:1], issue_slot_j};
  end

  assign stage_valid  = valid[10:1];
  assign stage_slot_i = slot_i[10:1];
  assign stage_slot_j = slot_j[10:1];
  assign busy         = |valid;

  // ==========================================================================
  // Stage 1: scratch read with forwarding
  // ==========================================================================

  logic [SOURCES-1:0] forward_i;
  logic [SOURCES-1:0] forward_j;
  logic [95:0]        current_i;
  logic [95:0]        current_j;
  logic [95:0]        x_i;
  logic [95:0]        x_j;

  always_ff @(posedge clk) begin
    forward_i <= issue_forward_i;
    forward_j <= issue_forward_j;
  end

  assign read_slot_i = slot_i[1];
  assign read_slot_j = slot_j[1];

  always_comb begin
    current_i = (|forward_i) ? '0 : read_x_i;
    current_j = (|forward_j) ? '0 : read_x_j;
    for (int source = 0; source < SOURCES; source++) begin
      current_i = current_i | ({96{forward_i[source]}} & forward_x_i[source]);
      current_j = current_j | ({96{forward_j[source]}} & forward_x_j[source]);
    end
  end

  always_ff @(posedge clk) begin
    x_i <= current_i;
    x_j <= current_j;
  end

  // ==========================================================================
  // Stage 2: bond vector
  // ==========================================================================

  logic signed [23:0] vector_next [3];
  logic signed [23:0] vector      [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [32:0] difference;
      logic signed [28:0] rounded;

      difference = $signed({x_i[c*32+31], x_i[c*32 +: 32]}) - $signed({x_j[c*32+31], x_j[c*32 +: 32]});
      rounded    = 29'((difference + 33'sd8 - $signed({32'd0, difference[32]})) >>> 4);

      if (rounded > 29'sd8388607) begin
        vector_next[c] = 24'sh7fffff;
      end else if (rounded < -29'sd8388608) begin
        vector_next[c] = 24'sh800000;
      end else begin
        vector_next[c] = rounded[23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    vector <= vector_next;
  end

  // ==========================================================================
  // Stage 3: squares
  // ==========================================================================

  // A component outside 21 bits squares to 2^40 or more and saturates rr
  // by itself, so the squares need only the low 21 bits.
  logic [40:0] square [3];
  logic        beyond;

  always_ff @(posedge clk) begin
    beyond <= 1'b0;
    for (int c = 0; c < 3; c++) begin
      square[c] <= 41'($signed(vector[c][20:0]) * $signed(vector[c][20:0]));
      if ((vector[c][23:20] != 4'h0) && (vector[c][23:20] != 4'hf)) begin
        beyond <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stage 4: squared length
  // ==========================================================================

  logic [42:0] length_sum;
  logic [26:0] length_rounded;
  logic [23:0] length_square;

  assign length_sum     = 43'(square[0]) + 43'(square[1]) + 43'(square[2]) + 43'd32768;
  assign length_rounded = length_sum[42:16];

  always_ff @(posedge clk) begin
    if (beyond || (length_rounded > 27'd16777215)) begin
      length_square <= 24'hffffff;
    end else begin
      length_square <= length_rounded[23:0];
    end
  end

  // ==========================================================================
  // Stage 5: residual
  // ==========================================================================

  logic signed [24:0] excess_next;
  logic signed [24:0] excess;
  logic [23:0]        magnitude;

  assign length_bond = bond[5];
  assign excess_next = $signed({6'd0, d0sq, 3'd0}) - $signed({1'b0, length_square});

  always_ff @(posedge clk) begin
    excess    <= excess_next;
    magnitude <= excess_next[24] ? 24'(-excess_next) : excess_next[23:0];
  end

  assign residual_valid = valid[6];
  assign residual_last  = last[6];
  assign residual       = magnitude;

  // ==========================================================================
  // Stage 6: residual times reduced-mass factor
  // ==========================================================================

  logic [11:0]        reduced_mass;
  logic signed [36:0] scaled;
  logic signed [32:0] scaled_rounded;
  logic signed [23:0] gain;

  assign factor_bond = bond[5];

  always_ff @(posedge clk) begin
    reduced_mass <= factor;
  end

  assign scaled         = excess * $signed({1'b0, reduced_mass});
  assign scaled_rounded = 33'((scaled + 37'sd8 - $signed({36'd0, excess[24]})) >>> 4);

  always_ff @(posedge clk) begin
    if (scaled_rounded > 33'sd8388607) begin
      gain <= 24'sh7fffff;
    end else if (scaled_rounded < -33'sd8388608) begin
      gain <= 24'sh800000;
    end else begin
      gain <= scaled_rounded[23:0];
    end
  end

  // ==========================================================================
  // Stage 7: mass weights, partial products
  // ==========================================================================

  // The weights are looked up by atom type in stage 6, so that the type read
  // and the 16-way choice of KC do not precede the products.
  logic [23:0]        weight_i;
  logic [23:0]        weight_j;
  logic signed [35:0] weighted_i_low;
  logic signed [35:0] weighted_i_high;
  logic signed [35:0] weighted_j_low;
  logic signed [35:0] weighted_j_high;
  logic               gain_negative;

  assign type_slot_i = slot_i[6];
  assign type_slot_j = slot_j[6];

  always_ff @(posedge clk) begin
    weight_i <= kick_coef[type_i*24 +: 24];
    weight_j <= kick_coef[type_j*24 +: 24];
  end

  always_ff @(posedge clk) begin
    weighted_i_low  <= gain * $signed({1'b0, weight_i[11:0]});
    weighted_i_high <= gain * $signed({1'b0, weight_i[23:12]});
    weighted_j_low  <= gain * $signed({1'b0, weight_j[11:0]});
    weighted_j_high <= gain * $signed({1'b0, weight_j[23:12]});
    gain_negative   <= gain[23];
  end

  // ==========================================================================
  // Stage 8: correction factors a_i and a_j
  // ==========================================================================

  logic signed [48:0] weighted_i;
  logic signed [48:0] weighted_j;
  logic signed [26:0] share_i;
  logic signed [26:0] share_j;
  logic signed [23:0] factor_i_next;
  logic signed [23:0] factor_j_next;
  logic signed [23:0] factor_i;
  logic signed [23:0] factor_j;

  assign weighted_i = (49'(weighted_i_high) <<< 12) + 49'(weighted_i_low) + 49'sd2097152
                    - $signed({48'd0, gain_negative});
  assign weighted_j = (49'(weighted_j_high) <<< 12) + 49'(weighted_j_low) + 49'sd2097152
                    - $signed({48'd0, gain_negative});
  assign share_i    = 27'(weighted_i >>> 22);
  assign share_j    = 27'(weighted_j >>> 22);

  always_comb begin
    if (share_i > 27'sd8388607) begin
      factor_i_next = 24'sh7fffff;
    end else if (share_i < -27'sd8388608) begin
      factor_i_next = 24'sh800000;
    end else begin
      factor_i_next = share_i[23:0];
    end

    if (share_j > 27'sd8388607) begin
      factor_j_next = 24'sh7fffff;
    end else if (share_j < -27'sd8388608) begin
      factor_j_next = 24'sh800000;
    end else begin
      factor_j_next = share_j[23:0];
    end
  end

  // The batch load and store borrow the multipliers of stage 9, which are
  // idle then. Their operand and product registers hold while a store write
  // waits for its grant.
  logic multiply_clock;

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    factor_i <= borrow ? borrow_factor_i : factor_i_next;
    factor_j <= borrow ? borrow_factor_j : factor_j_next;
  end

  // ==========================================================================
  // Stage 9: corrections along the old bond vector, partial products
  // ==========================================================================

  logic signed [23:0] direction_i     [3];
  logic signed [23:0] direction_j     [3];
  logic signed [35:0] move_i_low      [3];
  logic signed [35:0] move_i_high     [3];
  logic signed [35:0] move_j_low      [3];
  logic signed [35:0] move_j_high     [3];
  logic               move_i_negative [3];
  logic               move_j_negative [3];

  assign vector_bond = bond[8];

  always_ff @(posedge multiply_clock) begin
    for (int c = 0; c < 3; c++) begin
      direction_i[c] <= borrow ? borrow_vector_i[c*24 +: 24] : r_old[c*24 +: 24];
      direction_j[c] <= borrow ? borrow_vector_j[c*24 +: 24] : r_old[c*24 +: 24];
    end
  end

  always_ff @(posedge multiply_clock) begin
    for (int c = 0; c < 3; c++) begin
      move_i_low[c]      <= factor_i * $signed({1'b0, direction_i[c][11:0]});
      move_i_high[c]     <= factor_i * $signed(direction_i[c][23:12]);
      move_j_low[c]      <= factor_j * $signed({1'b0, direction_j[c][11:0]});
      move_j_high[c]     <= factor_j * $signed(direction_j[c][23:12]);
      move_i_negative[c] <= factor_i[23] ^ direction_i[c][23];
      move_j_negative[c] <= factor_j[23] ^ direction_j[c][23];
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      product_i_low[c]  = move_i_low[c];
      product_i_high[c] = move_i_high[c];
      product_j_low[c]  = move_j_low[c];
      product_j_high[c] = move_j_high[c];
    end
  end

  // ==========================================================================
  // Stage 10: corrected positions
  // ==========================================================================

  // The rounding of a*r_old by 2^24 and the addition to x[31:4] form one sum,
  // floor(((x[31:4] << 24) + product + bias) / 2^24). The hydrogen subtracts
  // the product with the bias that rounds the negated product the same way.
  logic [95:0] moved_i;
  logic [95:0] moved_j;

  assign final_slot_i = slot_i[10];
  assign final_slot_j = slot_j[10];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [27:0] base_i;
      logic signed [27:0] base_j;
      logic signed [53:0] total_i;
      logic signed [53:0] total_j;
      logic signed [29:0] upper_i;
      logic signed [29:0] upper_j;

      base_i  = final_x_i[c*32+4 +: 28];
      base_j  = final_x_j[c*32+4 +: 28];
      total_i = (54'(base_i) <<< 24) + (54'(move_i_high[c]) <<< 12) + 54'(move_i_low[c])
              + 54'sd8388608 - $signed({53'd0, move_i_negative[c]});
      total_j = (54'(base_j) <<< 24) - (54'(move_j_high[c]) <<< 12) - 54'(move_j_low[c])
              + 54'sd8388607 + $signed({53'd0, move_j_negative[c]});
      upper_i = 30'(total_i >>> 24);
      upper_j = 30'(total_j >>> 24);

      if (upper_i > 30'sd134217727) begin
        moved_i[c*32 +: 32] = 32'h7fffffff;
      end else if (upper_i < -30'sd134217728) begin
        moved_i[c*32 +: 32] = 32'h80000000;
      end else begin
        moved_i[c*32 +: 32] = {upper_i[27:0], final_x_i[c*32 +: 4]};
      end

      if (upper_j > 30'sd134217727) begin
        moved_j[c*32 +: 32] = 32'h7fffffff;
      end else if (upper_j < -30'sd134217728) begin
        moved_j[c*32 +: 32] = 32'h80000000;
      end else begin
        moved_j[c*32 +: 32] = {upper_j[27:0], final_x_j[c*32 +: 4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    write_x_i <= moved_i;
    write_x_j <= moved_j;
  end

  // ==========================================================================
  // Stage 11: scratch write
  // ==========================================================================

  assign write_valid  = valid[11];
  assign write_slot_i = slot_i[11];
  assign write_slot_j = slot_j[11];

endmodule
