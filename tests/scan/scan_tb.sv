`timescale 1ns/1ps

module scan_tb;

  logic mesh_clk = 1'b0;
  logic link_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  always #0.5 mesh_clk = ~mesh_clk;
  always #0.455 link_clk = ~link_clk;
  always #2 fab_clk = ~fab_clk;
  always #5 scan_clk = ~scan_clk;

  dvmp dut (
    .mesh_clk        (mesh_clk),
    .link_clk        (link_clk),
    .fab_clk         (fab_clk),
    .scan_clk        (scan_clk),
    .mesh_rst_n      (1'b0),
    .link_rst_n      (1'b0),
    .fab_rst_n       (1'b0),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .test_occ_en     (3'b000),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mesh_req_flitv  (1'b0),
    .mesh_req_flit   (128'd0),
    .mesh_req_lcrdv  (),
    .mesh_rsp_flitv  (),
    .mesh_rsp_flit   (),
    .mesh_rsp_lcrdv  (1'b0),
    .link0_tx_flitv  (),
    .link0_tx_flit   (),
    .link0_tx_lcrdv  (1'b0),
    .link0_rx_flitv  (1'b0),
    .link0_rx_flit   (64'd0),
    .link1_tx_flitv  (),
    .link1_tx_flit   (),
    .link1_tx_lcrdv  (1'b0),
    .link1_rx_flitv  (1'b0),
    .link1_rx_flit   (64'd0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (16'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .ahb_irq         ()
  );

  // scan clock pulses out of each controller, to see how many the changeover drops
  realtime scan_rise = -1.0;
  int mesh_pulses = 0;
  int link_pulses = 0;
  int fab_pulses = 0;
  always @(posedge scan_clk) scan_rise = $realtime;
  always @(posedge dut.\u_occ_mesh.u_clock_or .Y) if ($realtime == scan_rise) mesh_pulses++;
  always @(posedge dut.\u_occ_link.u_clock_or .Y) if ($realtime == scan_rise) link_pulses++;
  always @(posedge dut.\u_occ_fab.u_clock_or .Y) if ($realtime == scan_rise) fab_pulses++;

  logic [15:0] pattern [0:8191];
  string pattern_file;
  string out_file;
  int cycles;
  int warmup;
  int out;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("out=%s", out_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("warmup=%d", warmup)) begin
      $fatal(1, "scan_tb: needs +patterns= +out= +cycles= +warmup=");
    end
    if (cycles > 8192) begin
      $fatal(1, "scan_tb: %0d cycles, at most 8192", cycles);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    out = $fopen(out_file, "w");
    if (out == 0) begin
      $fatal(1, "scan_tb: cannot write %s", out_file);
    end

    // a few functional cycles under reset, so that the controllers leave func
    repeat (4) @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;

    // The controllers drop two or three scan clock pulses while they change
    // over, so the pattern starts only once every chain shifts on every pulse.
    mesh_pulses = 0;
    link_pulses = 0;
    fab_pulses = 0;
    repeat (warmup) @(negedge scan_clk);
    $display("scan_tb: controllers passed %0d mesh, %0d link and %0d fabric scan clock pulses of %0d", mesh_pulses,
             link_pulses, fab_pulses, warmup);

    // one line a cycle: scan_out just before the rising edge that takes scan_in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(out, "%b\n", scan_out);
      scan_in = pattern[cycle];
      @(negedge scan_clk);
    end
    $fclose(out);
    $display("scan_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
