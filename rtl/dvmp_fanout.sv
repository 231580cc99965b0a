module dvmp_fanout #(
  parameter int NUM_TARGETS = 16,
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       head_valid,
  input  logic [7:0]                 head_tag,
  input  logic [1:0]                 head_class,
  output logic                       head_take,

  input  logic [NUM_TARGETS-1:0]     target_enable,
  input  logic [NUM_TARGETS-1:0]     target_compute,
  input  logic [NUM_TARGETS*6-1:0]   enqueue_position,
  input  logic [NUM_TARGETS*6-1:0]   ack_position,
  input  logic                       sync_slot_free,

  output logic [NUM_TARGETS-1:0]     enqueue,
  output logic [7:0]                 enqueue_tag,
  output logic                       pending_load,
  output logic [4:0]                 pending_count,
  output logic                       sync_load,
  output logic                       retire_empty,
  output logic                       busy
);

  localparam logic [1:0] CLASS_TLBI = 2'd0;
  localparam logic [1:0] CLASS_COMPUTE = 2'd1;
  localparam logic [1:0] CLASS_SYNC = 2'd2;

  logic [NUM_TARGETS-1:0] full;
  logic [NUM_TARGETS-1:0] filled;
  logic [NUM_TARGETS-1:0] targets;
  logic blocked;
  logic apply_q;
  logic sync_q;
  logic [7:0] tag_q;
  logic [NUM_TARGETS-1:0] targets_q;

  // queue occupancy
  for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_queue
    logic [5:0] used;

    assign used = enqueue_position[6*t +: 6] - ack_position[6*t +: 6];
    assign full[t] = used == 6'(QUEUE_DEPTH);
    assign filled[t] = used != 6'd0;
  end

  // target set, taken now rather than at arrival
  always_comb begin
    case (head_class)
      CLASS_TLBI: targets = target_enable;
      CLASS_COMPUTE: targets = target_enable & target_compute;
      CLASS_SYNC: targets = target_enable | filled;
      default: targets = '0;
    endcase
  end

  assign blocked = (|(targets & full)) || ((head_class == CLASS_SYNC) && (|targets) && !sync_slot_free);

  // An entry is decided in one cycle and applied in the next, so the
  // following decision sees its queue positions and slot.
  assign head_take = head_valid && !apply_q && !blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_q <= 1'b0;
    end else begin
      apply_q <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      tag_q <= head_tag;
      sync_q <= head_class == CLASS_SYNC;
      targets_q <= targets;
    end
  end

  // apply
  always_comb begin
    pending_count = '0;
    for (int t = 0; t < NUM_TARGETS; t++) begin
      pending_count = pending_count + 5'(targets_q[t]);
    end
  end

  assign enqueue = apply_q ? targets_q : '0;
  assign enqueue_tag = tag_q;
  assign pending_load = apply_q;
  assign sync_load = apply_q && sync_q && (|targets_q);
  assign retire_empty = apply_q && !(|targets_q);
  assign busy = apply_q;

endmodule
