module dvmp #(
  parameter int NUM_TARGETS = 16
) (
  // clocks and resets
  input  logic         mesh_clk,
  input  logic         link_clk,
  input  logic         fab_clk,
  input  logic         scan_clk,
  input  logic         mesh_rst_n,
  input  logic         link_rst_n,
  input  logic         fab_rst_n,

  // mesh request
  input  logic         mesh_req_flitv,
  input  logic [127:0] mesh_req_flit,
  output logic         mesh_req_lcrdv,

  // mesh response
  output logic         mesh_rsp_flitv,
  output logic [63:0]  mesh_rsp_flit,
  input  logic         mesh_rsp_lcrdv,

  // link port 0
  output logic         link0_tx_flitv,
  output logic [127:0] link0_tx_flit,
  input  logic         link0_tx_lcrdv,
  input  logic         link0_rx_flitv,
  input  logic [63:0]  link0_rx_flit,

  // link port 1
  output logic         link1_tx_flitv,
  output logic [127:0] link1_tx_flit,
  input  logic         link1_tx_lcrdv,
  input  logic         link1_rx_flitv,
  input  logic [63:0]  link1_rx_flit,

  // ahb-lite configuration
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   test_occ_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
