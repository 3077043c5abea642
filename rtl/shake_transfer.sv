// ============================================================================
// shake_transfer.sv  SHAKE batch load and store datapath
// ============================================================================

module shake_transfer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [15:0]   dt_q,
  input  logic [23:0]   inv_dt,

  // returned atom words
  input  logic          return_valid,
  input  logic          return_store,
  input  logic [3:0]    return_slot,
  input  logic          return_heavy,
  input  logic [3:0]    return_bond,
  input  logic [8:0]    return_atom,
  input  logic [127:0]  return_pos,
  input  logic [127:0]  return_vel,
  output logic          accept,

  // scratch file
  output logic          load_valid,
  output logic [3:0]    load_slot,
  output logic [95:0]   load_x,
  output logic [3:0]    load_type,
  output logic [8:0]    load_atom,
  input  logic [95:0]   current_x,
  output logic [3:0]    fetch_slot,
  input  logic [95:0]   fetch_x,
  input  logic [8:0]    fetch_atom,
  output logic [3:0]    written_slot,

  // old bond vectors
  output logic          vector_valid,
  output logic [3:0]    vector_bond,
  output logic [71:0]   vector,

  // bank write
  output logic          wr_req,
  input  logic          wr_gnt,
  output logic [8:0]    wr_atom,
  output logic [127:0]  wr_pos,
  output logic [127:0]  wr_vel,
  output logic          written,
  output logic          stalled,
  output logic          busy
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
  assign load_x     = return_pos[95:0];
  assign load_type  = return_pos[99:96];
  assign load_atom  = return_atom;

  // ==========================================================================
  // Stage 2: operands
  // ==========================================================================

  // Load multiplies v' by DT_Q. Store multiplies the distance moved by
  // INV_DT and keeps the tag and spare words for the write.
  logic               clock2;
  logic               store2;
  logic [3:0]         slot2;
  logic               heavy2;
  logic [3:0]         bond2;
  logic signed [31:0] operand_next [3];
  logic signed [31:0] operand2     [3];
  logic [23:0]        multiplier2;
  logic [95:0]        base2;
  logic [63:0]        keep2;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [32:0] moved;

      moved = $signed({current_x[c*32+31], current_x[c*32 +: 32]})
            - $signed({return_pos[c*32+31], return_pos[c*32 +: 32]});

      if (!return_store) begin
        operand_next[c] = return_vel[c*32 +: 32];
      end else if (moved > 33'sd8388607) begin
        operand_next[c] = 32'sd8388607;
      end else if (moved < -33'sd8388608) begin
        operand_next[c] = -32'sd8388608;
      end else begin
        operand_next[c] = 32'(moved);
      end
    end
  end

  clock_gate u_gate2 (
    .clk         (clk),
    .enable      (advance && return_valid),
    .test_enable (scan_en),
    .gated_clk   (clock2)
  );

  always_ff @(posedge clock2) begin
    store2      <= return_store;
    slot2       <= return_slot;
    heavy2      <= return_heavy;
    bond2       <= return_bond;
    operand2    <= operand_next;
    multiplier2 <= return_store ? inv_dt : {8'd0, dt_q};
    base2       <= return_store ? return_vel[95:0] : return_pos[95:0];
    keep2       <= {return_vel[127:96], return_pos[127:96]};
  end

  // ==========================================================================
  // Stage 3: partial products
  // ==========================================================================

  logic               clock3;
  logic               store3;
  logic [3:0]         slot3;
  logic               heavy3;
  logic [3:0]         bond3;
  logic signed [43:0] low3      [3];
  logic signed [43:0] high3     [3];
  logic               negative3 [3];
  logic [95:0]        base3;
  logic [63:0]        keep3;

  clock_gate u_gate3 (
    .clk         (clk),
    .enable      (advance && valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clock3)
  );

  always_ff @(posedge clock3) begin
    store3 <= store2;
    slot3  <= slot2;
    heavy3 <= heavy2;
    bond3  <= bond2;
    base3  <= base2;
    keep3  <= keep2;
    for (int c = 0; c < 3; c++) begin
      low3[c]      <= operand2[c] * $signed({1'b0, multiplier2[11:0]});
      high3[c]     <= operand2[c] * $signed({1'b0, multiplier2[23:12]});
      negative3[c] <= operand2[c][31];
    end
  end

  // ==========================================================================
  // Stage 4: rounding
  // ==========================================================================

  // Load rounds by 2^24 and cannot leave 32 bits. Store rounds by 2^8 and
  // saturates.
  logic               clock4;
  logic               store4;
  logic [3:0]         slot4;
  logic               heavy4;
  logic [3:0]         bond4;
  logic signed [31:0] rounded_next [3];
  logic signed [31:0] rounded4     [3];
  logic [95:0]        base4;
  logic [63:0]        keep4;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [56:0] total;
      logic signed [48:0] fine;

      total = (57'(high3[c]) <<< 12) + 57'(low3[c]) + (store3 ? 57'sd128 : 57'sd8388608)
            - $signed({56'd0, negative3[c]});
      fine  = 49'(total >>> 8);

      if (!store3) begin
        rounded_next[c] = 32'(total >>> 24);
      end else if (fine > 49'sd2147483647) begin
        rounded_next[c] = 32'sh7fffffff;
      end else if (fine < -49'sd2147483648) begin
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
    bond4    <= bond3;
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
  logic [3:0]         bond5;
  logic [95:0]        result_next;
  logic [95:0]        result5;
  logic [63:0]        keep5;
  logic [95:0]        position5;
  logic [8:0]         atom5;

  assign fetch_slot = slot4;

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
    bond5   <= bond4;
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

  assign vector_valid = valid[5] && !store5 && !heavy5;
  assign vector_bond  = bond5;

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

  assign written_slot = slot5;
  assign wr_req       = valid[5] && store5;
  assign wr_atom      = atom5;
  assign wr_pos       = {keep5[31:0], position5};
  assign wr_vel       = {keep5[63:32], result5};
  assign written      = wr_req && wr_gnt;

endmodule
