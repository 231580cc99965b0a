`timescale 1ns/1ps

module occ_top_tb;

  localparam realtime MESH_PERIOD = 1.000;
  localparam realtime LINK_PERIOD = 0.909;
  localparam realtime FAB_PERIOD = 4.000;
  localparam realtime SCAN_PERIOD = 10.000;
  localparam int ROUNDS = 4;

  logic       mesh_clk;
  logic       link_clk;
  logic       fab_clk;
  logic       scan_clk;
  logic       mesh_rst_n;
  logic       link_rst_n;
  logic       fab_rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [2:0] test_occ_en;
  logic       armed;
  logic       done;

  logic         mesh_req_lcrdv;
  logic         mesh_rsp_flitv;
  logic [63:0]  mesh_rsp_flit;
  logic         link0_tx_flitv;
  logic [127:0] link0_tx_flit;
  logic         link1_tx_flitv;
  logic [127:0] link1_tx_flit;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic [15:0]  scan_out;

  // quiet partners, so only the clocks and test controls move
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .test_occ_en    (test_occ_en),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // tree roots and one flop clock pin of each domain
  logic mesh_root;
  logic link_root;
  logic fab_root;
  logic mesh_flop_clk;
  logic link_flop_clk;
  logic fab_flop_clk;

  assign mesh_root = u_dvmp.u_occ_mesh.clk_out;
  assign link_root = u_dvmp.u_occ_link.clk_out;
  assign fab_root = u_dvmp.u_occ_fab.clk_out;
  assign mesh_flop_clk = u_dvmp.u_mesh.g_limiter[11].u_limiter.clk;
  assign link_flop_clk = u_dvmp.u_link1.u_tx_fifo.u_write_gray_sync.clk;
  assign fab_flop_clk = u_dvmp.u_ahb.u_irq_sync.clk;

  // functional clocks
  // Each starts at a random phase, and every edge is placed from the start
  // time so the link clock keeps its exact average period.
  task automatic run_clock(ref logic clk, input realtime period);
    realtime start;
    longint edge_count;
    start = $realtime + period * ($urandom_range(999) / 1000.0);
    edge_count = 0;
    clk = 1'b0;
    forever begin
      #(start + edge_count * period / 2.0 - $realtime);
      clk = ~clk;
      edge_count++;
    end
  endtask

  initial begin
    fork
      run_clock(mesh_clk, MESH_PERIOD);
      run_clock(link_clk, LINK_PERIOD);
      run_clock(fab_clk, FAB_PERIOD);
    join_none
  end

  // tester cycles
  // Inputs change in the first half of a cycle, while scan_clk is low, and
  // scan_clk pulses in the second half.
  realtime cycle_start;

  task automatic finish_cycle(input bit pulse);
    if ($realtime > cycle_start + SCAN_PERIOD / 2.0) begin
      $error("occ top: an input changed after the scan_clk edge");
      $finish;
    end
    #(cycle_start + SCAN_PERIOD / 2.0 - $realtime);
    if (pulse) begin
      scan_clk = 1'b1;
    end
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  task automatic cycles(input int count, input bit pulse);
    repeat (count) begin
      cycle_start = $realtime;
      finish_cycle(pulse);
    end
  endtask

  // Mode changes land at a random point of the low half, on an edge of a
  // functional clock, or one picosecond beside it, and stay 0.4 ns ahead of
  // the scan_clk edge.
  task automatic wait_awkward_phase();
    int choice;
    choice = $urandom_range(9);
    case (choice)
      0: #(0.1 + $urandom_range(2900) / 1000.0) @(posedge mesh_clk);
      1: #(0.1 + $urandom_range(2900) / 1000.0) @(negedge mesh_clk);
      2: #(0.1 + $urandom_range(2900) / 1000.0) @(posedge link_clk);
      3: #(0.1 + $urandom_range(2900) / 1000.0) @(negedge link_clk);
      4: #0.1 @(posedge fab_clk);
      5: #0.1 @(negedge fab_clk);
      default: #(0.1 + $urandom_range(4500) / 1000.0);
    endcase
    if (choice <= 5) begin
      case ($urandom_range(2))
        0: #0.001;
        1: ;
        default: begin
          @(mesh_clk or link_clk or fab_clk);
          #0.001;
        end
      endcase
    end
  endtask

  task automatic change(input logic next_test_mode, input logic next_scan_en, input bit pulse);
    cycle_start = $realtime;
    wait_awkward_phase();
    test_mode = next_test_mode;
    scan_en = next_scan_en;
    finish_cycle(pulse);
  endtask

  // load, capture and unload
  task automatic capture_pattern(input int domain);
    test_occ_en = 3'b001 << domain;
    cycles(1 + $urandom_range(3), 1'b1);
    change(1'b1, 1'b0, 1'b0);
    cycles(3 + $urandom_range(3), 1'b0);
    change(1'b1, 1'b1, 1'b1);
    cycles(2 + $urandom_range(6), 1'b1);
  endtask

  // func, shift, two patterns of one controller and one of any, shift, func
  task automatic test_controller(input int domain);
    bit scan_running;
    scan_running = $urandom_range(1);
    change(1'b0, 1'b1, scan_running);
    change(1'b1, 1'b1, 1'b1);
    cycles(6 + $urandom_range(6), 1'b1);
    capture_pattern(domain);
    capture_pattern(domain);
    capture_pattern($urandom_range(2));
    change(1'b0, 1'b1, scan_running);
    cycles(4 + $urandom_range(4), scan_running);
    change(1'b0, 1'b0, scan_running);
    cycles(10 + $urandom_range(10), scan_running);
  endtask

  // sequence
  initial begin
    int order [$];

    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_occ_en = 3'b000;
    mesh_rst_n = 1'b0;
    link_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    armed = 1'b0;
    done = 1'b0;

    // resets in func
    cycles(10, 1'b0);
    mesh_rst_n = 1'b1;
    link_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    cycles(30, 1'b0);
    if (u_dvmp.mesh_reset !== 1'b0 || u_dvmp.link_reset !== 1'b0 || u_dvmp.fab_reset !== 1'b0) begin
      $error("occ top: a domain is still in reset 300 ns after its reset input was released");
    end
    armed = 1'b1;
    cycles(5, 1'b0);

    // every controller in a new order each round
    for (int round = 0; round < ROUNDS; round++) begin
      order = '{0, 1, 2};
      order.shuffle();
      foreach (order[index]) begin
        test_controller(order[index]);
      end
    end

    done = 1'b1;
    #1;
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $error("occ top: the sequence did not finish");
    $finish;
  end

  // checkers
  occ_checker #(
    .NAME        ("top mesh"),
    .FUNC_PERIOD (MESH_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD)
  ) u_check_mesh (
    .clk_out    (mesh_root),
    .clk_func   (mesh_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[0]),
    .armed      (armed),
    .done       (done)
  );

  occ_checker #(
    .NAME        ("top mesh flop"),
    .FUNC_PERIOD (MESH_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD)
  ) u_check_mesh_flop (
    .clk_out    (mesh_flop_clk),
    .clk_func   (mesh_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[0]),
    .armed      (armed),
    .done       (done)
  );

  occ_checker #(
    .NAME        ("top link"),
    .FUNC_PERIOD (LINK_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD)
  ) u_check_link (
    .clk_out    (link_root),
    .clk_func   (link_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[1]),
    .armed      (armed),
    .done       (done)
  );

  occ_checker #(
    .NAME        ("top link flop"),
    .FUNC_PERIOD (LINK_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD)
  ) u_check_link_flop (
    .clk_out    (link_flop_clk),
    .clk_func   (link_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[1]),
    .armed      (armed),
    .done       (done)
  );

  occ_checker #(
    .NAME        ("top fabric"),
    .FUNC_PERIOD (FAB_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD)
  ) u_check_fab (
    .clk_out    (fab_root),
    .clk_func   (fab_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[2]),
    .armed      (armed),
    .done       (done)
  );

  occ_checker #(
    .NAME        ("top fabric flop"),
    .FUNC_PERIOD (FAB_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD)
  ) u_check_fab_flop (
    .clk_out    (fab_flop_clk),
    .clk_func   (fab_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[2]),
    .armed      (armed),
    .done       (done)
  );

endmodule
