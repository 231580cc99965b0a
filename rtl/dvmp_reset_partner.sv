module dvmp_reset_partner (
  input  logic clk,
  input  logic flag,
  output logic partner_in_reset,
  output logic ack
);

  logic flag_synced;

  // no reset here, so the acknowledgment also runs while this domain is in reset
  dvmp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_flag_sync (
    .clk (clk),
    .d   (flag),
    .q   (flag_synced)
  );

  assign partner_in_reset = flag_synced;

  always_ff @(posedge clk) begin
    ack <= flag_synced;
  end

endmodule
