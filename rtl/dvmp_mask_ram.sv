module dvmp_mask_ram (
  input  logic        clk,
  input  logic        write_enable_d,
  input  logic [6:0]  write_address_d,
  input  logic [63:0] write_data_d,
  input  logic [63:0] write_mask_d,
  input  logic        read_enable_d,
  input  logic [6:0]  read_address_d,
  output logic [63:0] read_data_unregistered
);

  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;
  logic        read_enable_q;
  logic [6:0]  read_address_q;

  always_ff @(posedge clk) begin
    write_enable_q <= write_enable_d;
    write_address_q <= write_address_d;
    write_data_q <= write_data_d;
    write_mask_q <= write_mask_d;
    read_enable_q <= read_enable_d;
    read_address_q <= read_address_d;
  end

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  (write_mask_q),
    .rclk      (clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (read_data_unregistered)
  );

endmodule
