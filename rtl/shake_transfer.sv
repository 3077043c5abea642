// ============================================================================
// shake_transfer.sv  SHAKE batch load and store datapath
// ============================================================================

module shake_transfer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [15:0]           dt_q,
  input  logic [23:0]           inv_dt,

  // returned atom words
  input  logic                  return_valid,
  input  logic                  return_store,
  input  logic [3:0]            return_slot,
  input  logic                  return_heavy,
  input  logic [8:0]            return_atom,
  input  logic [127:0]          return_pos,
  input  logic [127:0]          return_vel,
  output logic                  accept,

  // scratch file
  output logic                  load_valid,
  output logic [3:0]            load_slot,
  output logic                  load_heavy,
  output logic [95:0]           load_x,
  output logic [3:0]            load_type,
  output logic [8:0]            load_atom,
  input  logic [95:0]           current_x,
  output logic [3:0]            fetch_slot,
  output logic                  fetch_heavy,
  input  logic [95:0]           fetch_x,
  input  logic [8:0]            fetch_atom,
  output logic [3:0]            written_slot,
  output logic                  written_heavy,

  // products on the lane's multipliers
  output logic [23:0]           borrow_factor_i,
  output logic [23:0]           borrow_factor_j,
  output logic [71:0]           borrow_vector_i,
  output logic [71:0]           borrow_vector_j,
  input  logic [2:0][35:0]      product_i_low,
  input  logic [2:0][35:0]      product_i_high,
  input  logic [2:0][35:0]      product_j_low,
  input  logic [2:0][35:0]      product_j_high,

  // old bond vectors
  output logic                  vector_valid,
  output logic [3:0]            vector_bond,
  output logic [71:0]           vector,

  // bank write
  output logic                  wr_req,
  input  logic                  wr_gnt,
  output logic [8:0]            wr_atom,
  output logic [127:0]          wr_pos,
  output logic [127:0]          wr_vel,
  output logic                  written,
  output logic                  stalled,
  output logic                  busy
);

  // ==========================================================================
  // Stage control
  // ==========================================================================

  // The whole pipeline holds while a store write waits for its grant. Read
  // data that returns meanwhile is not taken, and the atom is read again.
  logic [5:2] valid;
  logic       store5;
  logic       advance;

  assign stalled = valid[5] && store5 && !wr_gnt;
  assign advance = !stalled;
  assign accept  = advance;
  assign busy    = |valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[4:2], return_valid};
    end
  end

  // ==========================================================================
  // Load into the scratch file
  // ==========================================================================

  assign load_valid = return_valid && !return_store;
  assign load_slot  = return_slot;
  assign load_heavy = return_heavy;
  assign load_x     = return_pos[95:0];
  assign load_type  = return_pos[99:96];
  assign load_atom  = return_atom;

  // ==========================================================================
  // Stage 2: operands
  // ==========================================================================

  // Load multiplies v' by DT_Q in two parts, the low 24 bits of v' taken as
  // signed and the upper eight bits plus bit 23, which weigh 2^24. Store
  // multiplies the distance moved by the two halves of INV_DT. The operands
  // go to the lane's stage-9 registers, and the tag and spare words wait here.
  logic               clock2;
  logic               store2;
  logic [3:0]         slot2;
  logic               heavy2;
  logic [2:0]         negative_next;
  logic [2:0]         negative2;
  logic [95:0]        base2;
  logic [63:0]        keep2;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [32:0] moved;
      logic signed [23:0] distance;
      logic signed [8:0]  upper;

      moved = $signed({current_x[c*32+31], current_x[c*32 +: 32]})
            - $signed({return_pos[c*32+31], return_pos[c*32 +: 32]});
      upper = $signed({return_vel[c*32+31], return_vel[c*32+24 +: 8]}) + $signed({8'd0, return_vel[c*32+23]});

      if (moved > 33'sd8388607) begin
        distance = 24'sh7fffff;
      end else if (moved < -33'sd8388608) begin
        distance = 24'sh800000;
      end else begin
        distance = moved[23:0];
      end

      if (return_store) begin
        borrow_vector_i[c*24 +: 24] = distance;
        borrow_vector_j[c*24 +: 24] = distance;
        negative_next[c]            = distance[23];
      end else begin
        borrow_vector_i[c*24 +: 24] = return_vel[c*32 +: 24];
        borrow_vector_j[c*24 +: 24] = {{15{upper[8]}}, upper};
        negative_next[c]            = return_vel[c*32+31];
      end
    end
  end

  assign borrow_factor_i = return_store ? {12'd0, inv_dt[11:0]} : {8'd0, dt_q};
  assign borrow_factor_j = return_store ? {12'd0, inv_dt[23:12]} : {8'd0, dt_q};

  clock_gate u_gate2 (
    .clk         (clk),
    .enable      (advance && return_valid),
    .test_enable (scan_en),
    .gated_clk   (clock2)
  );

  always_ff @(posedge clock2) begin
    store2    <= return_store;
    slot2     <= return_slot;
    heavy2    <= return_heavy;
    negative2 <= negative_next;
    base2     <= return_store ? return_vel[95:0] : return_pos[95:0];
    keep2     <= {return_vel[127:96], return_pos[127:96]};
  end

  // ==========================================================================
  // Stage 3: partial products in the lane
  // ==========================================================================

  logic               clock3;
  logic               store3;
  logic [3:0]         slot3;
  logic               heavy3;
  logic [2:0]         negative3;
  logic [95:0]        base3;
  logic [63:0]        keep3;

  clock_gate u_gate3 (
    .clk         (clk),
    .enable      (advance && valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clock3)
  );

  always_ff @(posedge clock3) begin
    store3    <= store2;
    slot3     <= slot2;
    heavy3    <= heavy2;
    negative3 <= negative2;
    base3     <= base2;
    keep3     <= keep2;
  end

  // ==========================================================================
  // Stage 4: rounding
  // ==========================================================================

  // The second operand pair weighs 2^24 at load and 2^12 at store. The sum
  // is exact in 52 bits although its parts may not be. Load rounds by 2^24
  // and cannot leave 32 bits. Store rounds by 2^8 and saturates.
  logic               clock4;
  logic               store4;
  logic [3:0]         slot4;
  logic               heavy4;
  logic signed [31:0] rounded_next [3];
  logic signed [31:0] rounded4     [3];
  logic [95:0]        base4;
  logic [63:0]        keep4;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [51:0] first;
      logic signed [51:0] second;
      logic signed [51:0] total;
      logic signed [43:0] fine;

      first  = (52'($signed(product_i_high[c])) <<< 12) + 52'($signed(product_i_low[c]));
      second = (52'($signed(product_j_high[c])) <<< 12) + 52'($signed(product_j_low[c]));
      total  = first + (store3 ? (second <<< 12) : (second <<< 24))
             + (store3 ? 52'sd128 : 52'sd8388608) - $signed({51'd0, negative3[c]});
      fine   = 44'(total >>> 8);

      if (!store3) begin
        rounded_next[c] = 32'(total >>> 24);
      end else if (fine > 44'sd2147483647) begin
        rounded_next[c] = 32'sh7fffffff;
      end else if (fine < -44'sd2147483648) begin
        rounded_next[c] = 32'sh80000000;
      end else begin
        rounded_next[c] = 32'(fine);
      end
    end
  end

  clock_gate u_gate4 (
    .clk         (clk),
    .enable      (advance && valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clock4)
  );

  always_ff @(posedge clock4) begin
    store4   <= store3;
    slot4    <= slot3;
    heavy4   <= heavy3;
    rounded4 <= rounded_next;
    base4    <= base3;
    keep4    <= keep3;
  end

  // ==========================================================================
  // Stage 5: old position or corrected velocity
  // ==========================================================================

  // The store takes the corrected position and the atom index from the
  // scratch file here, so that the write request leaves from registers.
  logic               clock5;
  logic [3:0]         slot5;
  logic               heavy5;
  logic [95:0]        result_next;
  logic [95:0]        result5;
  logic [63:0]        keep5;
  logic [95:0]        position5;
  logic [8:0]         atom5;

  assign fetch_slot  = slot4;
  assign fetch_heavy = heavy4;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [32:0] sum;

      if (store4) begin
        sum = $signed({base4[c*32+31], base4[c*32 +: 32]}) + 33'(rounded4[c]);
      end else begin
        sum = $signed({base4[c*32+31], base4[c*32 +: 32]}) - 33'(rounded4[c]);
      end

      if (sum > 33'sd2147483647) begin
        result_next[c*32 +: 32] = 32'h7fffffff;
      end else if (sum < -33'sd2147483648) begin
        result_next[c*32 +: 32] = 32'h80000000;
      end else begin
        result_next[c*32 +: 32] = sum[31:0];
      end
    end
  end

  clock_gate u_gate5 (
    .clk         (clk),
    .enable      (advance && valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clock5)
  );

  always_ff @(posedge clock5) begin
    store5  <= store4;
    slot5   <= slot4;
    heavy5  <= heavy4;
    result5   <= result_next;
    keep5     <= keep4;
    position5 <= fetch_x;
    atom5     <= fetch_atom;
  end

  // ==========================================================================
  // Old bond vector
  // ==========================================================================

  logic        heavy_clock;
  logic [95:0] heavy_old;

  clock_gate u_heavy_gate (
    .clk         (clk),
    .enable      (valid[5] && !store5 && heavy5),
    .test_enable (scan_en),
    .gated_clk   (heavy_clock)
  );

  always_ff @(posedge heavy_clock) begin
    heavy_old <= result5;
  end

  // A hydrogen's scratch slot is the number of its bond
  assign vector_valid = valid[5] && !store5 && !heavy5;
  assign vector_bond  = slot5;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [32:0] difference;
      logic signed [28:0] rounded;

      difference = $signed({heavy_old[c*32+31], heavy_old[c*32 +: 32]})
                 - $signed({result5[c*32+31], result5[c*32 +: 32]});
      rounded    = 29'((difference + 33'sd8 - $signed({32'd0, difference[32]})) >>> 4);

      if (rounded > 29'sd8388607) begin
        vector[c*24 +: 24] = 24'h7fffff;
      end else if (rounded < -29'sd8388608) begin
        vector[c*24 +: 24] = 24'h800000;
      end else begin
        vector[c*24 +: 24] = rounded[23:0];
      end
    end
  end

  // ==========================================================================
  // Store write
  // ==========================================================================

  assign written_slot  = slot5;
  assign written_heavy = heavy5;
  assign wr_req       = valid[5] && store5;
  assign wr_atom      = atom5;
  assign wr_pos       = {keep5[31:0], position5};
  assign wr_vel       = {keep5[63:32], result5};
  assign written      = wr_req && wr_gnt;

endmodule
