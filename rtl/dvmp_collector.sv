module dvmp_collector #(
  parameter int NUM_TARGETS = 16
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic [NUM_TARGETS*8-1:0]   head_tag,
  input  logic [NUM_TARGETS*6-1:0]   send_position,
  input  logic [NUM_TARGETS*6-1:0]   ack_position,
  input  logic [NUM_TARGETS*6-1:0]   ack_count_seen,

  input  logic                       alloc,
  input  logic [7:0]                 alloc_tag,

  output logic [NUM_TARGETS-1:0]     pop,

  output logic [1:0]                 decrement_valid,
  output logic [1:0][6:0]            decrement_row,
  output logic [1:0][4:0]            decrement_count,

  output logic [1:0]                 ack_write_enable,
  output logic [1:0][6:0]            ack_write_row,
  output logic [1:0][63:0]           ack_write_data,
  output logic [1:0][63:0]           ack_write_mask
);

  logic [NUM_TARGETS-1:0] ready;

  // queue heads with a waiting acknowledgment
  // Only tags already sent are taken. After a link reset the count can pass
  // the rewound send position, and those tags must stay in the queue until
  // they are sent again, to keep send positions and link numbers together.
  for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_ready
    logic waiting;
    logic sent;

    assign waiting = ack_count_seen[6*t +: 6] != ack_position[6*t +: 6];
    assign sent = send_position[6*t +: 6] != ack_position[6*t +: 6];
    assign ready[t] = waiting && sent;
  end

  logic [1:0][NUM_TARGETS-1:0] match;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [NUM_TARGETS-1:0] candidate;
    logic [NUM_TARGETS-1:0] candidate_above;
    logic [NUM_TARGETS-1:0] choice;
    logic [NUM_TARGETS-1:0] choice_above;
    logic [NUM_TARGETS-1:0] priority_q;
    logic [7:0] choice_tag;
    logic choice_valid;
    logic take_valid_q;
    logic [7:0] take_tag_q;
    logic stall;
    logic [4:0] count;

    // candidates, one cycle ahead
    // Heads that equal the entry being taken now are left out, since they
    // are popped in this cycle.
    for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_candidate
      logic same_as_take;

      assign same_as_take = take_valid_q && (head_tag[8*t +: 8] == take_tag_q);
      assign candidate[t] = ready[t] && (head_tag[8*t] == 1'(b)) && !same_as_take;
    end

    // round robin over targets
    assign candidate_above = candidate & priority_q;

    always_comb begin
      logic seen;
      logic seen_above;
      logic [NUM_TARGETS-1:0] first;
      logic [NUM_TARGETS-1:0] first_above;

      seen = 1'b0;
      seen_above = 1'b0;
      for (int t = 0; t < NUM_TARGETS; t++) begin
        first[t] = candidate[t] && !seen;
        seen = seen || candidate[t];
        first_above[t] = candidate_above[t] && !seen_above;
        seen_above = seen_above || candidate_above[t];
      end
      choice = seen_above ? first_above : first;
      choice_valid = seen;
    end

    always_comb begin
      choice_tag = '0;
      for (int t = 0; t < NUM_TARGETS; t++) begin
        choice_tag = choice_tag | ({8{choice[t]}} & head_tag[8*t +: 8]);
      end
    end

    always_comb begin
      logic below;

      below = 1'b0;
      for (int t = 0; t < NUM_TARGETS; t++) begin
        choice_above[t] = below;
        below = below || choice[t];
      end
    end

    // clear at allocation
    // The clear of an allocated row waits in a register for a cycle in
    // which this bank takes nothing, and a take waits only when the clear
    // has already waited once or a second clear of the bank arrives. A
    // clear is thus written at most two cycles after its allocation, long
    // before the entry can be acknowledged. A cycle without a take never
    // stalls, because a held take register would cost a single target's
    // queue a pop that its two-cycle cadence cannot make up.
    logic [NUM_TARGETS-1:0] hit;
    logic clear_valid_q;
    logic clear_waited_q;
    logic [6:0] clear_row_q;
    logic clear_arriving;
    logic clear_write;

    assign clear_arriving = alloc && (alloc_tag[0] == 1'(b));
    assign stall = clear_valid_q && (clear_waited_q || clear_arriving) && (|hit);
    assign clear_write = clear_valid_q && !(|match[b]);

    always_ff @(posedge clk) begin
      if (reset) begin
        clear_valid_q <= 1'b0;
        clear_waited_q <= 1'b0;
      end else begin
        clear_valid_q <= clear_arriving || (clear_valid_q && !clear_write);
        clear_waited_q <= !clear_arriving && clear_valid_q && !clear_write;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_arriving) begin
        clear_row_q <= alloc_tag[7:1];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        take_valid_q <= 1'b0;
        take_tag_q <= '0;
        priority_q <= '0;
      end else if (!stall) begin
        take_valid_q <= choice_valid;
        take_tag_q <= choice_tag;
        if (choice_valid) begin
          priority_q <= choice_above;
        end
      end
    end

    // take every target whose head is the entry
    for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_match
      assign hit[t] = take_valid_q && ready[t] && (head_tag[8*t +: 8] == take_tag_q);
      assign match[b][t] = hit[t] && !stall;
    end

    always_comb begin
      count = '0;
      for (int t = 0; t < NUM_TARGETS; t++) begin
        count = count + 5'(match[b][t]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        decrement_valid[b] <= 1'b0;
      end else begin
        decrement_valid[b] <= |match[b];
      end
    end

    always_ff @(posedge clk) begin
      decrement_row[b] <= take_tag_q[7:1];
      decrement_count[b] <= count;
    end

    // ack mask write port
    always_comb begin
      if (clear_write) begin
        ack_write_enable[b] = 1'b1;
        ack_write_row[b] = clear_row_q;
        ack_write_data[b] = '0;
        ack_write_mask[b] = '1;
      end else begin
        ack_write_enable[b] = |match[b];
        ack_write_row[b] = take_tag_q[7:1];
        ack_write_data[b] = 64'(match[b]);
        ack_write_mask[b] = 64'(match[b]);
      end
    end
  end

  assign pop = match[0] | match[1];

endmodule
