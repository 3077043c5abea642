// ============================================================================
// icu_pair.sv  Two abutted ICU copies, south and north
// ============================================================================

module icu_pair (
  // copy 0, clocks, resets and scan
  input  logic          c0_core_clk,
  input  logic          c0_fab_clk,
  input  logic          c0_core_rst_n,
  input  logic          c0_fab_rst_n,
  input  logic          c0_net_rst_n,
  input  logic          c0_scan_en,
  input  logic          c0_scan_mode,
  input  logic [15:0]   c0_scan_in,
  output logic [15:0]   c0_scan_out,

  // copy 0, west
  input  logic          c0_force_in_valid,
  output logic          c0_force_in_ready,
  input  logic [127:0]  c0_force_in_data,
  output logic          c0_pos_out_valid,
  input  logic          c0_pos_out_ready,
  output logic [127:0]  c0_pos_out_data,

  // copy 0, south
  input  logic          c0_ring_in_valid,
  input  logic [255:0]  c0_ring_in_data,
  input  logic          c0_red_in_valid,
  input  logic [63:0]   c0_red_in_data,

  // copy 0, east
  input  logic          c0_ahb_hsel,
  input  logic [11:0]   c0_ahb_haddr,
  input  logic [1:0]    c0_ahb_htrans,
  input  logic          c0_ahb_hwrite,
  input  logic [2:0]    c0_ahb_hsize,
  input  logic [31:0]   c0_ahb_hwdata,
  input  logic          c0_ahb_hready,
  output logic          c0_ahb_hreadyout,
  output logic [31:0]   c0_ahb_hrdata,
  output logic          c0_ahb_hresp,
  output logic          c0_irq,

  // copy 1, clocks, resets and scan
  input  logic          c1_core_clk,
  input  logic          c1_fab_clk,
  input  logic          c1_core_rst_n,
  input  logic          c1_fab_rst_n,
  input  logic          c1_net_rst_n,
  input  logic          c1_scan_en,
  input  logic          c1_scan_mode,
  input  logic [15:0]   c1_scan_in,
  output logic [15:0]   c1_scan_out,

  // copy 1, west
  input  logic          c1_force_in_valid,
  output logic          c1_force_in_ready,
  input  logic [127:0]  c1_force_in_data,
  output logic          c1_pos_out_valid,
  input  logic          c1_pos_out_ready,
  output logic [127:0]  c1_pos_out_data,

  // copy 1, north
  output logic          c1_ring_out_valid,
  output logic [255:0]  c1_ring_out_data,
  output logic          c1_red_out_valid,
  output logic [63:0]   c1_red_out_data,

  // copy 1, east
  input  logic          c1_ahb_hsel,
  input  logic [11:0]   c1_ahb_haddr,
  input  logic [1:0]    c1_ahb_htrans,
  input  logic          c1_ahb_hwrite,
  input  logic [2:0]    c1_ahb_hsize,
  input  logic [31:0]   c1_ahb_hwdata,
  input  logic          c1_ahb_hready,
  output logic          c1_ahb_hreadyout,
  output logic [31:0]   c1_ahb_hrdata,
  output logic          c1_ahb_hresp,
  output logic          c1_irq
);

  // ==========================================================================
  // Shared edge, copy 0 north to copy 1 south
  // ==========================================================================

  logic         edge_ring_valid;
  logic [255:0] edge_ring_data;
  logic         edge_red_valid;
  logic [63:0]  edge_red_data;

  // ==========================================================================
  // Copies
  // ==========================================================================

  icu u_c0 (
    .core_clk       (c0_core_clk),
    .fab_clk        (c0_fab_clk),
    .core_rst_n     (c0_core_rst_n),
    .fab_rst_n      (c0_fab_rst_n),
    .net_rst_n      (c0_net_rst_n),
    .scan_en        (c0_scan_en),
    .scan_mode      (c0_scan_mode),
    .scan_in        (c0_scan_in),
    .scan_out       (c0_scan_out),
    .force_in_valid (c0_force_in_valid),
    .force_in_ready (c0_force_in_ready),
    .force_in_data  (c0_force_in_data),
    .pos_out_valid  (c0_pos_out_valid),
    .pos_out_ready  (c0_pos_out_ready),
    .pos_out_data   (c0_pos_out_data),
    .ring_in_valid  (c0_ring_in_valid),
    .ring_in_data   (c0_ring_in_data),
    .red_in_valid   (c0_red_in_valid),
    .red_in_data    (c0_red_in_data),
    .ring_out_valid (edge_ring_valid),
    .ring_out_data  (edge_ring_data),
    .red_out_valid  (edge_red_valid),
    .red_out_data   (edge_red_data),
    .ahb_hsel       (c0_ahb_hsel),
    .ahb_haddr      (c0_ahb_haddr),
    .ahb_htrans     (c0_ahb_htrans),
    .ahb_hwrite     (c0_ahb_hwrite),
    .ahb_hsize      (c0_ahb_hsize),
    .ahb_hwdata     (c0_ahb_hwdata),
    .ahb_hready     (c0_ahb_hready),
    .ahb_hreadyout  (c0_ahb_hreadyout),
    .ahb_hrdata     (c0_ahb_hrdata),
    .ahb_hresp      (c0_ahb_hresp),
    .irq            (c0_irq)
  );

  icu u_c1 (
    .core_clk       (c1_core_clk),
    .fab_clk        (c1_fab_clk),
    .core_rst_n     (c1_core_rst_n),
    .fab_rst_n      (c1_fab_rst_n),
    .net_rst_n      (c1_net_rst_n),
    .scan_en        (c1_scan_en),
    .scan_mode      (c1_scan_mode),
    .scan_in        (c1_scan_in),
    .scan_out       (c1_scan_out),
    .force_in_valid (c1_force_in_valid),
    .force_in_ready (c1_force_in_ready),
    .force_in_data  (c1_force_in_data),
    .pos_out_valid  (c1_pos_out_valid),
    .pos_out_ready  (c1_pos_out_ready),
    .pos_out_data   (c1_pos_out_data),
    .ring_in_valid  (edge_ring_valid),
    .ring_in_data   (edge_ring_data),
    .red_in_valid   (edge_red_valid),
    .red_in_data    (edge_red_data),
    .ring_out_valid (c1_ring_out_valid),
    .ring_out_data  (c1_ring_out_data),
    .red_out_valid  (c1_red_out_valid),
    .red_out_data   (c1_red_out_data),
    .ahb_hsel       (c1_ahb_hsel),
    .ahb_haddr      (c1_ahb_haddr),
    .ahb_htrans     (c1_ahb_htrans),
    .ahb_hwrite     (c1_ahb_hwrite),
    .ahb_hsize      (c1_ahb_hsize),
    .ahb_hwdata     (c1_ahb_hwdata),
    .ahb_hready     (c1_ahb_hready),
    .ahb_hreadyout  (c1_ahb_hreadyout),
    .ahb_hrdata     (c1_ahb_hrdata),
    .ahb_hresp      (c1_ahb_hresp),
    .irq            (c1_irq)
  );

endmodule
