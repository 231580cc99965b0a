`timescale 1ps/1ps

module dvmp_xcheck_tb;

  localparam int MESH_PS = 1000;
  localparam int LINK_PS = 909;
  localparam int FAB_PS = 4000;
  localparam int SCAN_PS = 10000;

  // Every check starts this long after the first assertion of the resets,
  // which covers the reset synchronizers and the clock controllers.
  localparam int SETTLE_PS = 50 * FAB_PS;

  logic mesh_clk = 1'b0;
  logic link_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(MESH_PS / 2) mesh_clk = ~mesh_clk;
  always #(LINK_PS / 2) link_clk = ~link_clk;
  always #(FAB_PS / 2) fab_clk = ~fab_clk;
  always #(SCAN_PS / 2) scan_clk = ~scan_clk;

  logic mesh_rst_n;
  logic link_rst_n;
  logic fab_rst_n;

  logic mesh_req_lcrdv;
  logic mesh_rsp_flitv;
  logic [63:0] mesh_rsp_flit;
  logic link0_tx_flitv;
  logic [127:0] link0_tx_flit;
  logic link1_tx_flitv;
  logic [127:0] link1_tx_flit;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;
  logic [15:0] scan_out;

  // quiet partners: no flits, no credits, an idle AHB-Lite bus, functional mode
  dvmp u_dvmp (
    .mesh_clk       (mesh_clk),
    .link_clk       (link_clk),
    .fab_clk        (fab_clk),
    .scan_clk       (scan_clk),
    .mesh_rst_n     (mesh_rst_n),
    .link_rst_n     (link_rst_n),
    .fab_rst_n      (fab_rst_n),
    .mesh_req_flitv (1'b0),
    .mesh_req_flit  (128'd0),
    .mesh_req_lcrdv (mesh_req_lcrdv),
    .mesh_rsp_flitv (mesh_rsp_flitv),
    .mesh_rsp_flit  (mesh_rsp_flit),
    .mesh_rsp_lcrdv (1'b0),
    .link0_tx_flitv (link0_tx_flitv),
    .link0_tx_flit  (link0_tx_flit),
    .link0_tx_lcrdv (1'b0),
    .link0_rx_flitv (1'b0),
    .link0_rx_flit  (64'd0),
    .link1_tx_flitv (link1_tx_flitv),
    .link1_tx_flit  (link1_tx_flit),
    .link1_tx_lcrdv (1'b0),
    .link1_rx_flitv (1'b0),
    .link1_rx_flit  (64'd0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (16'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .test_occ_en    (3'd0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // control outputs
  logic [22:0] control;
  bit checking = 1'b0;
  int samples = 0;
  int failures = 0;

  assign control = {scan_out, ahb_irq, ahb_hresp, ahb_hreadyout, link1_tx_flitv, link0_tx_flitv,
                    mesh_rsp_flitv, mesh_req_lcrdv};

  function automatic string control_name(input int bit_index);
    case (bit_index)
      0: return "mesh_req_lcrdv";
      1: return "mesh_rsp_flitv";
      2: return "link0_tx_flitv";
      3: return "link1_tx_flitv";
      4: return "ahb_hreadyout";
      5: return "ahb_hresp";
      6: return "ahb_irq";
      default: return $sformatf("scan_out[%0d]", bit_index - 7);
    endcase
  endfunction

  // sampled between the edges of every functional clock
  always @(negedge mesh_clk or negedge link_clk or negedge fab_clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < $bits(control); i++) begin
        if ($isunknown(control[i])) begin
          if (failures < 20) begin
            $display("XCHECK FAIL %s is %b at %0t ps", control_name(i), control[i], $time);
          end
          failures++;
        end
      end
    end
  end

  task automatic pulse_reset(input int which, input int length_ps);
    case (which)
      0: mesh_rst_n = 1'b0;
      1: link_rst_n = 1'b0;
      default: fab_rst_n = 1'b0;
    endcase
    #(length_ps);
    case (which)
      0: mesh_rst_n = 1'b1;
      1: link_rst_n = 1'b1;
      default: fab_rst_n = 1'b1;
    endcase
  endtask

  initial begin
    // every domain from power-up, then each domain alone
    mesh_rst_n = 1'b0;
    link_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(SETTLE_PS);
    checking = 1'b1;
    #(20 * FAB_PS);
    mesh_rst_n = 1'b1;
    link_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(100 * FAB_PS);
    pulse_reset(0, 30 * MESH_PS + 137);
    #(100 * FAB_PS);
    pulse_reset(1, 30 * LINK_PS + 411);
    #(100 * FAB_PS);
    pulse_reset(2, 10 * FAB_PS + 1703);
    #(100 * FAB_PS);

    if (failures == 0 && samples > 0) begin
      $display("XCHECK PASS: %0d samples of %0d control outputs", samples, $bits(control));
    end else begin
      $display("XCHECK FAIL: %0d unknown values in %0d samples", failures, samples);
      $fatal(1);
    end
    $finish;
  end

endmodule
