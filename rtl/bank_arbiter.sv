// ============================================================================
// bank_arbiter.sv  Position, velocity, TOPO and BPAR access arbiter
// ============================================================================

module bank_arbiter
  import icu_pkg::*;
  import icu_regs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // integrator
  input  logic         integrator_rd_req,
  output logic         integrator_rd_gnt,
  input  logic [8:0]   integrator_rd_atom,
  output logic         integrator_rd_valid,
  output logic [127:0] integrator_rd_pos,
  output logic [127:0] integrator_rd_vel,
  input  logic         integrator_wr_req,
  output logic         integrator_wr_gnt,
  input  logic [8:0]   integrator_wr_atom,
  input  logic [1:0]   integrator_wr_mask,
  input  logic [127:0] integrator_wr_pos,
  input  logic [127:0] integrator_wr_vel,

  // SETTLE
  input  logic         settle_rd_req,
  output logic         settle_rd_gnt,
  input  logic [8:0]   settle_rd_atom,
  output logic         settle_rd_valid,
  output logic [127:0] settle_rd_pos,
  output logic [127:0] settle_rd_vel,
  input  logic         settle_wr_req,
  output logic         settle_wr_gnt,
  input  logic [8:0]   settle_wr_atom,
  input  logic [1:0]   settle_wr_mask,
  input  logic [127:0] settle_wr_pos,
  input  logic [127:0] settle_wr_vel,
  input  logic         settle_t_req,
  output logic         settle_t_gnt,
  input  logic [7:0]   settle_t_addr,
  output logic         settle_t_valid,
  output logic [63:0]  settle_t_data,

  // SHAKE
  input  logic         shake_rd_req,
  output logic         shake_rd_gnt,
  input  logic [8:0]   shake_rd_atom,
  output logic         shake_rd_valid,
  output logic [127:0] shake_rd_pos,
  output logic [127:0] shake_rd_vel,
  input  logic         shake_wr_req,
  output logic         shake_wr_gnt,
  input  logic [8:0]   shake_wr_atom,
  input  logic [1:0]   shake_wr_mask,
  input  logic [127:0] shake_wr_pos,
  input  logic [127:0] shake_wr_vel,
  input  logic         shake_t_req,
  output logic         shake_t_gnt,
  input  logic [7:0]   shake_t_addr,
  output logic         shake_t_valid,
  output logic [63:0]  shake_t_data,
  input  logic         shake_b_req,
  output logic         shake_b_gnt,
  input  logic [5:0]   shake_b_addr,
  output logic         shake_b_valid,
  output logic [27:0]  shake_b_data,

  // stream-out reader
  input  logic         stream_rd_req,
  output logic         stream_rd_gnt,
  input  logic [8:0]   stream_rd_atom,
  output logic         stream_rd_valid,
  output logic [127:0] stream_rd_pos,
  output logic [127:0] stream_rd_vel,

  // window
  input  logic         window_req,
  output logic         window_gnt,
  input  logic         window_write,
  input  logic [1:0]   window_memory,
  input  logic [8:0]   window_index,
  input  logic [127:0] window_wdata,
  output logic         window_rvalid,
  output logic [127:0] window_rdata,

  // memories
  output logic [1:0]          p_enable,
  output logic [1:0]          p_write,
  output logic [1:0][7:0]     p_address,
  output logic [1:0][127:0]   p_write_data,
  input  logic [1:0][127:0]   p_read_data,
  output logic [1:0]          v_enable,
  output logic [1:0]          v_write,
  output logic [1:0][7:0]     v_address,
  output logic [1:0][127:0]   v_write_data,
  input  logic [1:0][127:0]   v_read_data,
  output logic         topo_enable,
  output logic         topo_write,
  output logic [7:0]   topo_address,
  output logic [63:0]  topo_write_data,
  input  logic [63:0]  topo_read_data,
  output logic         bpar_enable,
  output logic         bpar_write,
  output logic [5:0]   bpar_address,
  output logic [27:0]  bpar_write_data,
  input  logic [27:0]  bpar_read_data
);

  // ==========================================================================
  // Requesters in priority order
  // ==========================================================================

  localparam int REQUESTERS = 5;
  localparam int SHAKE      = 0;
  localparam int SETTLE     = 1;
  localparam int INTEGRATOR = 2;
  localparam int STREAM     = 3;
  localparam int WINDOW     = 4;

  logic [REQUESTERS-1:0] rd_req;
  logic [REQUESTERS-1:0] rd_gnt;
  logic [8:0]            rd_atom [REQUESTERS];
  logic [REQUESTERS-1:0] wr_req;
  logic [REQUESTERS-1:0] wr_gnt;
  logic [8:0]            wr_atom [REQUESTERS];
  logic [1:0]            wr_mask [REQUESTERS];
  logic [127:0]          wr_pos [REQUESTERS];
  logic [127:0]          wr_vel [REQUESTERS];

  logic                  window_atom;
  logic                  window_topo_gnt;
  logic                  window_bpar_gnt;

  assign window_atom = window_memory == MEMORY_P || window_memory == MEMORY_V;

  assign rd_req[SHAKE]      = shake_rd_req;
  assign rd_req[SETTLE]     = settle_rd_req;
  assign rd_req[INTEGRATOR] = integrator_rd_req;
  assign rd_req[STREAM]     = stream_rd_req;
  assign rd_req[WINDOW]     = window_req & !window_write & window_atom;

  assign rd_atom[SHAKE]      = shake_rd_atom;
  assign rd_atom[SETTLE]     = settle_rd_atom;
  assign rd_atom[INTEGRATOR] = integrator_rd_atom;
  assign rd_atom[STREAM]     = stream_rd_atom;
  assign rd_atom[WINDOW]     = window_index;

  assign wr_req[SHAKE]      = shake_wr_req;
  assign wr_req[SETTLE]     = settle_wr_req;
  assign wr_req[INTEGRATOR] = integrator_wr_req;
  assign wr_req[STREAM]     = 1'b0;
  assign wr_req[WINDOW]     = window_req & window_write & window_atom;

  assign wr_atom[SHAKE]      = shake_wr_atom;
  assign wr_atom[SETTLE]     = settle_wr_atom;
  assign wr_atom[INTEGRATOR] = integrator_wr_atom;
  assign wr_atom[STREAM]     = 9'h0;
  assign wr_atom[WINDOW]     = window_index;

  assign wr_mask[SHAKE]      = shake_wr_mask;
  assign wr_mask[SETTLE]     = settle_wr_mask;
  assign wr_mask[INTEGRATOR] = integrator_wr_mask;
  assign wr_mask[STREAM]     = 2'b00;
  assign wr_mask[WINDOW]     = window_memory == MEMORY_V ? 2'b10 : 2'b01;

  assign wr_pos[SHAKE]      = shake_wr_pos;
  assign wr_pos[SETTLE]     = settle_wr_pos;
  assign wr_pos[INTEGRATOR] = integrator_wr_pos;
  assign wr_pos[STREAM]     = 128'h0;
  assign wr_pos[WINDOW]     = window_wdata;

  assign wr_vel[SHAKE]      = shake_wr_vel;
  assign wr_vel[SETTLE]     = settle_wr_vel;
  assign wr_vel[INTEGRATOR] = integrator_wr_vel;
  assign wr_vel[STREAM]     = 128'h0;
  assign wr_vel[WINDOW]     = window_wdata;

  assign shake_rd_gnt      = rd_gnt[SHAKE];
  assign settle_rd_gnt     = rd_gnt[SETTLE];
  assign integrator_rd_gnt = rd_gnt[INTEGRATOR];
  assign stream_rd_gnt     = rd_gnt[STREAM];
  assign shake_wr_gnt      = wr_gnt[SHAKE];
  assign settle_wr_gnt     = wr_gnt[SETTLE];
  assign integrator_wr_gnt = wr_gnt[INTEGRATOR];

  assign window_gnt = rd_gnt[WINDOW] | wr_gnt[WINDOW] | window_topo_gnt | window_bpar_gnt;

  // ==========================================================================
  // Position and velocity banks
  // ==========================================================================

  logic [1:0][REQUESTERS-1:0] bank_write_gnt;
  logic [1:0][REQUESTERS-1:0] bank_read_gnt;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [REQUESTERS-1:0] write_gnt;
    logic [REQUESTERS-1:0] read_gnt;
    logic                  write_found;
    logic                  read_found;
    logic [8:0]            write_atom;
    logic [1:0]            write_mask;
    logic [8:0]            read_atom;
    logic [127:0]          write_pos;
    logic [127:0]          write_vel;
    logic                  enable_pos;
    logic                  enable_vel;
    logic                  writing;
    logic [7:0]            address;
    logic [127:0]          data_pos;
    logic [127:0]          data_vel;
    logic                  data_clk;

    // writes first, then reads, each in requester order
    always_comb begin
      write_gnt   = '0;
      read_gnt    = '0;
      write_found = 1'b0;
      read_found  = 1'b0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (!write_found && wr_req[r] && wr_atom[r][0] == 1'(bank)) begin
          write_gnt[r] = 1'b1;
          write_found  = 1'b1;
        end
      end
      for (int r = 0; r < REQUESTERS; r++) begin
        if (!write_found && !read_found && rd_req[r] && rd_atom[r][0] == 1'(bank)) begin
          read_gnt[r] = 1'b1;
          read_found  = 1'b1;
        end
      end
    end

    always_comb begin
      write_atom = 9'h0;
      write_mask = 2'b00;
      write_pos  = 128'h0;
      write_vel  = 128'h0;
      read_atom  = 9'h0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (write_gnt[r]) begin
          write_atom = write_atom | wr_atom[r];
          write_mask = write_mask | wr_mask[r];
          write_pos  = write_pos | wr_pos[r];
          write_vel  = write_vel | wr_vel[r];
        end
        if (read_gnt[r]) begin
          read_atom = read_atom | rd_atom[r];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_pos <= 1'b0;
        enable_vel <= 1'b0;
        writing    <= 1'b0;
      end else begin
        enable_pos <= write_found ? write_mask[0] : read_found;
        enable_vel <= write_found ? write_mask[1] : read_found;
        writing    <= write_found;
      end
    end

    always_ff @(posedge clk) begin
      if (write_found || read_found) begin
        address <= write_found ? write_atom[8:1] : read_atom[8:1];
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_found),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_pos <= write_pos;
      data_vel <= write_vel;
    end

    assign bank_write_gnt[bank] = write_gnt;
    assign bank_read_gnt[bank]  = read_gnt;
    assign p_enable[bank]       = enable_pos;
    assign v_enable[bank]       = enable_vel;
    assign p_write[bank]        = writing;
    assign v_write[bank]        = writing;
    assign p_address[bank]      = address;
    assign v_address[bank]      = address;
    assign p_write_data[bank]   = data_pos;
    assign v_write_data[bank]   = data_vel;
  end

  assign wr_gnt = bank_write_gnt[0] | bank_write_gnt[1];
  assign rd_gnt = bank_read_gnt[0] | bank_read_gnt[1];

  // ==========================================================================
  // Read return, RD_LAT cycles after the grant
  // ==========================================================================

  logic [127:0] return_pos [STREAM+1];
  logic [127:0] return_vel [STREAM+1];
  logic         return_valid [STREAM+1];

  for (genvar r = 0; r <= STREAM; r++) begin : g_return
    logic [RD_LAT-1:0] valid_pipe;
    logic [RD_LAT-1:0] bank_pipe;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[RD_LAT-2:0], rd_gnt[r]};
      end
    end

    always_ff @(posedge clk) begin
      bank_pipe <= {bank_pipe[RD_LAT-2:0], rd_atom[r][0]};
    end

    assign return_valid[r] = valid_pipe[RD_LAT-1];
    assign return_pos[r]   = bank_pipe[RD_LAT-1] ? p_read_data[1] : p_read_data[0];
    assign return_vel[r]   = bank_pipe[RD_LAT-1] ? v_read_data[1] : v_read_data[0];
  end

  assign shake_rd_valid      = return_valid[SHAKE];
  assign shake_rd_pos        = return_pos[SHAKE];
  assign shake_rd_vel        = return_vel[SHAKE];
  assign settle_rd_valid     = return_valid[SETTLE];
  assign settle_rd_pos       = return_pos[SETTLE];
  assign settle_rd_vel       = return_vel[SETTLE];
  assign integrator_rd_valid = return_valid[INTEGRATOR];
  assign integrator_rd_pos   = return_pos[INTEGRATOR];
  assign integrator_rd_vel   = return_vel[INTEGRATOR];
  assign stream_rd_valid     = return_valid[STREAM];
  assign stream_rd_pos       = return_pos[STREAM];
  assign stream_rd_vel       = return_vel[STREAM];

  // ==========================================================================
  // TOPO, SHAKE before SETTLE before the window
  // ==========================================================================

  logic              window_topo_req;
  logic              topo_data_clk;
  logic [RD_LAT-1:0] shake_t_pipe;
  logic [RD_LAT-1:0] settle_t_pipe;

  assign window_topo_req = window_req & window_memory == MEMORY_TOPO;
  assign shake_t_gnt     = shake_t_req;
  assign settle_t_gnt    = settle_t_req & !shake_t_req;
  assign window_topo_gnt = window_topo_req & !shake_t_req & !settle_t_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      topo_enable <= 1'b0;
      topo_write  <= 1'b0;
    end else begin
      topo_enable <= shake_t_req | settle_t_req | window_topo_req;
      topo_write  <= window_topo_gnt & window_write;
    end
  end

  always_ff @(posedge clk) begin
    if (shake_t_req) begin
      topo_address <= shake_t_addr;
    end else if (settle_t_req) begin
      topo_address <= settle_t_addr;
    end else if (window_topo_req) begin
      topo_address <= window_index[7:0];
    end
  end

  clock_gate u_topo_data_gate (
    .clk         (clk),
    .enable      (window_topo_gnt & window_write),
    .test_enable (scan_en),
    .gated_clk   (topo_data_clk)
  );

  always_ff @(posedge topo_data_clk) begin
    topo_write_data <= window_wdata[63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shake_t_pipe  <= '0;
      settle_t_pipe <= '0;
    end else begin
      shake_t_pipe  <= {shake_t_pipe[RD_LAT-2:0], shake_t_gnt};
      settle_t_pipe <= {settle_t_pipe[RD_LAT-2:0], settle_t_gnt};
    end
  end

  assign shake_t_valid  = shake_t_pipe[RD_LAT-1];
  assign shake_t_data   = topo_read_data;
  assign settle_t_valid = settle_t_pipe[RD_LAT-1];
  assign settle_t_data  = topo_read_data;

  // ==========================================================================
  // BPAR, SHAKE before the window
  // ==========================================================================

  logic              window_bpar_req;
  logic              bpar_data_clk;
  logic [RD_LAT-1:0] shake_b_pipe;

  assign window_bpar_req = window_req & window_memory == MEMORY_BPAR;
  assign shake_b_gnt     = shake_b_req;
  assign window_bpar_gnt = window_bpar_req & !shake_b_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bpar_enable <= 1'b0;
      bpar_write  <= 1'b0;
    end else begin
      bpar_enable <= shake_b_req | window_bpar_req;
      bpar_write  <= window_bpar_gnt & window_write;
    end
  end

  always_ff @(posedge clk) begin
    if (shake_b_req) begin
      bpar_address <= shake_b_addr;
    end else if (window_bpar_req) begin
      bpar_address <= window_index[5:0];
    end
  end

  clock_gate u_bpar_data_gate (
    .clk         (clk),
    .enable      (window_bpar_gnt & window_write),
    .test_enable (scan_en),
    .gated_clk   (bpar_data_clk)
  );

  always_ff @(posedge bpar_data_clk) begin
    bpar_write_data <= window_wdata[27:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shake_b_pipe <= '0;
    end else begin
      shake_b_pipe <= {shake_b_pipe[RD_LAT-2:0], shake_b_gnt};
    end
  end

  assign shake_b_valid = shake_b_pipe[RD_LAT-1];
  assign shake_b_data  = bpar_read_data;

  // ==========================================================================
  // Window read return
  // ==========================================================================

  logic [RD_LAT-1:0] window_valid_pipe;
  logic [1:0]        window_memory_pipe [RD_LAT];
  logic [RD_LAT-1:0] window_bank_pipe;
  logic [1:0]        window_return_memory;
  logic              window_return_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid_pipe <= '0;
    end else begin
      window_valid_pipe <= {window_valid_pipe[RD_LAT-2:0], window_gnt & !window_write};
    end
  end

  always_ff @(posedge clk) begin
    window_memory_pipe[0] <= window_memory;
    for (int stage = 1; stage < RD_LAT; stage++) begin
      window_memory_pipe[stage] <= window_memory_pipe[stage-1];
    end
    window_bank_pipe <= {window_bank_pipe[RD_LAT-2:0], window_index[0]};
  end

  assign window_return_memory = window_memory_pipe[RD_LAT-1];
  assign window_return_bank   = window_bank_pipe[RD_LAT-1];
  assign window_rvalid        = window_valid_pipe[RD_LAT-1];

  always_comb begin
    case (window_return_memory)
      MEMORY_P:    window_rdata = window_return_bank ? p_read_data[1] : p_read_data[0];
      MEMORY_V:    window_rdata = window_return_bank ? v_read_data[1] : v_read_data[0];
      MEMORY_TOPO: window_rdata = {64'h0, topo_read_data};
      default:     window_rdata = {100'h0, bpar_read_data};
    endcase
  end

endmodule
