module dvmp_replay_ram #(
  parameter logic [127:0] USED_BITS = '1
) (
  input  logic         clk,
  input  logic         enable_d,
  input  logic         write_d,
  input  logic [7:0]   address_d,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] write_data_d,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [127:0] read_data_unregistered
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    enable_q <= enable_d;
    write_q <= write_d;
    address_q <= address_d;
  end

  // Bits that are never used are written as zero from a constant, to keep
  // constant registers out of the netlist.
  for (genvar i = 0; i < 128; i++) begin : g_data
    if (USED_BITS[i]) begin : g_used
      always_ff @(posedge clk) begin
        write_data_q[i] <= write_data_d[i];
      end
    end else begin : g_unused
      assign write_data_q[i] = 1'b0;
    end
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data_unregistered)
  );

endmodule
