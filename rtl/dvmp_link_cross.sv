module dvmp_link_cross #(
  parameter int NUM_TARGETS = 16
) (
  input  logic                          mesh_clk,
  input  logic                          mesh_reset,

  // link domain registers
  input  logic [NUM_TARGETS/2-1:0][5:0] count_gray,
  input  logic [NUM_TARGETS/2-1:0][5:0] sent_gray,
  input  logic [NUM_TARGETS/2-1:0][1:0] status_crossing,

  // mesh domain
  output logic [NUM_TARGETS/2-1:0][5:0] ack_count,
  output logic [NUM_TARGETS/2-1:0][5:0] sent_count,
  output logic [NUM_TARGETS/2-1:0]      status_warning,
  output logic [NUM_TARGETS/2-1:0]      status_busy,
  output logic [NUM_TARGETS/2-1:0][1:0] status_code
);

  localparam int H = NUM_TARGETS / 2;

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [H-1:0][5:0] count_synced;
  logic [H-1:0][5:0] sent_synced;
  logic [H-1:0][1:0] status_synced;

  dvmp_sync #(
    .WIDTH  (H * 6),
    .STAGES (2)
  ) u_count_sync (
    .clk (mesh_clk),
    .d   (count_gray),
    .q   (count_synced)
  );

  dvmp_sync #(
    .WIDTH  (H * 6),
    .STAGES (2)
  ) u_sent_sync (
    .clk (mesh_clk),
    .d   (sent_gray),
    .q   (sent_synced)
  );

  dvmp_sync #(
    .WIDTH  (H * 2),
    .STAGES (2)
  ) u_status_sync (
    .clk (mesh_clk),
    .d   (status_crossing),
    .q   (status_synced)
  );

  // counts
  // Both counts run on through a link reset and restart only with a mesh
  // reset, while this side is held in reset.
  always_ff @(posedge mesh_clk) begin
    for (int i = 0; i < H; i++) begin
      if (mesh_reset) begin
        ack_count[i] <= 6'd0;
        sent_count[i] <= 6'd0;
      end else begin
        ack_count[i] <= gray_to_binary(count_synced[i]);
        sent_count[i] <= gray_to_binary(sent_synced[i]);
      end
    end
  end

  // status: 00 ready, 01 warning, 1x busy
  always_ff @(posedge mesh_clk) begin
    for (int i = 0; i < H; i++) begin
      if (mesh_reset) begin
        status_warning[i] <= 1'b0;
        status_busy[i] <= 1'b0;
        status_code[i] <= 2'd0;
      end else begin
        status_warning[i] <= status_synced[i] == 2'b01;
        status_busy[i] <= status_synced[i][1];
        status_code[i] <= status_synced[i][1] ? 2'd2 : {1'b0, status_synced[i][0]};
      end
    end
  end

endmodule
