module dvmp_tracker #(
  parameter int SYNC_SLOTS = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  // free list
  output logic                          free_valid,
  output logic [7:0]                    free_tag,
  output logic [4:0]                    free_ready,
  input  logic                          alloc,
  input  logic [1:0]                    alloc_class,

  // allocation-order list
  output logic                          head_valid,
  output logic [7:0]                    head_tag,
  output logic [1:0]                    head_class,
  input  logic                          head_take,

  // pending counters
  input  logic                          pending_load,
  input  logic [7:0]                    pending_tag,
  input  logic [4:0]                    pending_count,
  input  logic [1:0]                    decrement_valid,
  input  logic [1:0][6:0]               decrement_row,
  input  logic [1:0][4:0]               decrement_count,

  // retirements
  input  logic                          retire_empty,
  input  logic [7:0]                    retire_empty_tag,
  input  logic [SYNC_SLOTS-1:0]         retire_sync,
  input  logic [SYNC_SLOTS-1:0][7:0]    retire_sync_tag,

  // completion and release
  output logic [255:0]                  entry_done,
  output logic [255:0]                  entry_release,
  input  logic                          update_valid,
  input  logic [7:0]                    update_tag,
  input  logic                          update_free,
  input  logic [7:0]                    read_tag,
  output logic [1:0]                    read_state,
  output logic [4:0]                    read_pending,
  output logic [1:0]                    read_class,

  output logic [255:0]                  entry_sync,
  output logic [8:0]                    free_count,
  output logic                          list_empty
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_QUEUED = 2'd1;
  localparam logic [1:0] STATE_DONE = 2'd2;
  localparam logic [1:0] STATE_WAITING = 2'd3;
  localparam logic [1:0] CLASS_SYNC = 2'd2;
  localparam int PREFETCH = 16;

  logic [1:0] state_q [256];
  logic [255:0][1:0] class_q;
  logic [255:0][4:0] pending_q;
  logic [255:0] pool_q;

  // prefetch of free entries
  // Credits are granted only against entries already here, so an accepted
  // request always finds its tag without waiting for the pool search.
  logic [7:0] prefetch_q [PREFETCH];
  logic [3:0] prefetch_read_q;
  logic [3:0] prefetch_write_q;
  logic [4:0] prefetch_count_q;
  logic pick_valid;
  logic [7:0] pick_tag;
  logic pick_enable;
  logic [8:0] pool_count_q;

  assign free_valid = prefetch_count_q != 5'd0;
  assign free_tag = prefetch_q[prefetch_read_q];
  assign free_ready = prefetch_count_q;
  assign pick_enable = (prefetch_count_q + 5'(pick_valid)) < 5'(PREFETCH);

  dvmp_entry_pick u_pool_pick (
    .clk           (clk),
    .reset         (reset),
    .candidate     (pool_q),
    .exclude_valid (1'b0),
    .exclude_tag   (8'd0),
    .enable        (pick_enable),
    .pick_valid    (pick_valid),
    .pick_tag      (pick_tag)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < PREFETCH; i++) begin
        prefetch_q[i] <= 8'(i);
      end
      prefetch_read_q <= '0;
      prefetch_write_q <= '0;
      prefetch_count_q <= 5'(PREFETCH);
    end else begin
      if (pick_valid) begin
        prefetch_q[prefetch_write_q] <= pick_tag;
        prefetch_write_q <= prefetch_write_q + 4'd1;
      end
      if (alloc) begin
        prefetch_read_q <= prefetch_read_q + 4'd1;
      end
      prefetch_count_q <= prefetch_count_q + 5'(pick_valid) - 5'(alloc);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_count_q <= 9'(256 - PREFETCH);
      free_count <= 9'd256;
    end else begin
      pool_count_q <= pool_count_q + 9'(update_valid && update_free) - 9'(pick_valid);
      free_count <= pool_count_q + 9'(prefetch_count_q);
    end
  end

  // allocation-order list, one clock gate per row
  logic [255:0][9:0] list_q;
  logic [8:0] list_write_q;
  logic [8:0] list_read_q;
  logic list_filled;

  assign list_filled = list_write_q != list_read_q;

  for (genvar r = 0; r < 256; r++) begin : g_list
    logic row_clk;
    logic [9:0] row_q;

    dvmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc && (list_write_q[7:0] == 8'(r))),
      .test_enable (test_enable),
      .clk_gated   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= {alloc_class, free_tag};
    end

    assign list_q[r] = row_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_write_q <= '0;
      list_read_q <= '0;
      head_valid <= 1'b0;
      head_tag <= '0;
      head_class <= '0;
    end else begin
      if (alloc) begin
        list_write_q <= list_write_q + 9'd1;
      end
      if ((!head_valid || head_take) && list_filled) begin
        {head_class, head_tag} <= list_q[list_read_q[7:0]];
        list_read_q <= list_read_q + 9'd1;
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  assign list_empty = !head_valid && !list_filled;

  // pending counters, one decrement port per bank
  logic [1:0] retire_count_q;
  logic [1:0][7:0] retire_count_tag_q;
  logic [1:0][4:0] pending_next;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [7:0] entry;
    logic [4:0] old_count;
    logic is_sync;

    assign entry = {decrement_row[b], 1'(b)};
    assign old_count = pending_q[entry];
    assign is_sync = class_q[entry] == CLASS_SYNC;
    assign pending_next[b] = old_count - decrement_count[b];

    // A SYNC is retired by the sync lane, never by its counter.
    always_ff @(posedge clk) begin
      if (reset) begin
        retire_count_q[b] <= 1'b0;
        retire_count_tag_q[b] <= '0;
      end else begin
        retire_count_q[b] <= decrement_valid[b] && (old_count == decrement_count[b]) && !is_sync;
        retire_count_tag_q[b] <= entry;
      end
    end
  end

  // per entry state
  for (genvar e = 0; e < 256; e++) begin : g_entry
    logic alloc_hit;
    logic retire_hit;
    logic update_hit;
    logic load_hit;
    logic decrement_hit;
    logic [SYNC_SLOTS-1:0] sync_hit;

    assign alloc_hit = alloc && (free_tag == 8'(e));
    assign update_hit = update_valid && (update_tag == 8'(e));
    assign load_hit = pending_load && (pending_tag == 8'(e));
    assign decrement_hit = decrement_valid[e % 2] && (decrement_row[e % 2] == 7'(e / 2));

    for (genvar s = 0; s < SYNC_SLOTS; s++) begin : g_sync
      assign sync_hit[s] = retire_sync[s] && (retire_sync_tag[s] == 8'(e));
    end

    // retire select: every source in the same cycle
    assign retire_hit = (|sync_hit)
      || (retire_empty && (retire_empty_tag == 8'(e)))
      || (retire_count_q[e % 2] && (retire_count_tag_q[e % 2] == 8'(e)));

    always_ff @(posedge clk) begin
      if (reset) begin
        state_q[e] <= STATE_FREE;
        pool_q[e] <= e >= PREFETCH;
      end else begin
        if (update_hit) begin
          state_q[e] <= update_free ? STATE_FREE : STATE_WAITING;
        end else if (retire_hit) begin
          state_q[e] <= STATE_DONE;
        end else if (alloc_hit) begin
          state_q[e] <= STATE_QUEUED;
        end
        if (update_hit && update_free) begin
          pool_q[e] <= 1'b1;
        end else if (pick_valid && (pick_tag == 8'(e))) begin
          pool_q[e] <= 1'b0;
        end
      end
    end

    // class and counter are read only while the entry is in use
    logic class_clk;
    logic pending_clk;
    logic [1:0] entry_class_q;
    logic [4:0] entry_pending_q;

    dvmp_clock_gate u_class_gate (
      .clk         (clk),
      .enable      (alloc_hit),
      .test_enable (test_enable),
      .clk_gated   (class_clk)
    );

    dvmp_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (load_hit || decrement_hit),
      .test_enable (test_enable),
      .clk_gated   (pending_clk)
    );

    always_ff @(posedge class_clk) begin
      entry_class_q <= alloc_class;
    end

    always_ff @(posedge pending_clk) begin
      entry_pending_q <= load_hit ? pending_count : pending_next[e % 2];
    end

    assign class_q[e] = entry_class_q;
    assign pending_q[e] = entry_pending_q;

    assign entry_done[e] = state_q[e] == STATE_DONE;
    assign entry_release[e] = (state_q[e] == STATE_WAITING) && (pending_q[e] == 5'd0);
    assign entry_sync[e] = class_q[e] == CLASS_SYNC;
  end

  // read port for the response unit and diagnosis
  assign read_state = state_q[read_tag];
  assign read_pending = pending_q[read_tag];
  assign read_class = class_q[read_tag];

  // checks
  // A collector take writes the ack mask one cycle ahead of its decrement.
  // The entry cannot be freed in between, because its counter still holds
  // the take, so a live entry at the decrement means a live entry at the
  // write.
  for (genvar b = 0; b < 2; b++) begin : g_check
    logic [7:0] entry;

    assign entry = {decrement_row[b], 1'(b)};

    decrement_live : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !decrement_valid[b] || ((state_q[entry] != STATE_FREE) && (pending_q[entry] >= decrement_count[b])));
  end

  release_once : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(update_valid && update_free) || ((state_q[update_tag] != STATE_FREE) && (pending_q[update_tag] == 5'd0)));

endmodule
