module dvmp_entry_pick (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] candidate,
  input  logic         exclude_valid,
  input  logic [7:0]   exclude_tag,
  input  logic         enable,
  output logic         pick_valid,
  output logic [7:0]   pick_tag
);

  logic [255:0] own_onehot;
  logic [255:0] exclude_onehot;
  logic [255:0] masked;
  logic [15:0] group_any_q;
  logic [15:0][3:0] group_first_q;
  logic [15:0] group_ready;
  logic [15:0] group_ready_above;
  logic [15:0] group_choice;
  logic [15:0] group_above;
  logic [15:0] priority_q;
  logic group_seen;
  logic [7:0] choice_tag;

  // stage 1: first candidate of each group of sixteen
  // The pick being used in this cycle and the entry that the consumer
  // updates in this cycle still look like candidates, so both are masked.
  always_comb begin
    own_onehot = '0;
    exclude_onehot = '0;
    own_onehot[pick_tag] = pick_valid;
    exclude_onehot[exclude_tag] = exclude_valid;
  end

  assign masked = candidate & ~own_onehot & ~exclude_onehot;

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [15:0] bits;
    logic [3:0] first;

    assign bits = masked[16*g +: 16];

    always_comb begin
      first = '0;
      for (int i = 15; i >= 0; i--) begin
        if (bits[i]) begin
          first = 4'(i);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        group_any_q[g] <= 1'b0;
      end else begin
        group_any_q[g] <= |bits;
      end
    end

    always_ff @(posedge clk) begin
      group_first_q[g] <= first;
    end
  end

  // stage 2: round robin over groups
  // The group picked last cycle is skipped, because its stage 1 result
  // was formed before that pick.
  always_comb begin
    group_ready = group_any_q;
    if (pick_valid) begin
      group_ready[pick_tag[7:4]] = 1'b0;
    end
  end

  assign group_ready_above = group_ready & priority_q;

  always_comb begin
    logic seen_above;
    logic [15:0] first;
    logic [15:0] first_above;

    group_seen = 1'b0;
    seen_above = 1'b0;
    for (int g = 0; g < 16; g++) begin
      first[g] = group_ready[g] && !group_seen;
      group_seen = group_seen || group_ready[g];
      first_above[g] = group_ready_above[g] && !seen_above;
      seen_above = seen_above || group_ready_above[g];
    end
    group_choice = seen_above ? first_above : first;
  end

  always_comb begin
    logic below;

    below = 1'b0;
    choice_tag = '0;
    for (int g = 0; g < 16; g++) begin
      group_above[g] = below;
      below = below || group_choice[g];
      choice_tag = choice_tag | ({8{group_choice[g]}} & {4'(g), group_first_q[g]});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_tag <= '0;
      priority_q <= '0;
    end else begin
      pick_valid <= enable && group_seen;
      pick_tag <= choice_tag;
      if (enable && group_seen) begin
        priority_q <= group_above;
      end
    end
  end

endmodule
