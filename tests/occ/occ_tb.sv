`timescale 1ns/1ps

module occ_tb;

  localparam realtime MESH_PERIOD = 1.000;
  localparam realtime LINK_PERIOD = 0.909;
  localparam realtime FAB_PERIOD = 4.000;
  localparam realtime SCAN_PERIOD = 10.000;

  logic       mesh_clk;
  logic       link_clk;
  logic       fab_clk;
  logic       scan_clk;
  logic       test_mode;
  logic       scan_en;
  logic [2:0] test_occ_en;
  logic       armed;
  logic       done;

  logic mesh_clk_out;
  logic link_clk_out;
  logic fab_clk_out;

  occ_stimulus #(
    .MESH_PERIOD (MESH_PERIOD),
    .LINK_PERIOD (LINK_PERIOD),
    .FAB_PERIOD  (FAB_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD)
  ) u_stimulus (
    .mesh_clk    (mesh_clk),
    .link_clk    (link_clk),
    .fab_clk     (fab_clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_occ_en (test_occ_en),
    .armed       (armed),
    .done        (done)
  );

  // controllers as connected in dvmp
  dvmp_occ u_occ_mesh (
    .clk_func   (mesh_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[0]),
    .clk_out    (mesh_clk_out)
  );

  dvmp_occ u_occ_link (
    .clk_func   (link_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[1]),
    .clk_out    (link_clk_out)
  );

  dvmp_occ u_occ_fab (
    .clk_func   (fab_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[2]),
    .clk_out    (fab_clk_out)
  );

  // checkers
  occ_checker #(
    .NAME        ("mesh"),
    .FUNC_PERIOD (MESH_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD)
  ) u_check_mesh (
    .clk_out    (mesh_clk_out),
    .clk_func   (mesh_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[0]),
    .armed      (armed),
    .done       (done)
  );

  occ_checker #(
    .NAME        ("link"),
    .FUNC_PERIOD (LINK_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD)
  ) u_check_link (
    .clk_out    (link_clk_out),
    .clk_func   (link_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[1]),
    .armed      (armed),
    .done       (done)
  );

  occ_checker #(
    .NAME        ("fabric"),
    .FUNC_PERIOD (FAB_PERIOD),
    .SCAN_PERIOD (SCAN_PERIOD)
  ) u_check_fab (
    .clk_out    (fab_clk_out),
    .clk_func   (fab_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[2]),
    .armed      (armed),
    .done       (done)
  );

endmodule
