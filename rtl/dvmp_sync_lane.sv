module dvmp_sync_lane #(
  parameter int NUM_TARGETS = 16,
  parameter int QUEUE_DEPTH = 32,
  parameter int SYNC_SLOTS = 4
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [NUM_TARGETS*6-1:0]      ack_count,

  input  logic                          load,
  input  logic [7:0]                    load_tag,
  input  logic [NUM_TARGETS-1:0]        load_targets,
  input  logic [NUM_TARGETS*6-1:0]      load_positions,
  input  logic [4:0]                    load_count,

  output logic                          slot_free,
  output logic [SYNC_SLOTS-1:0]         retire,
  output logic [SYNC_SLOTS-1:0][7:0]    retire_tag
);

  logic [SYNC_SLOTS-1:0] valid_q;
  logic [SYNC_SLOTS-1:0] fill;

  // lowest free slot takes the next SYNC
  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int s = 0; s < SYNC_SLOTS; s++) begin
      fill[s] = load && !valid_q[s] && !seen;
      seen = seen || !valid_q[s];
    end
  end

  assign slot_free = !(&valid_q);

  for (genvar s = 0; s < SYNC_SLOTS; s++) begin : g_slot
    logic [7:0] tag_q;
    logic [NUM_TARGETS-1:0] targets_q;
    logic [NUM_TARGETS-1:0][5:0] limit_q;
    logic [NUM_TARGETS-1:0] passed;
    logic [NUM_TARGETS-1:0] passed_q;
    logic [NUM_TARGETS-1:0] marked_q;
    logic [NUM_TARGETS-1:0] newly;
    logic [4:0] newly_count;
    logic [4:0] remaining_q;

    // A count has passed the SYNC when (count - position) mod 64 lies in
    // 1..QUEUE_DEPTH. The slot keeps position + 1, so that is a compare of
    // one difference against QUEUE_DEPTH, done on the count as it arrives.
    for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_passed
      logic [5:0] distance;

      assign distance = ack_count[6*t +: 6] - limit_q[t];
      assign passed[t] = distance < 6'(QUEUE_DEPTH);
    end

    // cycle 1: mark and count down
    assign newly = passed_q & targets_q & ~marked_q;

    always_comb begin
      newly_count = '0;
      for (int t = 0; t < NUM_TARGETS; t++) begin
        newly_count = newly_count + 5'(newly[t]);
      end
    end

    // cycle 2: a zero count retires the SYNC and frees the slot
    assign retire[s] = valid_q[s] && (remaining_q == 5'd0);
    assign retire_tag[s] = tag_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[s] <= 1'b0;
      end else if (fill[s]) begin
        valid_q[s] <= 1'b1;
      end else if (retire[s]) begin
        valid_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        passed_q <= '0;
        marked_q <= '0;
        remaining_q <= '0;
      end else if (fill[s]) begin
        passed_q <= '0;
        marked_q <= '0;
        remaining_q <= load_count;
      end else if (valid_q[s]) begin
        passed_q <= passed;
        marked_q <= marked_q | newly;
        remaining_q <= remaining_q - newly_count;
      end
    end

    always_ff @(posedge clk) begin
      if (fill[s]) begin
        tag_q <= load_tag;
        targets_q <= load_targets;
        for (int t = 0; t < NUM_TARGETS; t++) begin
          limit_q[t] <= load_positions[6*t +: 6] + 6'd1;
        end
      end
    end

    // A SYNC retires two cycles after the count of its last target passes.
    // The history flops feed only the assertion and leave with it.
    logic all_passed;
    logic passed_before_q;
    logic passed_before2_q;

    assign all_passed = valid_q[s] && (&(~targets_q | marked_q | passed_q | passed));

    always_ff @(posedge clk) begin
      passed_before_q <= all_passed;
      passed_before2_q <= passed_before_q;
      if (!reset) begin
        retire_bound : assert (!(all_passed && passed_before_q && passed_before2_q) || retire[s]);
      end
    end
  end

endmodule
