// target slots, 12 unless the build defines NUM_TARGETS
`ifndef NUM_TARGETS
`define NUM_TARGETS 12
`endif

module dvmp #(
  parameter int NUM_TARGETS = `NUM_TARGETS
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

  localparam int LOCAL_TARGETS = NUM_TARGETS / 2;

  logic mesh_clk_gated;
  logic link_clk_gated;
  logic fab_clk_gated;

  logic mesh_reset_request;
  logic link_reset_request;
  logic fab_reset_request;
  logic mesh_flag;
  logic link_flag;
  logic fab_flag;
  logic mesh_reset;
  logic mesh_crossing_clear;
  logic link_reset;
  logic fab_reset;
  logic link_ack_to_mesh;
  logic fab_ack_to_mesh;
  logic mesh_ack_to_link;
  logic mesh_ack_to_fab;
  logic mesh_in_reset_l;
  logic mesh_in_reset_f;
  logic link_in_reset_m;
  logic fab_in_reset_m;

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         irq;

  logic                        push_valid_p0;
  logic [111:0]                push_entry_p0;
  logic                        push_ready_p0;
  logic [LOCAL_TARGETS*6-1:0]  ack_count_p0;
  logic [LOCAL_TARGETS*6-1:0]  sent_count_p0;
  logic [LOCAL_TARGETS-1:0]    status_warning_p0;
  logic [LOCAL_TARGETS-1:0]    status_busy_p0;
  logic [LOCAL_TARGETS*2-1:0]  status_code_p0;
  logic                        ack_ahead_event_p0;
  logic                        link_error_event_p0;
  logic                        credit_overrun_event_p0;

  logic                        push_valid_p1;
  logic [111:0]                push_entry_p1;
  logic                        push_ready_p1;
  logic [LOCAL_TARGETS*6-1:0]  ack_count_p1;
  logic [LOCAL_TARGETS*6-1:0]  sent_count_p1;
  logic [LOCAL_TARGETS-1:0]    status_warning_p1;
  logic [LOCAL_TARGETS-1:0]    status_busy_p1;
  logic [LOCAL_TARGETS*2-1:0]  status_code_p1;
  logic                        ack_ahead_event_p1;
  logic                        link_error_event_p1;
  logic                        credit_overrun_event_p1;

  // clock controllers
  dvmp_occ u_occ_mesh (
    .clk_func   (mesh_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[0]),
    .clk_out    (mesh_clk_gated)
  );

  dvmp_occ u_occ_link (
    .clk_func   (link_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[1]),
    .clk_out    (link_clk_gated)
  );

  dvmp_occ u_occ_fab (
    .clk_func   (fab_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[2]),
    .clk_out    (fab_clk_gated)
  );

  // reset requests
  dvmp_reset_sync u_reset_sync_mesh (
    .clk           (mesh_clk_gated),
    .reset_n       (mesh_rst_n),
    .test_mode     (test_mode),
    .reset_request (mesh_reset_request)
  );

  dvmp_reset_sync u_reset_sync_link (
    .clk           (link_clk_gated),
    .reset_n       (link_rst_n),
    .test_mode     (test_mode),
    .reset_request (link_reset_request)
  );

  dvmp_reset_sync u_reset_sync_fab (
    .clk           (fab_clk_gated),
    .reset_n       (fab_rst_n),
    .test_mode     (test_mode),
    .reset_request (fab_reset_request)
  );

  // reset handshakes
  // Only the mesh domain clears crossing registers late.
  /* verilator lint_off PINCONNECTEMPTY */
  dvmp_reset_ctrl #(
    .NUM_PARTNERS (2)
  ) u_reset_ctrl_mesh (
    .clk            (mesh_clk_gated),
    .reset_request  (mesh_reset_request),
    .partner_ack    ({fab_ack_to_mesh, link_ack_to_mesh}),
    .flag           (mesh_flag),
    .crossing_clear (mesh_crossing_clear),
    .domain_reset   (mesh_reset)
  );

  dvmp_reset_ctrl #(
    .NUM_PARTNERS (1)
  ) u_reset_ctrl_link (
    .clk            (link_clk_gated),
    .reset_request  (link_reset_request),
    .partner_ack    (mesh_ack_to_link),
    .flag           (link_flag),
    .crossing_clear (),
    .domain_reset   (link_reset)
  );

  dvmp_reset_ctrl #(
    .NUM_PARTNERS (1)
  ) u_reset_ctrl_fab (
    .clk            (fab_clk_gated),
    .reset_request  (fab_reset_request),
    .partner_ack    (mesh_ack_to_fab),
    .flag           (fab_flag),
    .crossing_clear (),
    .domain_reset   (fab_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  dvmp_reset_partner u_mesh_partner_link (
    .clk              (link_clk_gated),
    .flag             (mesh_flag),
    .partner_in_reset (mesh_in_reset_l),
    .ack              (link_ack_to_mesh)
  );

  dvmp_reset_partner u_mesh_partner_fab (
    .clk              (fab_clk_gated),
    .flag             (mesh_flag),
    .partner_in_reset (mesh_in_reset_f),
    .ack              (fab_ack_to_mesh)
  );

  dvmp_reset_partner u_link_partner_mesh (
    .clk              (mesh_clk_gated),
    .flag             (link_flag),
    .partner_in_reset (link_in_reset_m),
    .ack              (mesh_ack_to_link)
  );

  dvmp_reset_partner u_fab_partner_mesh (
    .clk              (mesh_clk_gated),
    .flag             (fab_flag),
    .partner_in_reset (fab_in_reset_m),
    .ack              (mesh_ack_to_fab)
  );

  // mesh domain
  dvmp_mesh #(
    .NUM_TARGETS (NUM_TARGETS)
  ) u_mesh (
    .mesh_clk        (mesh_clk_gated),
    .mesh_reset      (mesh_reset),
    .crossing_clear  (mesh_crossing_clear),
    .link_in_reset_m (link_in_reset_m),
    .fab_in_reset_m  (fab_in_reset_m),
    .scan_en         (scan_en),
    .mesh_req_flitv  (mesh_req_flitv),
    .mesh_req_flit   (mesh_req_flit),
    .mesh_req_lcrdv  (mesh_req_lcrdv),
    .mesh_rsp_flitv  (mesh_rsp_flitv),
    .mesh_rsp_flit   (mesh_rsp_flit),
    .mesh_rsp_lcrdv  (mesh_rsp_lcrdv),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .irq             (irq),
    .push_valid_p0            (push_valid_p0),
    .push_entry_p0            (push_entry_p0),
    .push_ready_p0            (push_ready_p0),
    .ack_count_p0             (ack_count_p0),
    .sent_count_p0            (sent_count_p0),
    .status_warning_p0        (status_warning_p0),
    .status_busy_p0           (status_busy_p0),
    .status_code_p0           (status_code_p0),
    .ack_ahead_event_p0       (ack_ahead_event_p0),
    .link_error_event_p0      (link_error_event_p0),
    .credit_overrun_event_p0  (credit_overrun_event_p0),
    .push_valid_p1            (push_valid_p1),
    .push_entry_p1            (push_entry_p1),
    .push_ready_p1            (push_ready_p1),
    .ack_count_p1             (ack_count_p1),
    .sent_count_p1            (sent_count_p1),
    .status_warning_p1        (status_warning_p1),
    .status_busy_p1           (status_busy_p1),
    .status_code_p1           (status_code_p1),
    .ack_ahead_event_p1       (ack_ahead_event_p1),
    .link_error_event_p1      (link_error_event_p1),
    .credit_overrun_event_p1  (credit_overrun_event_p1)
  );

  // link port 0
  dvmp_link_port #(
    .PORT        (0),
    .NUM_TARGETS (NUM_TARGETS)
  ) u_link0 (
    .mesh_clk             (mesh_clk_gated),
    .mesh_reset           (mesh_reset),
    .link_in_reset_m      (link_in_reset_m),
    .push_valid           (push_valid_p0),
    .push_entry           (push_entry_p0),
    .push_ready           (push_ready_p0),
    .ack_count            (ack_count_p0),
    .sent_count           (sent_count_p0),
    .status_warning       (status_warning_p0),
    .status_busy          (status_busy_p0),
    .status_code          (status_code_p0),
    .ack_ahead_event      (ack_ahead_event_p0),
    .link_error_event     (link_error_event_p0),
    .credit_overrun_event (credit_overrun_event_p0),
    .link_clk             (link_clk_gated),
    .link_reset           (link_reset),
    .mesh_in_reset_l      (mesh_in_reset_l),
    .tx_flitv             (link0_tx_flitv),
    .tx_flit              (link0_tx_flit),
    .tx_lcrdv             (link0_tx_lcrdv),
    .rx_flitv             (link0_rx_flitv),
    .rx_flit              (link0_rx_flit)
  );

  // link port 1
  dvmp_link_port #(
    .PORT        (1),
    .NUM_TARGETS (NUM_TARGETS)
  ) u_link1 (
    .mesh_clk             (mesh_clk_gated),
    .mesh_reset           (mesh_reset),
    .link_in_reset_m      (link_in_reset_m),
    .push_valid           (push_valid_p1),
    .push_entry           (push_entry_p1),
    .push_ready           (push_ready_p1),
    .ack_count            (ack_count_p1),
    .sent_count           (sent_count_p1),
    .status_warning       (status_warning_p1),
    .status_busy          (status_busy_p1),
    .status_code          (status_code_p1),
    .ack_ahead_event      (ack_ahead_event_p1),
    .link_error_event     (link_error_event_p1),
    .credit_overrun_event (credit_overrun_event_p1),
    .link_clk             (link_clk_gated),
    .link_reset           (link_reset),
    .mesh_in_reset_l      (mesh_in_reset_l),
    .tx_flitv             (link1_tx_flitv),
    .tx_flit              (link1_tx_flit),
    .tx_lcrdv             (link1_tx_lcrdv),
    .rx_flitv             (link1_rx_flitv),
    .rx_flit              (link1_rx_flit)
  );

  // fabric domain
  dvmp_ahb_bridge u_ahb (
    .fab_clk         (fab_clk_gated),
    .fab_rst_n       (fab_rst_n),
    .fab_reset       (fab_reset),
    .mesh_in_reset_f (mesh_in_reset_f),
    .mesh_clk        (mesh_clk_gated),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_irq         (ahb_irq),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .irq             (irq)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
