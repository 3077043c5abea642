// ============================================================================
// icu.sv  Integration and constraint unit, macro top
// ============================================================================

module icu
  import icu_regs_pkg::*;
#(
  parameter int CONSTRAINT_LANES = 1
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         net_rst_n,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // west
  input  logic         force_in_valid,
  output logic         force_in_ready,
  input  logic [127:0] force_in_data,
  output logic         pos_out_valid,
  input  logic         pos_out_ready,
  output logic [127:0] pos_out_data,

  // south
  input  logic         ring_in_valid,
  input  logic [255:0] ring_in_data,
  input  logic         red_in_valid,
  input  logic [63:0]  red_in_data,

  // north
  output logic         ring_out_valid,
  output logic [255:0] ring_out_data,
  output logic         red_out_valid,
  output logic [63:0]  red_out_data,

  // east
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq
);

  // chains are stitched after placement
  assign scan_out = 16'h0;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_reset_n;
  logic core_fab_reset_n;
  logic net_reset_n;
  logic fab_reset_n;
  logic fab_core_reset_n;
  logic core_link_reset_n;
  logic fab_link_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_core_fab_reset (
    .clk       (core_clk),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_fab_reset_n)
  );

  reset_sync u_net_reset (
    .clk       (core_clk),
    .rst_in_n  (net_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (net_reset_n)
  );

  reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_reset_n)
  );

  reset_sync u_fab_core_reset (
    .clk       (fab_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_core_reset_n)
  );

  // both ends of each crossing stay in reset until both domains are out
  assign core_link_reset_n = core_reset_n & core_fab_reset_n;
  assign fab_link_reset_n  = fab_reset_n & fab_core_reset_n;

  // ==========================================================================
  // Register block and crossings
  // ==========================================================================

  logic                    command_load;
  logic [COMMAND_BITS-1:0] command_source;
  logic                    command_free;
  logic                    command_valid;
  logic [COMMAND_BITS-1:0] command_word;
  logic                    command_taken;
  logic                    result_load;
  logic [RESULT_BITS-1:0]  result_source;
  logic                    result_free;
  logic                    result_valid;
  logic [RESULT_BITS-1:0]  result_word;
  logic                    result_taken;

  reg_block u_reg_block (
    .clk          (fab_clk),
    .rst_n        (fab_reset_n),
    .core_rst_n   (fab_core_reset_n),
    .scan_en      (scan_en),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hrdata       (ahb_hrdata),
    .hresp        (ahb_hresp),
    .irq          (irq),
    .command_load (command_load),
    .command_word (command_source),
    .command_free (command_free),
    .result_valid (result_valid),
    .result_word  (result_word),
    .result_taken (result_taken)
  );

  cdc_handshake #(
    .WIDTH (COMMAND_BITS)
  ) u_command_path (
    .scan_en      (scan_en),
    .source_clk   (fab_clk),
    .source_rst_n (fab_link_reset_n),
    .source_load  (command_load),
    .source_data  (command_source),
    .source_free  (command_free),
    .dest_clk     (core_clk),
    .dest_rst_n   (core_link_reset_n),
    .dest_valid   (command_valid),
    .dest_data    (command_word),
    .dest_taken   (command_taken)
  );

  cdc_handshake #(
    .WIDTH (RESULT_BITS)
  ) u_result_path (
    .scan_en      (scan_en),
    .source_clk   (core_clk),
    .source_rst_n (core_link_reset_n),
    .source_load  (result_load),
    .source_data  (result_source),
    .source_free  (result_free),
    .dest_clk     (fab_clk),
    .dest_rst_n   (fab_link_reset_n),
    .dest_valid   (result_valid),
    .dest_data    (result_word),
    .dest_taken   (result_taken)
  );

  // ==========================================================================
  // Step controller
  // ==========================================================================

  logic         window_req;
  logic         window_gnt;
  logic         window_write;
  logic [1:0]   window_memory;
  logic [8:0]   window_index;
  logic [127:0] window_wdata;
  logic         window_rvalid;
  logic [127:0] window_rdata;

  logic         integrator_start;
  logic         integrator_done;
  logic         force_enable;
  logic         settle_start;
  logic         settle_done;
  logic         shake_start;
  logic         shake_done;
  logic         out_start;
  logic         out_done;
  logic         reduce_start;
  logic         step_end;
  logic         core_active;

  logic [15:0]  drop_count;
  logic [15:0]  iterations;
  logic         iter_cap;
  logic [31:0]  ke_sum;
  logic [23:0]  res_max;

  logic [9:0]   atom_count;
  logic         first_step;
  logic [3:0]   step_tag;
  logic         chain_head;
  logic         chain_enable;
  logic [23:0]  lambda;
  logic [15:0]  dt_q;
  logic [23:0]  inv_dt;
  logic [23:0]  tolerance;
  logic [7:0]   water_base;
  logic [8:0]   water_count;
  logic [7:0]   group_base;
  logic [8:0]   group_count;
  logic [383:0] kick_coef;
  logic [255:0] half_mass;
  logic [191:0] settle_param;

  step_ctrl u_step_ctrl (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .link_rst_n       (core_link_reset_n),
    .scan_en          (scan_en),
    .command_valid    (command_valid),
    .command_word     (command_word),
    .command_taken    (command_taken),
    .result_load      (result_load),
    .result_word      (result_source),
    .result_free      (result_free),
    .window_req       (window_req),
    .window_gnt       (window_gnt),
    .window_write     (window_write),
    .window_memory    (window_memory),
    .window_index     (window_index),
    .window_wdata     (window_wdata),
    .window_rvalid    (window_rvalid),
    .window_rdata     (window_rdata),
    .integrator_start (integrator_start),
    .integrator_done  (integrator_done),
    .force_enable     (force_enable),
    .settle_start     (settle_start),
    .settle_done      (settle_done),
    .shake_start      (shake_start),
    .shake_done       (shake_done),
    .out_start        (out_start),
    .out_done         (out_done),
    .reduce_start     (reduce_start),
    .step_end         (step_end),
    .core_active      (core_active),
    .drop_count       (drop_count),
    .iterations       (iterations),
    .iter_cap         (iter_cap),
    .ke_sum           (ke_sum),
    .res_max          (res_max),
    .red_out_valid    (red_out_valid),
    .red_out_data     (red_out_data),
    .atom_count       (atom_count),
    .first_step       (first_step),
    .step_tag         (step_tag),
    .chain_head       (chain_head),
    .chain_enable     (chain_enable),
    .lambda           (lambda),
    .dt_q             (dt_q),
    .inv_dt           (inv_dt),
    .tolerance        (tolerance),
    .water_base       (water_base),
    .water_count      (water_count),
    .group_base       (group_base),
    .group_count      (group_count),
    .kick_coef        (kick_coef),
    .half_mass        (half_mass),
    .settle_param     (settle_param)
  );

  // ==========================================================================
  // Bank channels
  // ==========================================================================

  logic         integrator_rd_req;
  logic         integrator_rd_gnt;
  logic [8:0]   integrator_rd_atom;
  logic         integrator_rd_valid;
  logic [127:0] integrator_rd_pos;
  logic [127:0] integrator_rd_vel;
  logic         integrator_wr_req;
  logic         integrator_wr_gnt;
  logic [8:0]   integrator_wr_atom;
  logic [1:0]   integrator_wr_mask;
  logic [127:0] integrator_wr_pos;
  logic [127:0] integrator_wr_vel;

  logic         settle_rd_req;
  logic         settle_rd_gnt;
  logic [8:0]   settle_rd_atom;
  logic         settle_rd_valid;
  logic [127:0] settle_rd_pos;
  logic [127:0] settle_rd_vel;
  logic         settle_wr_req;
  logic         settle_wr_gnt;
  logic [8:0]   settle_wr_atom;
  logic [1:0]   settle_wr_mask;
  logic [127:0] settle_wr_pos;
  logic [127:0] settle_wr_vel;
  logic         settle_t_req;
  logic         settle_t_gnt;
  logic [7:0]   settle_t_addr;
  logic         settle_t_valid;
  logic [63:0]  settle_t_data;

  logic         shake_rd_req;
  logic         shake_rd_gnt;
  logic [8:0]   shake_rd_atom;
  logic         shake_rd_valid;
  logic [127:0] shake_rd_pos;
  logic [127:0] shake_rd_vel;
  logic         shake_wr_req;
  logic         shake_wr_gnt;
  logic [8:0]   shake_wr_atom;
  logic [1:0]   shake_wr_mask;
  logic [127:0] shake_wr_pos;
  logic [127:0] shake_wr_vel;
  logic         shake_t_req;
  logic         shake_t_gnt;
  logic [7:0]   shake_t_addr;
  logic         shake_t_valid;
  logic [63:0]  shake_t_data;
  logic         shake_b_req;
  logic         shake_b_gnt;
  logic [5:0]   shake_b_addr;
  logic         shake_b_valid;
  logic [27:0]  shake_b_data;

  logic         stream_rd_req;
  logic         stream_rd_gnt;
  logic [8:0]   stream_rd_atom;
  logic         stream_rd_valid;
  logic [127:0] stream_rd_pos;
  logic [127:0] stream_rd_vel;

  logic [1:0]        p_enable;
  logic [1:0]        p_write;
  logic [1:0][7:0]   p_address;
  logic [1:0][127:0] p_write_data;
  logic [1:0][127:0] p_read_data;
  logic [1:0]        v_enable;
  logic [1:0]        v_write;
  logic [1:0][7:0]   v_address;
  logic [1:0][127:0] v_write_data;
  logic [1:0][127:0] v_read_data;
  logic              topo_enable;
  logic              topo_write;
  logic [7:0]        topo_address;
  logic [63:0]       topo_write_data;
  logic [63:0]       topo_read_data;
  logic              bpar_enable;
  logic              bpar_write;
  logic [5:0]        bpar_address;
  logic [27:0]       bpar_write_data;
  logic [27:0]       bpar_read_data;

  bank_arbiter u_bank_arbiter (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .integrator_rd_req   (integrator_rd_req),
    .integrator_rd_gnt   (integrator_rd_gnt),
    .integrator_rd_atom  (integrator_rd_atom),
    .integrator_rd_valid (integrator_rd_valid),
    .integrator_rd_pos   (integrator_rd_pos),
    .integrator_rd_vel   (integrator_rd_vel),
    .integrator_wr_req   (integrator_wr_req),
    .integrator_wr_gnt   (integrator_wr_gnt),
    .integrator_wr_atom  (integrator_wr_atom),
    .integrator_wr_mask  (integrator_wr_mask),
    .integrator_wr_pos   (integrator_wr_pos),
    .integrator_wr_vel   (integrator_wr_vel),
    .settle_rd_req       (settle_rd_req),
    .settle_rd_gnt       (settle_rd_gnt),
    .settle_rd_atom      (settle_rd_atom),
    .settle_rd_valid     (settle_rd_valid),
    .settle_rd_pos       (settle_rd_pos),
    .settle_rd_vel       (settle_rd_vel),
    .settle_wr_req       (settle_wr_req),
    .settle_wr_gnt       (settle_wr_gnt),
    .settle_wr_atom      (settle_wr_atom),
    .settle_wr_mask      (settle_wr_mask),
    .settle_wr_pos       (settle_wr_pos),
    .settle_wr_vel       (settle_wr_vel),
    .settle_t_req        (settle_t_req),
    .settle_t_gnt        (settle_t_gnt),
    .settle_t_addr       (settle_t_addr),
    .settle_t_valid      (settle_t_valid),
    .settle_t_data       (settle_t_data),
    .shake_rd_req        (shake_rd_req),
    .shake_rd_gnt        (shake_rd_gnt),
    .shake_rd_atom       (shake_rd_atom),
    .shake_rd_valid      (shake_rd_valid),
    .shake_rd_pos        (shake_rd_pos),
    .shake_rd_vel        (shake_rd_vel),
    .shake_wr_req        (shake_wr_req),
    .shake_wr_gnt        (shake_wr_gnt),
    .shake_wr_atom       (shake_wr_atom),
    .shake_wr_mask       (shake_wr_mask),
    .shake_wr_pos        (shake_wr_pos),
    .shake_wr_vel        (shake_wr_vel),
    .shake_t_req         (shake_t_req),
    .shake_t_gnt         (shake_t_gnt),
    .shake_t_addr        (shake_t_addr),
    .shake_t_valid       (shake_t_valid),
    .shake_t_data        (shake_t_data),
    .shake_b_req         (shake_b_req),
    .shake_b_gnt         (shake_b_gnt),
    .shake_b_addr        (shake_b_addr),
    .shake_b_valid       (shake_b_valid),
    .shake_b_data        (shake_b_data),
    .stream_rd_req       (stream_rd_req),
    .stream_rd_gnt       (stream_rd_gnt),
    .stream_rd_atom      (stream_rd_atom),
    .stream_rd_valid     (stream_rd_valid),
    .stream_rd_pos       (stream_rd_pos),
    .stream_rd_vel       (stream_rd_vel),
    .window_req          (window_req),
    .window_gnt          (window_gnt),
    .window_write        (window_write),
    .window_memory       (window_memory),
    .window_index        (window_index),
    .window_wdata        (window_wdata),
    .window_rvalid       (window_rvalid),
    .window_rdata        (window_rdata),
    .p_enable            (p_enable),
    .p_write             (p_write),
    .p_address           (p_address),
    .p_write_data        (p_write_data),
    .p_read_data         (p_read_data),
    .v_enable            (v_enable),
    .v_write             (v_write),
    .v_address           (v_address),
    .v_write_data        (v_write_data),
    .v_read_data         (v_read_data),
    .topo_enable         (topo_enable),
    .topo_write          (topo_write),
    .topo_address        (topo_address),
    .topo_write_data     (topo_write_data),
    .topo_read_data      (topo_read_data),
    .bpar_enable         (bpar_enable),
    .bpar_write          (bpar_write),
    .bpar_address        (bpar_address),
    .bpar_write_data     (bpar_write_data),
    .bpar_read_data      (bpar_read_data)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  sram_256x128 u_p0 (
    .clk        (core_clk),
    .enable     (p_enable[0]),
    .write      (p_write[0]),
    .address    (p_address[0]),
    .write_data (p_write_data[0]),
    .read_data  (p_read_data[0])
  );

  sram_256x128 u_v0 (
    .clk        (core_clk),
    .enable     (v_enable[0]),
    .write      (v_write[0]),
    .address    (v_address[0]),
    .write_data (v_write_data[0]),
    .read_data  (v_read_data[0])
  );

  sram_256x128 u_p1 (
    .clk        (core_clk),
    .enable     (p_enable[1]),
    .write      (p_write[1]),
    .address    (p_address[1]),
    .write_data (p_write_data[1]),
    .read_data  (p_read_data[1])
  );

  sram_256x128 u_v1 (
    .clk        (core_clk),
    .enable     (v_enable[1]),
    .write      (v_write[1]),
    .address    (v_address[1]),
    .write_data (v_write_data[1]),
    .read_data  (v_read_data[1])
  );

  sram_256x64 u_topo (
    .clk        (core_clk),
    .enable     (topo_enable),
    .write      (topo_write),
    .address    (topo_address),
    .write_data (topo_write_data),
    .read_data  (topo_read_data)
  );

  sram_64x28 u_bpar (
    .clk        (core_clk),
    .enable     (bpar_enable),
    .write      (bpar_write),
    .address    (bpar_address),
    .write_data (bpar_write_data),
    .read_data  (bpar_read_data)
  );

  // ==========================================================================
  // Phase 1, streams and integrator
  // ==========================================================================

  logic        force_valid;
  logic        force_ready;
  logic [95:0] force_data;
  logic        ke_valid;
  logic [95:0] ke_vel;
  logic [3:0]  ke_type;

  stream_ctrl u_stream_ctrl (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .force_in_valid (force_in_valid),
    .force_in_ready (force_in_ready),
    .force_in_data  (force_in_data),
    .pos_out_valid  (pos_out_valid),
    .pos_out_ready  (pos_out_ready),
    .pos_out_data   (pos_out_data),
    .force_enable   (force_enable),
    .step_parity    (step_tag[0]),
    .atom_count     (atom_count),
    .force_valid    (force_valid),
    .force_ready    (force_ready),
    .force_data     (force_data),
    .drop_count     (drop_count),
    .out_start      (out_start),
    .out_done       (out_done),
    .bank_rd_req    (stream_rd_req),
    .bank_rd_gnt    (stream_rd_gnt),
    .bank_rd_atom   (stream_rd_atom),
    .bank_rd_valid  (stream_rd_valid),
    .bank_rd_pos    (stream_rd_pos),
    .bank_rd_vel    (stream_rd_vel),
    .ke_valid       (ke_valid),
    .ke_vel         (ke_vel),
    .ke_type        (ke_type)
  );

  integrator u_integrator (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (integrator_start),
    .done          (integrator_done),
    .atom_count    (atom_count),
    .first_step    (first_step),
    .lambda        (lambda),
    .dt_q          (dt_q),
    .kick_coef     (kick_coef),
    .force_valid   (force_valid),
    .force_ready   (force_ready),
    .force_data    (force_data),
    .bank_rd_req   (integrator_rd_req),
    .bank_rd_gnt   (integrator_rd_gnt),
    .bank_rd_atom  (integrator_rd_atom),
    .bank_rd_valid (integrator_rd_valid),
    .bank_rd_pos   (integrator_rd_pos),
    .bank_rd_vel   (integrator_rd_vel),
    .bank_wr_req   (integrator_wr_req),
    .bank_wr_gnt   (integrator_wr_gnt),
    .bank_wr_atom  (integrator_wr_atom),
    .bank_wr_mask  (integrator_wr_mask),
    .bank_wr_pos   (integrator_wr_pos),
    .bank_wr_vel   (integrator_wr_vel)
  );

  // ==========================================================================
  // Phase 2, constraints
  // ==========================================================================

  logic        res_valid;
  logic [23:0] res_value;

  settle_unit u_settle_unit (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (settle_start),
    .done          (settle_done),
    .water_base    (water_base),
    .water_count   (water_count),
    .dt_q          (dt_q),
    .inv_dt        (inv_dt),
    .settle_param  (settle_param),
    .t_req         (settle_t_req),
    .t_gnt         (settle_t_gnt),
    .t_addr        (settle_t_addr),
    .t_valid       (settle_t_valid),
    .t_data        (settle_t_data),
    .bank_rd_req   (settle_rd_req),
    .bank_rd_gnt   (settle_rd_gnt),
    .bank_rd_atom  (settle_rd_atom),
    .bank_rd_valid (settle_rd_valid),
    .bank_rd_pos   (settle_rd_pos),
    .bank_rd_vel   (settle_rd_vel),
    .bank_wr_req   (settle_wr_req),
    .bank_wr_gnt   (settle_wr_gnt),
    .bank_wr_atom  (settle_wr_atom),
    .bank_wr_mask  (settle_wr_mask),
    .bank_wr_pos   (settle_wr_pos),
    .bank_wr_vel   (settle_wr_vel)
  );

  shake_engine #(
    .LANES (CONSTRAINT_LANES)
  ) u_shake_engine (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (shake_start),
    .done          (shake_done),
    .group_base    (group_base),
    .group_count   (group_count),
    .tolerance     (tolerance),
    .dt_q          (dt_q),
    .inv_dt        (inv_dt),
    .kick_coef     (kick_coef),
    .t_req         (shake_t_req),
    .t_gnt         (shake_t_gnt),
    .t_addr        (shake_t_addr),
    .t_valid       (shake_t_valid),
    .t_data        (shake_t_data),
    .b_req         (shake_b_req),
    .b_gnt         (shake_b_gnt),
    .b_addr        (shake_b_addr),
    .b_valid       (shake_b_valid),
    .b_data        (shake_b_data),
    .bank_rd_req   (shake_rd_req),
    .bank_rd_gnt   (shake_rd_gnt),
    .bank_rd_atom  (shake_rd_atom),
    .bank_rd_valid (shake_rd_valid),
    .bank_rd_pos   (shake_rd_pos),
    .bank_rd_vel   (shake_rd_vel),
    .bank_wr_req   (shake_wr_req),
    .bank_wr_gnt   (shake_wr_gnt),
    .bank_wr_atom  (shake_wr_atom),
    .bank_wr_mask  (shake_wr_mask),
    .bank_wr_pos   (shake_wr_pos),
    .bank_wr_vel   (shake_wr_vel),
    .res_valid     (res_valid),
    .res_value     (res_value),
    .iter_cap      (iter_cap),
    .iterations    (iterations)
  );

  // ==========================================================================
  // Phase 3 totals and the reduction chain
  // ==========================================================================

  reduce_unit u_reduce_unit (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .net_rst_n     (net_reset_n),
    .start         (reduce_start),
    .ke_valid      (ke_valid),
    .ke_vel        (ke_vel),
    .ke_type       (ke_type),
    .half_mass     (half_mass),
    .res_valid     (res_valid),
    .res_value     (res_value),
    .step_end      (step_end),
    .step_tag      (step_tag),
    .chain_head    (chain_head),
    .chain_enable  (chain_enable),
    .core_active   (core_active),
    .red_in_valid  (red_in_valid),
    .red_in_data   (red_in_data),
    .red_out_valid (red_out_valid),
    .red_out_data  (red_out_data),
    .ke_sum        (ke_sum),
    .res_max       (res_max)
  );

  // ==========================================================================
  // Position ring
  // ==========================================================================

  logic         ring_middle_valid;
  logic [255:0] ring_middle_data;

  ring_stage u_ring_south (
    .clk       (core_clk),
    .rst_n     (net_reset_n),
    .scan_en   (scan_en),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_middle_valid),
    .out_data  (ring_middle_data)
  );

  ring_stage u_ring_north (
    .clk       (core_clk),
    .rst_n     (net_reset_n),
    .scan_en   (scan_en),
    .in_valid  (ring_middle_valid),
    .in_data   (ring_middle_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

endmodule
