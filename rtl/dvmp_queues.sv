module dvmp_queues #(
  parameter int NUM_TARGETS = 16,
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  input  logic [NUM_TARGETS-1:0]     enqueue,
  input  logic [7:0]                 enqueue_tag,
  input  logic [NUM_TARGETS-1:0]     send_advance,
  input  logic [NUM_TARGETS-1:0]     send_load,
  input  logic [NUM_TARGETS*6-1:0]   send_load_position,
  input  logic [NUM_TARGETS-1:0]     pop,

  output logic [NUM_TARGETS*6-1:0]   enqueue_position,
  output logic [NUM_TARGETS*6-1:0]   send_position,
  output logic [NUM_TARGETS*6-1:0]   ack_position,
  output logic [NUM_TARGETS*8-1:0]   send_tag,
  output logic [NUM_TARGETS*8-1:0]   head_tag
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_target
    logic [QUEUE_DEPTH-1:0][7:0] slot;
    logic [5:0] enqueue_q;
    logic [5:0] send_q;
    logic [5:0] ack_q;
    logic [5:0] ack_next;
    logic [7:0] head_q;

    // tag storage, one clock gate per place
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
      logic write;
      logic slot_clk;
      logic [7:0] tag_q;

      assign write = enqueue[t] && (enqueue_q[INDEX_BITS-1:0] == INDEX_BITS'(i));

      dvmp_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .clk_gated   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        tag_q <= enqueue_tag;
      end

      assign slot[i] = tag_q;
    end

    // positions
    assign ack_next = ack_q + 6'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        enqueue_q <= '0;
        send_q <= '0;
        ack_q <= '0;
      end else begin
        if (enqueue[t]) begin
          enqueue_q <= enqueue_q + 6'd1;
        end
        if (send_load[t]) begin
          send_q <= send_load_position[6*t +: 6];
        end else if (send_advance[t]) begin
          send_q <= send_q + 6'd1;
        end
        if (pop[t]) begin
          ack_q <= ack_next;
        end
      end
    end

    // The head is read again every cycle, one place on when popped, so it
    // is current in the cycle after a pop. A tag enqueued into an empty
    // queue appears one cycle later, long before it can be acknowledged.
    logic [INDEX_BITS-1:0] head_index;

    assign head_index = pop[t] ? ack_next[INDEX_BITS-1:0] : ack_q[INDEX_BITS-1:0];

    always_ff @(posedge clk) begin
      head_q <= slot[head_index];
    end

    assign enqueue_position[6*t +: 6] = enqueue_q;
    assign send_position[6*t +: 6] = send_q;
    assign ack_position[6*t +: 6] = ack_q;
    assign send_tag[8*t +: 8] = slot[send_q[INDEX_BITS-1:0]];
    assign head_tag[8*t +: 8] = head_q;
  end

endmodule
