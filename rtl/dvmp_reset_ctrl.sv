module dvmp_reset_ctrl #(
  parameter int NUM_PARTNERS = 1
) (
  input  logic                    clk,
  input  logic                    reset_request,
  input  logic [NUM_PARTNERS-1:0] partner_ack,
  output logic                    flag,
  output logic                    crossing_clear,
  output logic                    domain_reset
);

  logic [NUM_PARTNERS-1:0] ack_synced;
  logic acks_high;
  logic acks_low;
  logic reset_held;
  logic flag_raised;
  logic release_domain;

  dvmp_sync #(
    .WIDTH  (NUM_PARTNERS),
    .STAGES (2)
  ) u_ack_sync (
    .clk (clk),
    .d   (partner_ack),
    .q   (ack_synced)
  );

  assign acks_high = &ack_synced;
  assign acks_low = ~|ack_synced;
  assign release_domain = reset_held & flag_raised & acks_high & ~reset_request;

  // handshake state
  // A stale acknowledgment from the previous reset must fall before the flag
  // rises, or it would release the domain early.
  always_ff @(posedge clk) begin
    if (!reset_held) begin
      reset_held <= reset_request | flag_raised;
    end else begin
      reset_held <= ~release_domain;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_held) begin
      flag_raised <= 1'b0;
    end else if (!flag_raised) begin
      flag_raised <= acks_low;
    end else begin
      flag_raised <= ~release_domain;
    end
  end

  assign flag = flag_raised;
  assign crossing_clear = flag_raised & acks_high;
  assign domain_reset = reset_held | reset_request;

endmodule
