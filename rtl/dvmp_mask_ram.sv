module dvmp_mask_ram #(
  parameter logic [63:0] USED_BITS = '1
) (
  input  logic        clk,
  input  logic        write_enable_d,
  input  logic [6:0]  write_address_d,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] write_data_d,
  input  logic [63:0] write_mask_d,
  /* verilator lint_on UNUSEDSIGNAL */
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
    read_enable_q <= read_enable_d;
    read_address_q <= read_address_d;
  end

  // Bits that are never read are written as zero from constants, to keep
  // constant registers out of the netlist.
  for (genvar i = 0; i < 64; i++) begin : g_data
    if (USED_BITS[i]) begin : g_used
      always_ff @(posedge clk) begin
        write_data_q[i] <= write_data_d[i];
        write_mask_q[i] <= write_mask_d[i];
      end
    end else begin : g_unused
      assign write_data_q[i] = 1'b0;
      assign write_mask_q[i] = 1'b1;
    end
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
