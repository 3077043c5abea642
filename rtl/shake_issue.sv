// ============================================================================
// shake_issue.sv  SHAKE bond order, hazard check and issue
// ============================================================================

module shake_issue #(
  parameter int LANES = 1
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // bonds of the batch in load order
  input  logic                               clear,
  input  logic                               insert_valid,
  input  logic [3:0]                         insert_bond,
  input  logic [1:0]                         insert_position,
  input  logic [3:0]                         insert_slot_i,
  input  logic [3:0]                         insert_slot_j,

  // iteration
  input  logic                               start,

  // bonds in flight
  input  logic [LANES-1:0][10:1]             stage_valid,
  input  logic [LANES-1:0][10:1][3:0]        stage_slot_i,
  input  logic [LANES-1:0][10:1][3:0]        stage_slot_j,

  // issue, one bond a lane
  output logic [LANES-1:0]                   issue_valid,
  output logic [LANES-1:0]                   issue_last,
  output logic [LANES-1:0][3:0]              issue_bond,
  output logic [LANES-1:0][3:0]              issue_slot_i,
  output logic [LANES-1:0][3:0]              issue_slot_j,
  output logic [LANES-1:0][LANES-1:0]        issue_forward_i,
  output logic [LANES-1:0][LANES-1:0]        issue_forward_j
);

  localparam int BONDS = 12;

  // ==========================================================================
  // Issue order
  // ==========================================================================

  // The list holds bond numbers in three runs, first, second and third bonds
  // of the groups, each run in group order. A new bond goes to the end of
  // its run and moves the later runs up by one.
  logic [BONDS-1:0][3:0] order;
  logic [2:0][3:0]       run_length;
  logic [3:0]            insert_at;
  logic [3:0]            total;

  logic [BONDS-1:0][3:0] bond_slot_i;
  logic [BONDS-1:0][3:0] bond_slot_j;

  always_comb begin
    case (insert_position)
      2'd0:    insert_at = run_length[0];
      2'd1:    insert_at = run_length[0] + run_length[1];
      default: insert_at = run_length[0] + run_length[1] + run_length[2];
    endcase
  end

  assign total = run_length[0] + run_length[1] + run_length[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_length <= '0;
    end else if (clear) begin
      run_length <= '0;
    end else if (insert_valid) begin
      run_length[insert_position] <= run_length[insert_position] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      if (insert_at == 4'd0) begin
        order[0] <= insert_bond;
      end
      for (int index = 1; index < BONDS; index++) begin
        if (4'(index) == insert_at) begin
          order[index] <= insert_bond;
        end else if (4'(index) > insert_at) begin
          order[index] <= order[index-1];
        end
      end
      bond_slot_i[insert_bond] <= insert_slot_i;
      bond_slot_j[insert_bond] <= insert_slot_j;
    end
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  logic [3:0]            next;
  logic                  running;
  logic                  active;
  logic [LANES-1:0]      candidate;
  logic [LANES-1:0][3:0] place;

  assign active = start || running;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      place[lane]        = (start ? 4'd0 : next) + 4'(lane);
      candidate[lane]    = active && (place[lane] < total);
      issue_bond[lane]   = order[place[lane] < 4'(BONDS) ? place[lane] : 4'd0];
      issue_slot_i[lane] = bond_slot_i[issue_bond[lane]];
      issue_slot_j[lane] = bond_slot_j[issue_bond[lane]];
      issue_last[lane]   = (place[lane] == total - 4'd1);
    end
  end

  // ==========================================================================
  // Hazards and forwarding
  // ==========================================================================

  // A bond waits while a bond in stages 1 to 9 writes one of its entries. A
  // writer in stage 10 is forwarded from its stage-11 register in the next
  // cycle. A second lane also waits for the first lane's candidate. A heavy
  // atom is always the i of its bonds and never shares an entry with a
  // hydrogen, so only slots of one kind are compared.
  logic [LANES-1:0] hazard;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hazard[lane]          = 1'b0;
      issue_forward_i[lane] = '0;
      issue_forward_j[lane] = '0;

      for (int other = 0; other < LANES; other++) begin
        for (int stage = 1; stage <= 9; stage++) begin
          if (stage_valid[other][stage]
              && ((stage_slot_i[other][stage] == issue_slot_i[lane])
               || (stage_slot_j[other][stage] == issue_slot_j[lane]))) begin
            hazard[lane] = 1'b1;
          end
        end

        issue_forward_i[lane][other] = stage_valid[other][10] && (stage_slot_i[other][10] == issue_slot_i[lane]);
        issue_forward_j[lane][other] = stage_valid[other][10] && (stage_slot_j[other][10] == issue_slot_j[lane]);
      end

      for (int earlier = 0; earlier < lane; earlier++) begin
        if ((issue_slot_i[earlier] == issue_slot_i[lane])
            || (issue_slot_j[earlier] == issue_slot_j[lane])) begin
          hazard[lane] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_valid[lane] = candidate[lane] && !hazard[lane];
      if (lane > 0) begin
        issue_valid[lane] = issue_valid[lane] && issue_valid[lane-1];
      end
    end
  end

  // ==========================================================================
  // Iteration progress
  // ==========================================================================

  logic [3:0] issued;
  logic [3:0] advanced;

  always_comb begin
    issued = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      issued = issued + 4'(issue_valid[lane]);
    end
  end

  assign advanced = (start ? 4'd0 : next) + issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      next    <= '0;
    end else begin
      running <= active && (advanced < total);
      next    <= advanced;
    end
  end

endmodule
