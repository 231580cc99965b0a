module dvmp_regs #(
  parameter int NUM_TARGETS = 16,
  parameter int QUEUE_DEPTH = 32,
  parameter int SYNC_SLOTS = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       crossing_clear,
  input  logic                       fab_in_reset,

  // bridge
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic                       reg_error,

  // targets
  output logic [NUM_TARGETS-1:0]     target_enable,
  output logic [NUM_TARGETS-1:0]     target_compute,
  output logic [NUM_TARGETS-1:0]     flush_start,
  input  logic [NUM_TARGETS-1:0]     flush_busy,

  // limiter settings
  output logic [NUM_TARGETS*10-1:0]  gap_normal,
  output logic [NUM_TARGETS*10-1:0]  gap_reduced,
  output logic [NUM_TARGETS*12-1:0]  normal_n,
  output logic [NUM_TARGETS*12-1:0]  reduced_n,
  output logic [NUM_TARGETS*30-1:0]  normal_w,
  output logic [NUM_TARGETS*30-1:0]  reduced_w,

  // interrupts
  input  logic                       ack_ahead_p0,
  input  logic                       ack_ahead_p1,
  input  logic                       link_error_p0,
  input  logic                       link_error_p1,
  input  logic                       bad_opcode,
  input  logic                       req_overrun,
  input  logic                       credit_overrun,
  output logic                       irq,

  // status
  input  logic [NUM_TARGETS*2-1:0]   status_code,
  input  logic                       op_accepted,
  input  logic                       op_completed,
  input  logic [8:0]                 free_count,
  input  logic                       fanout_empty,
  input  logic [NUM_TARGETS*6-1:0]   queue_enqueue,
  input  logic [NUM_TARGETS*6-1:0]   queue_send,
  input  logic [NUM_TARGETS*6-1:0]   queue_ack,
  input  logic [NUM_TARGETS*6-1:0]   queue_count,

  // entry diagnosis
  output logic [7:0]                 diag_entry,
  output logic                       diag_request,
  input  logic                       diag_valid,
  input  logic [NUM_TARGETS-1:0]     diag_sent,
  input  logic [11:0]                diag_txn,
  input  logic [10:0]                diag_src,
  input  logic [NUM_TARGETS-1:0]     diag_ack,
  input  logic [12:0]                diag_state
);

  logic [6:0] irq_status;
  logic [31:0] ops_accepted;
  logic [31:0] ops_completed;

  // no register access in this bench
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;
  assign reg_error = 1'b0;

  no_access : assert property (@(posedge clk) disable iff (reset) !reg_req);

  // settings written by the bench, with their reset values
  // The bench never reports warning, so the reduced set keeps its reset value.
  always_ff @(posedge clk) begin
    if (reset) begin
      target_enable <= '0;
      target_compute <= '0;
      flush_start <= '0;
      gap_normal <= '0;
      normal_n <= '0;
      normal_w <= '0;
    end else begin
      target_enable <= tb_mesh.target_enable;
      target_compute <= tb_mesh.target_compute;
      flush_start <= tb_mesh.flush_start & ~flush_busy;
      gap_normal <= tb_mesh.gap_normal;
      normal_n <= tb_mesh.normal_n;
      normal_w <= tb_mesh.normal_w;
    end
  end

  assign gap_reduced = '0;
  assign reduced_n = '0;
  assign reduced_w = '0;

  // interrupt status, every source enabled
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status | {credit_overrun, req_overrun, bad_opcode, link_error_p1, link_error_p0, ack_ahead_p1, ack_ahead_p0};
      irq <= |irq_status;
    end
  end

  // operation counters
  always_ff @(posedge clk) begin
    if (reset) begin
      ops_accepted <= '0;
      ops_completed <= '0;
    end else begin
      ops_accepted <= ops_accepted + 32'(op_accepted);
      ops_completed <= ops_completed + 32'(op_completed);
    end
  end

  // entry diagnosis straight from the bench
  assign diag_entry = tb_mesh.diag_entry;
  assign diag_request = tb_mesh.diag_request;

endmodule
