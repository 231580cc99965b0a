module dvmp_scheduler #(
  parameter int NUM_TARGETS = 16,
  localparam int H = NUM_TARGETS / 2
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              link_in_reset,

  input  logic [H*6-1:0]    enqueue_position,
  input  logic [H*6-1:0]    send_position,
  input  logic [H*6-1:0]    ack_count_seen,
  input  logic [H*8-1:0]    send_tag,
  input  logic [255:0]      entry_sync,
  input  logic [H-1:0]      permit,
  input  logic [H-1:0]      flush_start,

  output logic              payload_request,
  output logic [7:0]        payload_tag,
  output logic [H-1:0]      payload_targets,
  input  logic              payload_grant,
  input  logic [97:0]       payload_data,

  output logic [H-1:0]      send_advance,
  output logic [H-1:0]      send_load,
  output logic [H*6-1:0]    send_load_position,
  output logic [H-1:0]      limiter_push,
  output logic [H-1:0]      flushing,

  output logic              push_valid,
  output logic [111:0]      push_entry,
  input  logic              push_ready
);

  localparam logic [1:0] KIND_OPERATION = 2'd0;
  localparam logic [1:0] KIND_SYNC = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

  logic [H-1:0] eligible;
  logic [H-1:0] choice;
  logic [H-1:0] choice_above;
  logic choice_valid;
  logic [7:0] choice_tag;
  logic [H-1:0] priority_q;
  logic [H-1:0] choice_above_q;
  logic winner_valid_q;
  logic [7:0] winner_tag_q;
  logic [H-1:0] same;
  logic room;
  logic marker_wanted;
  logic [H-1:0] marker_choice;
  logic operation_commit;
  logic marker_commit;

  logic [H-1:0] marker_pending_q;
  logic [H-1:0][5:0] marker_position_q;

  // eligible targets
  for (genvar i = 0; i < H; i++) begin : g_eligible
    assign eligible[i] = (send_position[6*i +: 6] != enqueue_position[6*i +: 6])
      && permit[i] && !flushing[i] && !link_in_reset;
  end

  // pick: round robin among eligible targets
  always_comb begin
    logic seen_above;
    logic [H-1:0] first;
    logic [H-1:0] first_above;
    logic [H-1:0] eligible_above;

    eligible_above = eligible & priority_q;
    choice_valid = 1'b0;
    seen_above = 1'b0;
    for (int i = 0; i < H; i++) begin
      first[i] = eligible[i] && !choice_valid;
      choice_valid = choice_valid || eligible[i];
      first_above[i] = eligible_above[i] && !seen_above;
      seen_above = seen_above || eligible_above[i];
    end
    choice = seen_above ? first_above : first;
  end

  always_comb begin
    logic below;

    below = 1'b0;
    choice_tag = '0;
    for (int i = 0; i < H; i++) begin
      choice_above[i] = below;
      below = below || choice[i];
      choice_tag = choice_tag | ({8{choice[i]}} & send_tag[8*i +: 8]);
    end
  end

  // The pick is registered and checked again in the next cycle, where every
  // eligible target with the same unsent tag joins it. A pick made in a
  // commit cycle saw the old send positions and is dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid_q <= 1'b0;
      winner_tag_q <= '0;
      choice_above_q <= '0;
      priority_q <= '0;
    end else begin
      winner_valid_q <= choice_valid && !operation_commit;
      winner_tag_q <= choice_tag;
      choice_above_q <= choice_above;
      if (operation_commit) begin
        priority_q <= choice_above_q;
      end
    end
  end

  // The check uses send tags registered a cycle earlier, each with a flag
  // that its queue held it unsent then. A commit drops the pick of its own
  // cycle, and a target whose send position jumps is flushing or the link is
  // in reset. A queue that was empty still showed the tag of the previous
  // lap in that slot, which can equal the winner, so the flag keeps such a
  // target out until its new tag has been registered.
  logic [H-1:0][7:0] send_tag_q;
  logic [H-1:0]      send_tag_queued_q;

  always_ff @(posedge clk) begin
    send_tag_q <= send_tag;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < H; i++) begin
      send_tag_queued_q[i] <= send_position[6*i +: 6] != enqueue_position[6*i +: 6];
    end
  end

  for (genvar i = 0; i < H; i++) begin : g_same
    assign same[i] = eligible[i] && send_tag_queued_q[i] && (send_tag_q[i] == winner_tag_q);
  end

  // pipeline: commit, payload access, data, then a two-entry output queue
  logic [1:0] stage_valid_q;
  logic [1:0][1:0] stage_kind_q;
  logic [1:0][H-1:0] stage_targets_q;
  logic [1:0][5:0] stage_position_q;
  logic [1:0] out_count_q;
  logic [1:0][111:0] out_q;
  logic out_pop;
  logic [1:0] kept;

  // Room is judged from registers only: at most two entries may be on the
  // way or waiting, and the output queue holds two.
  assign room = (2'(stage_valid_q[0]) + 2'(stage_valid_q[1]) + out_count_q) <= 2'd1;

  assign marker_wanted = |marker_pending_q;

  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int i = 0; i < H; i++) begin
      marker_choice[i] = marker_pending_q[i] && !seen;
      seen = seen || marker_pending_q[i];
    end
  end

  // markers go ahead of operations
  assign marker_commit = marker_wanted && room && !link_in_reset;
  assign payload_request = winner_valid_q && (|same) && room && !marker_wanted && !link_in_reset;
  assign payload_tag = winner_tag_q;
  assign payload_targets = same;
  assign operation_commit = payload_request && payload_grant;

  assign send_advance = operation_commit ? same : '0;
  assign limiter_push = operation_commit ? same : '0;

  logic [5:0] marker_position;

  always_comb begin
    marker_position = '0;
    for (int i = 0; i < H; i++) begin
      marker_position = marker_position | ({6{marker_choice[i]}} & marker_position_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_in_reset) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[0], operation_commit || marker_commit};
    end
  end

  always_ff @(posedge clk) begin
    if (marker_commit) begin
      stage_kind_q[0] <= KIND_MARKER;
      stage_targets_q[0] <= marker_choice;
      stage_position_q[0] <= marker_position;
    end else begin
      stage_kind_q[0] <= entry_sync[winner_tag_q] ? KIND_SYNC : KIND_OPERATION;
      stage_targets_q[0] <= same;
      stage_position_q[0] <= '0;
    end
    stage_kind_q[1] <= stage_kind_q[0];
    stage_targets_q[1] <= stage_targets_q[0];
    stage_position_q[1] <= stage_position_q[0];
  end

  // output queue
  logic [111:0] arriving;

  always_comb begin
    arriving = '0;
    arriving[111:110] = stage_kind_q[1];
    arriving[98 +: H] = stage_targets_q[1];
    if (stage_kind_q[1] == KIND_MARKER) begin
      arriving[5:0] = stage_position_q[1];
    end else begin
      arriving[97:0] = payload_data;
    end
  end

  assign out_pop = (out_count_q != 2'd0) && push_ready && !link_in_reset;
  assign push_valid = out_pop;
  assign push_entry = out_q[0];

  always_ff @(posedge clk) begin
    if (reset || link_in_reset) begin
      out_count_q <= '0;
    end else begin
      out_count_q <= out_count_q + 2'(stage_valid_q[1]) - 2'(out_pop);
    end
  end

  // the arriving entry goes behind those that stay
  assign kept = out_count_q - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (out_pop && (out_count_q == 2'd2)) begin
      out_q[0] <= out_q[1];
    end else if (stage_valid_q[1] && (kept == 2'd0)) begin
      out_q[0] <= arriving;
    end
    if (stage_valid_q[1] && (kept == 2'd1)) begin
      out_q[1] <= arriving;
    end
  end

  // flush, and rewind at the end of a link reset
  // While the link is in reset every send position follows the count, or
  // the flush position of a target being flushed. Each target then gets a
  // marker at that position ahead of its first flit, because the count can
  // still move after link tx has taken its restart number from the
  // expected number, and the marker makes both sides number from the same
  // place.
  for (genvar i = 0; i < H; i++) begin : g_flush
    logic done;

    assign done = flushing[i] && !marker_pending_q[i] && (ack_count_seen[6*i +: 6] == marker_position_q[i]);
    assign send_load[i] = flush_start[i] || link_in_reset;

    always_comb begin
      if (flush_start[i]) begin
        send_load_position[6*i +: 6] = enqueue_position[6*i +: 6];
      end else if (flushing[i]) begin
        send_load_position[6*i +: 6] = marker_position_q[i];
      end else begin
        send_load_position[6*i +: 6] = ack_count_seen[6*i +: 6];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        flushing[i] <= 1'b0;
        marker_pending_q[i] <= 1'b0;
        marker_position_q[i] <= '0;
      end else if (flush_start[i]) begin
        flushing[i] <= 1'b1;
        marker_pending_q[i] <= 1'b1;
        marker_position_q[i] <= enqueue_position[6*i +: 6];
      end else if (link_in_reset) begin
        marker_pending_q[i] <= 1'b1;
        if (!flushing[i]) begin
          marker_position_q[i] <= ack_count_seen[6*i +: 6];
        end
      end else if (marker_commit && marker_choice[i]) begin
        marker_pending_q[i] <= 1'b0;
      end else if (done) begin
        flushing[i] <= 1'b0;
      end
    end
  end

endmodule
