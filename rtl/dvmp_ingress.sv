module dvmp_ingress #(
  parameter int NUM_TARGETS = 16,
  localparam int H = NUM_TARGETS / 2
) (
  input  logic               clk,
  input  logic               reset,

  input  logic               mesh_req_flitv,
  input  logic [127:0]       mesh_req_flit,
  output logic               mesh_req_lcrdv,

  input  logic               free_valid,
  input  logic [7:0]         free_tag,
  input  logic [4:0]         free_ready,
  output logic               alloc,
  output logic [1:0]         alloc_class,

  input  logic [1:0]         payload_request,
  input  logic [1:0][7:0]    payload_tag,
  input  logic [1:0][H-1:0]  payload_targets,
  output logic [1:0]         payload_grant,

  output logic               payload_enable,
  output logic               payload_write,
  output logic [7:0]         payload_address,
  output logic [97:0]        payload_write_data,

  output logic [1:0]         sent_write_enable,
  output logic [6:0]         sent_write_row,
  output logic [63:0]        sent_write_data,
  output logic [63:0]        sent_write_mask,

  output logic               bad_opcode,
  output logic               req_overrun,
  output logic               op_accepted
);

  localparam logic [1:0] CLASS_TLBI = 2'd0;
  localparam logic [1:0] CLASS_COMPUTE = 2'd1;
  localparam logic [1:0] CLASS_SYNC = 2'd2;
  localparam logic [1:0] CLASS_NONE = 2'd3;

  logic flitv_q;
  logic [3:0] opcode;
  logic [11:0] txn_id;
  logic [10:0] src_id;
  logic [97:0] dvm;
  logic [3:0] credits_q;
  logic grant;
  logic turn_q;

  // pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      flitv_q <= 1'b0;
    end else begin
      flitv_q <= mesh_req_flitv;
    end
  end

  // bits 6:4 are reserved
  always_ff @(posedge clk) begin
    opcode <= mesh_req_flit[3:0];
    txn_id <= mesh_req_flit[18:7];
    src_id <= mesh_req_flit[29:19];
    dvm <= mesh_req_flit[127:30];
  end

  // accept or drop
  assign alloc = flitv_q && (credits_q != 4'd0);
  assign req_overrun = flitv_q && (credits_q == 4'd0);
  assign op_accepted = alloc;
  assign bad_opcode = alloc && (alloc_class == CLASS_NONE);

  always_comb begin
    case (opcode)
      4'h1: alloc_class = CLASS_TLBI;
      4'h2: alloc_class = CLASS_COMPUTE;
      4'h3: alloc_class = CLASS_COMPUTE;
      4'h4: alloc_class = CLASS_COMPUTE;
      4'h5: alloc_class = CLASS_SYNC;
      default: alloc_class = CLASS_NONE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      credit_covered : assert (!alloc || free_valid);
    end
  end

  // credits
  // Every outstanding credit holds a prefetched free entry, so a grant
  // needs more prefetched entries than credits, and at most 15 are out.
  assign grant = (5'(credits_q) < free_ready) && ((credits_q != 4'd15) || alloc);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= '0;
      mesh_req_lcrdv <= 1'b0;
    end else begin
      credits_q <= credits_q + 4'(grant) - 4'(alloc);
      mesh_req_lcrdv <= grant;
    end
  end

  // write buffer
  // A scheduler read takes the payload port when no write is waiting, or
  // when the waiting write can still stand aside for one cycle (no new
  // allocation, and it has not yet stood aside), and an allocation of that
  // cycle waits in the buffer. A write is thus issued at most two cycles
  // after its allocation, and the earliest read of an entry comes five
  // cycles after it (list, fanout decision, enqueue, pick), so a read never
  // meets its own entry's write in the buffer.
  logic held_valid;
  logic held_waited;
  logic held_first;
  logic [7:0] held_tag;
  logic [97:0] held_dvm;
  logic [11:0] held_txn_id;
  logic [10:0] held_src_id;
  logic read_granted;
  logic write_direct;
  logic write_held;
  logic write_valid;
  logic [7:0] write_tag;
  logic [11:0] write_txn_id;
  logic [10:0] write_src_id;

  assign held_first = held_valid && (alloc || held_waited);

  // payload port: the schedulers alternate
  assign payload_grant[0] = payload_request[0] && !held_first && (!turn_q || !payload_request[1]);
  assign payload_grant[1] = payload_request[1] && !held_first && (turn_q || !payload_request[0]);
  assign read_granted = |payload_grant;
  assign write_held = held_valid && !read_granted;
  assign write_direct = alloc && !held_valid && !read_granted;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_q <= 1'b0;
    end else if (payload_grant[0]) begin
      turn_q <= 1'b1;
    end else if (payload_grant[1]) begin
      turn_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      held_waited <= 1'b0;
    end else begin
      held_valid <= (alloc && (held_valid || read_granted)) || (held_valid && read_granted);
      held_waited <= held_valid && read_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      held_tag <= free_tag;
      held_dvm <= dvm;
      held_txn_id <= txn_id;
      held_src_id <= src_id;
    end
  end

  logic [7:0] read_tag;
  logic [NUM_TARGETS-1:0] read_targets;

  assign read_tag = payload_grant[1] ? payload_tag[1] : payload_tag[0];
  assign read_targets = payload_grant[1] ? {payload_targets[1], H'(0)} : NUM_TARGETS'(payload_targets[0]);

  always_ff @(posedge clk) begin
    if (!reset) begin
      read_after_write : assert (!(read_granted && held_valid && (read_tag == held_tag)));
    end
  end

  assign write_valid = write_held || write_direct;
  assign write_tag = held_valid ? held_tag : free_tag;
  assign write_txn_id = held_valid ? held_txn_id : txn_id;
  assign write_src_id = held_valid ? held_src_id : src_id;

  assign payload_enable = write_valid || read_granted;
  assign payload_write = write_valid;
  assign payload_address = write_valid ? write_tag : read_tag;
  assign payload_write_data = held_valid ? held_dvm : dvm;

  // sent mask: whole word with the payload write, else the scheduler's bits
  // Both need the payload port, so they never meet in one cycle.
  always_comb begin
    if (write_valid) begin
      sent_write_enable = {write_tag[0], !write_tag[0]};
      sent_write_row = write_tag[7:1];
      sent_write_data = {1'b0, write_src_id, write_txn_id, 40'd0};
      sent_write_mask = '1;
    end else begin
      sent_write_enable = {read_granted && read_tag[0], read_granted && !read_tag[0]};
      sent_write_row = read_tag[7:1];
      sent_write_data = 64'(read_targets);
      sent_write_mask = 64'(read_targets);
    end
  end

endmodule
