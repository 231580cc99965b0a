module dvmp_regs #(
  parameter int NUM_TARGETS = 16,
  parameter int QUEUE_DEPTH = 32,
  parameter int SYNC_SLOTS = 4
) (
  input  logic clk, reset, fab_in_reset,
  input  logic reg_req, reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_error,
  output logic irq,
  output logic [NUM_TARGETS-1:0] target_enable, target_compute, flush_start,
  input  logic [NUM_TARGETS-1:0] flush_busy,
  output logic [NUM_TARGETS*10-1:0] gap_normal, gap_reduced,
  output logic [NUM_TARGETS*12-1:0] normal_n, reduced_n,
  output logic [NUM_TARGETS*30-1:0] normal_w, reduced_w,
  input  logic ack_ahead_p0, ack_ahead_p1, link_error_p0, link_error_p1, bad_opcode, req_overrun, credit_overrun,
  input  logic [NUM_TARGETS*2-1:0] status_code,
  input  logic op_accepted, op_completed,
  input  logic [8:0] free_count,
  input  logic fanout_empty,
  input  logic [NUM_TARGETS*6-1:0] queue_enqueue, queue_send, queue_ack, queue_count,
  output logic [7:0] diag_entry,
  output logic diag_request,
  input  logic diag_valid,
  input  logic [NUM_TARGETS-1:0] diag_sent,
  input  logic [11:0] diag_txn,
  input  logic [10:0] diag_src,
  input  logic [NUM_TARGETS-1:0] diag_ack,
  input  logic [12:0] diag_state
);
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;
  assign reg_error = 1'b0;
  assign irq = 1'b0;
  assign target_enable = tb_mesh.target_enable;
  assign target_compute = tb_mesh.target_compute;
  assign flush_start = tb_mesh.flush_start;
  assign gap_normal = tb_mesh.gap_normal;
  assign gap_reduced = '0;
  assign normal_n = tb_mesh.normal_n;
  assign reduced_n = '0;
  assign normal_w = tb_mesh.normal_w;
  assign reduced_w = '0;
  assign diag_entry = tb_mesh.diag_entry;
  assign diag_request = tb_mesh.diag_request;
endmodule
