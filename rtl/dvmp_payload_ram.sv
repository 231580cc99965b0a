module dvmp_payload_ram (
  input  logic        clk,
  input  logic        enable_d,
  input  logic        write_d,
  input  logic [7:0]  address_d,
  input  logic [63:0] write_data_d,
  output logic [63:0] read_data_unregistered
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    enable_q <= enable_d;
    write_q <= write_d;
    address_q <= address_d;
    write_data_q <= write_data_d;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data_unregistered)
  );

endmodule
