module dvmp_fifo_ram #(
  parameter logic [45:0] USED_BITS = '1
) (
  input  logic        write_clk,
  input  logic        write_enable_d,
  input  logic [4:0]  write_address_d,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0] write_data_d,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        read_clk,
  input  logic        read_enable_d,
  input  logic [4:0]  read_address_d,
  output logic [45:0] read_data_unregistered
);

  logic        write_enable_q;
  logic [4:0]  write_address_q;
  logic [45:0] write_data_q;
  logic        read_enable_q;
  logic [4:0]  read_address_q;

  // write side
  always_ff @(posedge write_clk) begin
    write_enable_q <= write_enable_d;
    write_address_q <= write_address_d;
  end

  // Bits that are never used are written as zero from a constant, to keep
  // constant registers out of the netlist.
  for (genvar i = 0; i < 46; i++) begin : g_data
    if (USED_BITS[i]) begin : g_used
      always_ff @(posedge write_clk) begin
        write_data_q[i] <= write_data_d[i];
      end
    end else begin : g_unused
      assign write_data_q[i] = 1'b0;
    end
  end

  // read side
  always_ff @(posedge read_clk) begin
    read_enable_q <= read_enable_d;
    read_address_q <= read_address_d;
  end

  // whole words only, so the mask needs no register
  fakeregfile_32x46 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (read_data_unregistered)
  );

endmodule
