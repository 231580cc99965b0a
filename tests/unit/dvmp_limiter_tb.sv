`timescale 1ps/1ps

module dvmp_limiter_tb;

  localparam int LOCAL = 8;
  localparam int MESH_PS = 1000;
  localparam int LINK_PS = 909;
  localparam int OPS = 4096;
  localparam int FIFO_DEPTH = 32;

  logic mesh_clk = 1'b0;
  logic link_clk = 1'b0;
  logic reset = 1'b1;
  logic link_in_reset = 1'b0;

  always #(MESH_PS / 2) mesh_clk = ~mesh_clk;
  always #(LINK_PS / 2) link_clk = ~link_clk;

  // rule settings, one set per target and status
  logic [9:0] gap [2][LOCAL];
  logic [3:0] limit_n [2][LOCAL][3];
  logic [9:0] limit_w [2][LOCAL][3];

  logic [LOCAL-1:0] warning;
  logic [LOCAL-1:0] busy;
  logic [LOCAL-1:0] flushing;
  logic [LOCAL-1:0] push;
  logic [LOCAL-1:0] permit;
  logic [LOCAL-1:0][5:0] sent_count_mesh;

  for (genvar t = 0; t < LOCAL; t++) begin : g_limiter
    dvmp_limiter u_limiter (
      .clk           (mesh_clk),
      .reset         (reset),
      .link_in_reset (link_in_reset),
      .gap_normal    (gap[0][t]),
      .gap_reduced   (gap[1][t]),
      .normal_n      ({limit_n[0][t][2], limit_n[0][t][1], limit_n[0][t][0]}),
      .reduced_n     ({limit_n[1][t][2], limit_n[1][t][1], limit_n[1][t][0]}),
      .normal_w      ({limit_w[0][t][2], limit_w[0][t][1], limit_w[0][t][0]}),
      .reduced_w     ({limit_w[1][t][2], limit_w[1][t][1], limit_w[1][t][0]}),
      .warning       (warning[t]),
      .busy          (busy[t]),
      .flushing      (flushing[t]),
      .push          (push[t]),
      .sent_count    (sent_count_mesh[t]),
      .permit        (permit[t])
    );
  end

  // operations and target queues
  logic [LOCAL-1:0] op_mask [OPS];
  int op_count;
  int queue_op [LOCAL][$];
  int queue_head [LOCAL];
  int queue_sent [LOCAL];
  int rr_next;

  // transmit fifo, written in the mesh domain and read in the link domain
  logic [LOCAL-1:0] fifo_mask [FIFO_DEPTH];
  logic [LOCAL-1:0] fifo_set [FIFO_DEPTH];
  int fifo_wptr;
  int fifo_rptr;
  int wptr_link [2];
  int rptr_mesh [2];
  logic [LOCAL-1:0] expand_mask;
  logic [LOCAL-1:0] expand_set;
  logic credit_stall;
  logic link_flush;

  // sent counts and their crossing
  logic [LOCAL-1:0][5:0] sent_count_link;
  logic [LOCAL-1:0][5:0] sent_sync0;

  // send record at the port
  longint send_time [LOCAL][$];
  bit send_set [LOCAL][$];
  int sends_total;
  int failures;
  int min_spacing [LOCAL];

  logic [LOCAL-1:0] warning_seen;
  logic [LOCAL-1:0] busy_seen;
  logic [LOCAL-1:0] flushing_seen;

  // Scheduler, from permit in the same cycle. It is evaluated at the falling
  // edge, after every register of the cycle has settled.
  logic push_ready;
  int pick;
  int pick_op;

  assign push_ready = !link_in_reset && ((fifo_wptr - rptr_mesh[1]) <= 2) && ((fifo_wptr - fifo_rptr) < FIFO_DEPTH);

  always @(negedge mesh_clk) begin
    push = '0;
    pick = -1;
    pick_op = -1;
    if (push_ready && !reset) begin
      for (int k = 0; k < LOCAL; k++) begin
        int t;
        t = (rr_next + k) % LOCAL;
        if (pick < 0 && permit[t] && queue_head[t] < queue_op[t].size()) begin
          pick = t;
        end
      end
      if (pick >= 0) begin
        pick_op = queue_op[pick][queue_head[pick]];
        for (int t = 0; t < LOCAL; t++) begin
          if (permit[t] && queue_head[t] < queue_op[t].size() && queue_op[t][queue_head[t]] == pick_op) begin
            push[t] = 1'b1;
          end
        end
      end
    end
  end

  always @(posedge mesh_clk) begin
    warning_seen <= warning;
    busy_seen <= busy;
    flushing_seen <= flushing;
    rptr_mesh[0] <= fifo_rptr;
    rptr_mesh[1] <= rptr_mesh[0];
    if (link_in_reset) begin
      fifo_wptr <= fifo_rptr;
      for (int t = 0; t < LOCAL; t++) begin
        queue_head[t] <= queue_sent[t];
      end
    end else if (push != '0) begin
      for (int t = 0; t < LOCAL; t++) begin
        if (push[t]) begin
          queue_head[t] <= queue_head[t] + 1;
          if (busy_seen[t] || flushing_seen[t]) begin
            $display("FAIL target %0d pushed at %0t while busy or flushing", t, $time);
            failures++;
          end
        end
      end
      fifo_mask[fifo_wptr % FIFO_DEPTH] <= push;
      fifo_set[fifo_wptr % FIFO_DEPTH] <= warning_seen;
      fifo_wptr <= fifo_wptr + 1;
      rr_next <= (pick + 1) % LOCAL;
    end
  end

  // link tx: one flit a link cycle, lowest target first, no idle between entries
  always @(posedge link_clk) begin
    logic [LOCAL-1:0] mask;
    logic [LOCAL-1:0] set;
    wptr_link[0] <= fifo_wptr;
    wptr_link[1] <= wptr_link[0];
    if (link_flush) begin
      expand_mask <= '0;
      fifo_rptr <= fifo_wptr;
      sent_count_link <= '0;
    end else if (!credit_stall) begin
      mask = expand_mask;
      set = expand_set;
      if (mask == '0 && fifo_rptr != wptr_link[1]) begin
        mask = fifo_mask[fifo_rptr % FIFO_DEPTH];
        set = fifo_set[fifo_rptr % FIFO_DEPTH];
        fifo_rptr <= fifo_rptr + 1;
      end
      if (mask != '0) begin
        for (int t = 0; t < LOCAL; t++) begin
          if (mask[t]) begin
            record_send(t, set[t]);
            sent_count_link[t] <= sent_count_link[t] + 6'd1;
            queue_sent[t] <= queue_sent[t] + 1;
            mask[t] = 1'b0;
            break;
          end
        end
      end
      expand_mask <= mask;
      expand_set <= set;
    end
  end

  // Two-flop crossing of the Gray-coded counts. The first stage keeps its old
  // value at random, as after a slow resolution, so the count seen in the mesh
  // domain also jumps by two or three.
  always @(posedge mesh_clk) begin
    for (int t = 0; t < LOCAL; t++) begin
      if (link_in_reset) begin
        sent_sync0[t] <= '0;
        sent_count_mesh[t] <= '0;
      end else begin
        if ($urandom_range(3) != 0) begin
          sent_sync0[t] <= sent_count_link[t];
        end
        sent_count_mesh[t] <= sent_sync0[t];
      end
    end
  end

  // checks at the port
  function automatic int clip(input logic [3:0] n);
    return (n > 4'd8) ? 8 : int'(n);
  endfunction

  task automatic record_send(input int t, input bit set);
    longint now;
    int count;
    now = $time;
    send_time[t].push_back(now);
    send_set[t].push_back(set);
    sends_total++;
    if (send_time[t].size() > 1) begin
      longint spacing;
      spacing = now - send_time[t][send_time[t].size() - 2];
      if (spacing < min_spacing[t]) begin
        min_spacing[t] = int'(spacing);
      end
      if (gap[set][t] != 0 && spacing < longint'(gap[set][t]) * MESH_PS) begin
        $display("FAIL target %0d spacing %0d ps under gap %0d at %0t", t, spacing, gap[set][t], now);
        failures++;
      end
    end
    for (int r = 0; r < 3; r++) begin
      if (limit_n[set][t][r] != 0) begin
        count = 0;
        foreach (send_time[t][i]) begin
          if (send_time[t][i] > now - longint'(limit_w[set][t][r]) * MESH_PS) begin
            count++;
          end
        end
        if (count > clip(limit_n[set][t][r])) begin
          $display("FAIL target %0d rule %0d: %0d sends in %0d cycles, limit %0d, at %0t",
                   t, r, count, limit_w[set][t][r], limit_n[set][t][r], now);
          failures++;
        end
      end
    end
    if (send_time[t].size() > 64) begin
      void'(send_time[t].pop_front());
      void'(send_set[t].pop_front());
    end
  endtask

  // stimulus tasks
  task automatic clear_rules();
    for (int s = 0; s < 2; s++) begin
      for (int t = 0; t < LOCAL; t++) begin
        gap[s][t] = '0;
        for (int r = 0; r < 3; r++) begin
          limit_n[s][t][r] = '0;
          limit_w[s][t][r] = '0;
        end
      end
    end
  endtask

  task automatic add_op(input logic [LOCAL-1:0] mask);
    op_mask[op_count] = mask;
    for (int t = 0; t < LOCAL; t++) begin
      if (mask[t]) begin
        queue_op[t].push_back(op_count);
      end
    end
    op_count++;
  endtask

  function automatic bit drained();
    for (int t = 0; t < LOCAL; t++) begin
      if (queue_sent[t] != queue_op[t].size()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_drained(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (!drained()) begin
      @(posedge mesh_clk);
      cycles++;
      if (cycles > limit_cycles) begin
        $display("FAIL queues not drained after %0d cycles", limit_cycles);
        failures++;
        return;
      end
    end
    // past every window, so the next settings start clean
    repeat (1100) @(posedge mesh_clk);
  endtask

  task automatic randomize_rules(input int t);
    for (int s = 0; s < 2; s++) begin
      gap[s][t] = ($urandom_range(2) == 0) ? 10'd0 : 10'($urandom_range(40));
      for (int r = 0; r < 3; r++) begin
        limit_n[s][t][r] = ($urandom_range(2) == 0) ? 4'd0 : 4'($urandom_range(15));
        limit_w[s][t][r] = 10'($urandom_range(200));
      end
    end
  endtask

  // gap 10 on target 7 while two seven-target entries wait ahead of its flit
  task automatic directed_gap_behind_fifo();
    int start;
    clear_rules();
    gap[0][7] = 10'd10;
    min_spacing[7] = 1 << 30;
    for (int k = 0; k < 4; k++) begin
      add_op(8'h7f);
      add_op(8'h7f);
      add_op(8'h80);
      add_op(8'h80);
    end
    start = sends_total;
    wait_drained(2000);
    $display("directed gap 10 behind two seven-target entries: %0d flits, least spacing of target 7 %0d ps",
             sends_total - start, min_spacing[7]);
  endtask

  // a window rule behind the same backlog
  task automatic directed_window_behind_fifo();
    clear_rules();
    limit_n[0][7][0] = 4'd3;
    limit_w[0][7][0] = 10'd40;
    limit_n[0][7][1] = 4'd12;
    limit_w[0][7][1] = 10'd100;
    for (int k = 0; k < 12; k++) begin
      add_op(8'h7f);
      add_op(8'h80);
      add_op(8'h80);
    end
    wait_drained(4000);
  endtask

  task automatic random_traffic(input int ops, input int status_rate, input bit stalls);
    for (int t = 0; t < LOCAL; t++) begin
      randomize_rules(t);
    end
    for (int k = 0; k < ops; k++) begin
      add_op(LOCAL'($urandom_range(255)) | (LOCAL'(1) << $urandom_range(LOCAL - 1)));
    end
    fork
      begin
        while (!drained()) begin
          @(posedge mesh_clk);
          if (status_rate != 0) begin
            for (int t = 0; t < LOCAL; t++) begin
              if ($urandom_range(status_rate) == 0) begin
                warning[t] <= ~warning[t];
              end
              if ($urandom_range(status_rate) == 0) begin
                busy[t] <= ($urandom_range(3) == 0);
              end
              if ($urandom_range(4 * status_rate) == 0) begin
                flushing[t] <= ~flushing[t];
              end
            end
          end
        end
        warning <= '0;
        busy <= '0;
        flushing <= '0;
      end
      begin
        while (stalls && !drained()) begin
          @(posedge link_clk);
          if ($urandom_range(40) == 0) begin
            credit_stall <= 1'b1;
            repeat ($urandom_range(300)) @(posedge link_clk);
            credit_stall <= 1'b0;
          end
        end
      end
    join
    wait_drained(200000);
  endtask

  // a link reset in mid-traffic empties the fifo and rewinds the queues
  task automatic link_reset_traffic();
    for (int t = 0; t < LOCAL; t++) begin
      randomize_rules(t);
      gap[0][t] = 10'($urandom_range(1, 30));
    end
    for (int k = 0; k < 300; k++) begin
      add_op(LOCAL'($urandom_range(255)) | (LOCAL'(1) << $urandom_range(LOCAL - 1)));
    end
    repeat (4) begin
      repeat ($urandom_range(50, 400)) @(posedge mesh_clk);
      @(posedge link_clk);
      link_flush <= 1'b1;
      @(posedge mesh_clk);
      link_in_reset <= 1'b1;
      repeat ($urandom_range(6, 20)) @(posedge mesh_clk);
      @(posedge link_clk);
      link_flush <= 1'b0;
      @(posedge mesh_clk);
      link_in_reset <= 1'b0;
    end
    wait_drained(100000);
  endtask

  // all rules off: permit follows busy alone
  task automatic open_rate();
    int start_sends;
    clear_rules();
    for (int k = 0; k < 200; k++) begin
      add_op(8'h01 << (k % LOCAL));
    end
    start_sends = sends_total;
    wait_drained(2000);
    $display("open rate: %0d single-target flits", sends_total - start_sends);
    if (permit != '1) begin
      $display("FAIL permit %b with every rule off", permit);
      failures++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clear_rules();
    warning = '0;
    busy = '0;
    flushing = '0;
    credit_stall = 1'b0;
    link_flush = 1'b0;
    expand_mask = '0;
    expand_set = '0;
    sent_count_link = '0;
    sent_sync0 = '0;
    sent_count_mesh = '0;
    fifo_wptr = 0;
    fifo_rptr = 0;
    wptr_link = '{0, 0};
    rptr_mesh = '{0, 0};
    rr_next = 0;
    op_count = 0;
    sends_total = 0;
    failures = 0;
    for (int t = 0; t < LOCAL; t++) begin
      queue_head[t] = 0;
      queue_sent[t] = 0;
      min_spacing[t] = 1 << 30;
    end
    repeat (4) @(posedge mesh_clk);
    reset <= 1'b0;
    repeat (2) @(posedge mesh_clk);

    open_rate();
    directed_gap_behind_fifo();
    if (min_spacing[7] < 10 * MESH_PS) begin
      $display("FAIL least spacing %0d ps", min_spacing[7]);
      failures++;
    end
    directed_window_behind_fifo();
    for (int k = 0; k < 6; k++) begin
      random_traffic(300, 0, 1'b0);
    end
    for (int k = 0; k < 6; k++) begin
      random_traffic(300, 30, 1'b1);
    end
    link_reset_traffic();

    $display("%0d flits sent, %0d operations", sends_total, op_count);
    if (failures == 0 && sends_total > 0) begin
      $display("LIMITER PASS");
    end else begin
      $display("LIMITER FAIL: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("LIMITER FAIL: watchdog");
    $fatal(1);
  end

endmodule
