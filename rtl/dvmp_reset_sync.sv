module dvmp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_request
);

  logic reset_n_synced;

  dvmp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_synced)
  );

  // the tester drives reset straight from the port
  assign reset_request = test_mode ? ~reset_n : ~reset_n_synced;

endmodule
