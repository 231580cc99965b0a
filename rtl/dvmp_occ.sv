module dvmp_occ (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_enable,
  output logic clk_out
);

  logic shift_request;
  logic run_request;
  logic capture_request;

  logic occ_run_sync0;
  logic occ_run_sync1;
  logic occ_capture_sync0;
  logic occ_capture_sync1;
  logic [1:0] occ_pulse_count;
  logic occ_func_enable;
  logic func_idle;

  logic occ_scan_sync0;
  logic occ_scan_sync1;
  logic scan_enable;

  logic clk_func_gated;
  logic scan_clk_gated;

  // mode requests
  assign shift_request = test_mode & scan_en;
  assign run_request = ~test_mode;
  assign capture_request = test_mode & ~scan_en & occ_enable;

  // functional side, falling edge
  always_ff @(negedge clk_func) begin
    occ_run_sync0 <= run_request;
    occ_run_sync1 <= occ_run_sync0;
    occ_capture_sync0 <= capture_request;
    occ_capture_sync1 <= occ_capture_sync0;
  end

  // capture pulse counter
  always_ff @(negedge clk_func) begin
    if (!occ_capture_sync1) begin
      occ_pulse_count <= 2'd0;
    end else if (!occ_pulse_count[1]) begin
      occ_pulse_count <= occ_pulse_count + 2'd1;
    end
  end

  always_ff @(negedge clk_func) begin
    occ_func_enable <= occ_run_sync1 | (occ_capture_sync1 & ~occ_pulse_count[1]);
  end

  assign func_idle = ~occ_func_enable;

  // scan side, falling edge
  // The tester stops scan_clk in capture and may stop it in func, so these
  // flops can hold a stale handshake. They are cleared while test_mode is low
  // to make every entry from func wait for the functional gate to close.
  always_ff @(negedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      occ_scan_sync0 <= 1'b0;
      occ_scan_sync1 <= 1'b0;
    end else begin
      occ_scan_sync0 <= func_idle;
      occ_scan_sync1 <= occ_scan_sync0;
    end
  end

  // Leaving shift closes the scan gate without a scan_clk edge. This is glitch
  // free because test_mode and scan_en change only while scan_clk is low.
  assign scan_enable = occ_scan_sync1 & shift_request;

  // clock path
  // test enables stay low, since scan_en would open the functional gate in shift
  dvmp_clock_gate u_gate_func (
    .clk         (clk_func),
    .enable      (occ_func_enable),
    .test_enable (1'b0),
    .clk_gated   (clk_func_gated)
  );

  dvmp_clock_gate u_gate_scan (
    .clk         (scan_clk),
    .enable      (scan_enable),
    .test_enable (1'b0),
    .clk_gated   (scan_clk_gated)
  );

  OR2x2_ASAP7_75t_R u_clock_or (
    .A (clk_func_gated),
    .B (scan_clk_gated),
    .Y (clk_out)
  );

endmodule
