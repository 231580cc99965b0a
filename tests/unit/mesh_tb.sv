`timescale 1ns/1ps
module tb_mesh;
  parameter int NUM_TARGETS = 16;
  parameter int SEED = 1;
  localparam int T = NUM_TARGETS;
  localparam int H = T / 2;
  localparam int MAXOPS = 4096;

  logic clk = 0;
  always #0.5 clk = ~clk;

  logic reset;
  logic link_in_reset;
  logic [T-1:0] target_enable;
  logic [T-1:0] target_compute;
  logic [T-1:0] flush_start;
  logic [T*10-1:0] gap_normal;
  logic [T*12-1:0] normal_n;
  logic [T*30-1:0] normal_w;
  logic [7:0] diag_entry;
  logic diag_request;

  logic req_flitv;
  logic [127:0] req_flit;
  logic req_lcrdv;
  logic rsp_flitv;
  logic [63:0] rsp_flit;
  logic rsp_lcrdv;
  logic [1:0] push_valid;
  logic [1:0][111:0] push_entry;
  logic [1:0] push_ready;
  logic [T-1:0][5:0] ack_out;
  logic [T-1:0][5:0] sent_out;
  logic [T-1:0] busy_out;

  dvmp_mesh #(.NUM_TARGETS(T)) dut (
    .mesh_clk(clk), .mesh_reset(reset), .crossing_clear(reset), .link_in_reset_m(link_in_reset), .fab_in_reset_m(1'b0), .scan_en(1'b0),
    .mesh_req_flitv(req_flitv), .mesh_req_flit(req_flit), .mesh_req_lcrdv(req_lcrdv),
    .mesh_rsp_flitv(rsp_flitv), .mesh_rsp_flit(rsp_flit), .mesh_rsp_lcrdv(rsp_lcrdv),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0), .reg_ack(), .reg_rdata(), .reg_error(), .irq(),
    .push_valid_p0(push_valid[0]), .push_entry_p0(push_entry[0]), .push_ready_p0(push_ready[0]),
    .ack_count_p0(ack_out[H-1:0]), .sent_count_p0(sent_out[H-1:0]),
    .status_warning_p0('0), .status_busy_p0(busy_out[H-1:0]), .status_code_p0('0),
    .ack_ahead_event_p0(1'b0), .link_error_event_p0(1'b0), .credit_overrun_event_p0(1'b0),
    .push_valid_p1(push_valid[1]), .push_entry_p1(push_entry[1]), .push_ready_p1(push_ready[1]),
    .ack_count_p1(ack_out[T-1:H]), .sent_count_p1(sent_out[T-1:H]),
    .status_warning_p1('0), .status_busy_p1(busy_out[T-1:H]), .status_code_p1('0),
    .ack_ahead_event_p1(1'b0), .link_error_event_p1(1'b0), .credit_overrun_event_p1(1'b0)
  );

  // operation records
  int op_count;
  int op_class [MAXOPS];
  logic [97:0] op_dvm [MAXOPS];
  logic [10:0] op_src [MAXOPS];
  bit op_done [MAXOPS];
  bit op_sent [MAXOPS][24];
  bit op_acked [MAXOPS][24];
  longint op_done_cycle [MAXOPS];
  bit overrun_sent;
  bit overrun_accepted;
  int pos_op [24][64];
  int completed;
  int errors;
  longint cycle;

  // link model
  int fifo_kind [2][$];
  int fifo_mask [2][$];
  logic [97:0] fifo_dvm [2][$];
  logic [5:0] next_seq [24];
  logic [5:0] expected [24];
  logic [5:0] sent_counter [24];
  int rx_seq [24][1024];
  longint rx_time [24][1024];
  int rx_head [24];
  int rx_tail [24];
  bit alive [24];
  int delay_max [24];
  longint last_send [24];
  longint closest [24];
  int debug_target = -1;

  // test controls
  int traffic_on;
  int opcode_mix;
  int req_credits;
  int rsp_credits_out;
  int ready_rate;
  int overrun_once;

  task automatic fail(string msg);
    $display("ERROR cycle %0d: %s", cycle, msg);
    errors++;
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  function automatic int class_of(logic [3:0] opcode);
    if (opcode == 1) return 0;
    if (opcode >= 2 && opcode <= 4) return 1;
    if (opcode == 5) return 2;
    return 3;
  endfunction

  function automatic bit expected_member(int id, int t);
    case (op_class[id])
      0: return target_enable[t];
      1: return target_enable[t] && target_compute[t];
      2: return target_enable[t];
      default: return 0;
    endcase
  endfunction

  task automatic count_ack(int t, logic [5:0] from, logic [5:0] upto);
    logic [5:0] p;
    p = from;
    while (p != upto) begin
      if (pos_op[t][p] >= 0) begin
        op_acked[pos_op[t][p]][t] = 1;
        pos_op[t][p] = -1;
      end
      p = p + 1;
    end
  endtask

  // one flit to a target
  task automatic send_flit(int port, int t, int kind, logic [97:0] dvm);
    int id;
    logic [5:0] s;
    id = int'(dvm[15:0]);
    s = next_seq[t];
    next_seq[t] = next_seq[t] + 1;
    sent_counter[t] = sent_counter[t] + 1;
    if (id == 16'hffff) begin
      // the credit-less flit met a credit in flight and became an operation
      pos_op[t][s] = -1;
      rx_seq[t][rx_tail[t] % 1024] = int'(s);
      rx_time[t][rx_tail[t] % 1024] = cycle + 4;
      rx_tail[t]++;
      return;
    end
    if (id >= op_count) begin
      fail($sformatf("flit to %0d carries unknown op %0d", t, id));
      return;
    end
    if (dvm != op_dvm[id]) fail($sformatf("payload of op %0d corrupted", id));
    if (kind != (op_class[id] == 2 ? 1 : 0)) fail($sformatf("op %0d sent with kind %0d", id, kind));
    if (!op_sent[id][t]) begin
      if (pos_op[t][s] >= 0 && pos_op[t][s] != id)
        fail($sformatf("target %0d seq %0d holds op %0d, got op %0d", t, s, pos_op[t][s], id));
      if (op_class[id] != 2 && !expected_member(id, t))
        fail($sformatf("op %0d class %0d sent to target %0d", id, op_class[id], t));
      op_sent[id][t] = 1;
      pos_op[t][s] = id;
    end else if (pos_op[t][s] >= 0 && pos_op[t][s] != id) begin
      fail($sformatf("resend to %0d seq %0d: op %0d, expected op %0d", t, s, id, pos_op[t][s]));
    end
    if (op_done[id] && !op_sent[id][t]) fail($sformatf("op %0d first sent to %0d after completion", id, t));
    if (last_send[t] >= 0) begin
      if (cycle - last_send[t] < longint'(gap_normal[10*t +: 10]))
        fail($sformatf("target %0d: flits %0d cycles apart, gap %0d", t, cycle - last_send[t], gap_normal[10*t +: 10]));
      if (closest[t] < 0 || cycle - last_send[t] < closest[t]) closest[t] = cycle - last_send[t];
    end
    last_send[t] = cycle;
    if (t == debug_target) $display("cycle %0d: flit t%0d seq %0d op %0d port %0d", cycle, t, s, id, port);
    rx_seq[t][rx_tail[t] % 1024] = int'(s);
    rx_time[t][rx_tail[t] % 1024] = cycle + 4 + $urandom_range(0, delay_max[t]);
    rx_tail[t]++;
  endtask

  // at most 15 request credits, each flit accepted
  logic next_req_flitv;
  logic [127:0] next_req_flit;
  logic next_rsp_lcrdv;
  logic [1:0] next_push_ready;
  int pick_opcode;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = SEED;
    void'($urandom(seed));
    if ($value$plusargs("debug=%d", debug_target)) $display("debug target %0d", debug_target);
    reset = 1;
    link_in_reset = 0;
    target_enable = '1;
    target_compute = '0;
    for (int t = 0; t < T; t += 3) target_compute[t] = 1'b1;
    flush_start = '0;
    gap_normal = '0;
    normal_n = '0;
    normal_w = '0;
    diag_entry = '0;
    diag_request = 0;
    req_flitv = 0;
    req_flit = '0;
    rsp_lcrdv = 0;
    push_ready = '0;
    ack_out = '0;
    sent_out = '0;
    busy_out = '0;
    op_count = 0;
    completed = 0;
    errors = 0;
    cycle = 0;
    traffic_on = 0;
    opcode_mix = 0;
    req_credits = 0;
    rsp_credits_out = 0;
    ready_rate = 90;
    overrun_once = 0;
    overrun_sent = 0;
    overrun_accepted = 0;
    for (int t = 0; t < T; t++) begin
      next_seq[t] = 0;
      expected[t] = 0;
      sent_counter[t] = 0;
      alive[t] = 1;
      rx_head[t] = 0;
      rx_tail[t] = 0;
      delay_max[t] = (t % 5 == 0) ? 60 : 12;
      last_send[t] = -1;
      closest[t] = -1;
      for (int p = 0; p < 64; p++) pos_op[t][p] = -1;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 0;
  end

  // first credit on the second cycle out of reset
  int cycles_out_of_reset;
  always @(posedge clk) begin
    if (reset) cycles_out_of_reset <= 0;
    else cycles_out_of_reset <= cycles_out_of_reset + 1;
  end

  always begin
    @(posedge clk);
    cycle++;

    // requester
    if (req_lcrdv) begin
      if (cycles_out_of_reset == 0) fail("credit in the first cycle after reset");
      req_credits++;
    end
    if (req_credits > 15) fail("more than 15 request credits");
    next_req_flitv = 0;
    next_req_flit = '0;
    if (!reset && traffic_on != 0 && op_count < MAXOPS - 10 && ($urandom_range(0, 99) < traffic_on)) begin
      if (overrun_once != 0 && req_credits == 0) begin
        // a flit without a credit is dropped
        next_req_flitv = 1;
        next_req_flit = {98'h3ffff_ffff, 11'h7ff, 12'hfff, 3'b000, 4'h1};
        overrun_once = 0;
        overrun_sent = 1;
        // it takes a credit already on its way if one is, so count it spent
        req_credits--;
      end else if (req_credits > 0) begin
        int r;
        logic [3:0] opcode;
        r = $urandom_range(0, 99);
        case (opcode_mix)
          0: opcode = 4'h1;
          1: opcode = (r < 60) ? 4'h1 : (r < 75) ? 4'h2 : (r < 80) ? 4'h4 : (r < 95) ? 4'h5 : 4'h9;
          default: opcode = (r < 50) ? 4'h5 : 4'h3;
        endcase
        op_class[op_count] = class_of(opcode);
        op_dvm[op_count] = {$urandom(), $urandom(), 18'($urandom()), 16'(op_count)};
        op_src[op_count] = 11'($urandom());
        op_done[op_count] = 0;
        for (int t = 0; t < T; t++) begin
          op_sent[op_count][t] = 0;
          op_acked[op_count][t] = 0;
        end
        next_req_flitv = 1;
        next_req_flit = {op_dvm[op_count], op_src[op_count], 12'(op_count), 3'b000, opcode};
        op_count++;
        req_credits--;
      end
    end

    // completions
    if (rsp_flitv) begin
      int id;
      id = int'(rsp_flit[11:0]);
      rsp_credits_out--;
      if (id == 12'hfff) begin
        $display("note: the credit-less flit met a credit in flight");
        overrun_accepted = 1;
      end else if (id >= op_count) fail($sformatf("completion for unknown txn %0d", id));
      else begin
        if (op_done[id]) fail($sformatf("op %0d completed twice", id));
        if (rsp_flit[22:12] != op_src[id]) fail($sformatf("op %0d src mismatch", id));
        if (rsp_flit[23] != (op_class[id] == 3)) fail($sformatf("op %0d error bit wrong", id));
        if (rsp_flit[63:32] != 0) fail("completion upper bits not zero");
        for (int t = 0; t < T; t++) begin
          if (op_class[id] == 2) begin
            if (target_enable[t] && !op_sent[id][t] && !op_acked[id][t]) fail($sformatf("SYNC %0d not sent to enabled %0d", id, t));
          end else if (op_sent[id][t] != expected_member(id, t) && !op_acked[id][t]) begin
            fail($sformatf("op %0d target %0d membership", id, t));
          end
          if ((op_sent[id][t] || (op_class[id] != 2 && expected_member(id, t))) && !op_acked[id][t])
            fail($sformatf("op %0d completed before target %0d acknowledged", id, t));
          if (op_class[id] == 2 && op_sent[id][t]) begin
            for (int o = 0; o < id; o++) begin
              if (op_sent[o][t] && !op_acked[o][t]) fail($sformatf("SYNC %0d completed before %0d acked older %0d", id, t, o));
            end
          end
        end
        op_done[id] = 1;
        op_done_cycle[id] = cycle;
        completed++;
      end
    end
    next_rsp_lcrdv = 0;
    if (!reset && rsp_credits_out < 15 && $urandom_range(0, 3) != 0) begin
      next_rsp_lcrdv = 1;
      rsp_credits_out++;
    end

    // link ports: take pushes
    for (int p = 0; p < 2; p++) begin
      if (push_valid[p]) begin
        if (link_in_reset) fail("push during link reset");
        fifo_kind[p].push_back(int'(push_entry[p][111:110]));
        fifo_mask[p].push_back(int'(push_entry[p][109:98]));
        fifo_dvm[p].push_back(push_entry[p][97:0]);
        if (push_entry[p][109:98] >> H != 0) fail("mask bits above H");
      end
    end

    // link ports: one flit per cycle
    for (int p = 0; p < 2; p++) begin
      if (!link_in_reset && fifo_kind[p].size() > 0) begin
        int kind;
        int mask;
        kind = fifo_kind[p][0];
        mask = fifo_mask[p][0];
        if (kind == 2) begin
          int t;
          logic [5:0] position;
          t = -1;
          for (int i = 0; i < H; i++) if (mask[i]) t = p * H + i;
          position = fifo_dvm[p][0][5:0];
          if (t == debug_target) $display("cycle %0d: marker t%0d P %0d expected %0d", cycle, t, position, expected[t]);
          next_seq[t] = position;
          if (6'(position - expected[t]) <= 32) begin
            count_ack(t, expected[t], position);
            expected[t] = position;
          end
          void'(fifo_kind[p].pop_front());
          void'(fifo_mask[p].pop_front());
          void'(fifo_dvm[p].pop_front());
        end else begin
          int i;
          i = -1;
          for (int j = H - 1; j >= 0; j--) if (mask[j]) i = j;
          if (i < 0) fail("empty mask");
          else send_flit(p, p * H + i, kind, fifo_dvm[p][0]);
          mask = mask & ~(1 << i);
          if (mask == 0) begin
            void'(fifo_kind[p].pop_front());
            void'(fifo_mask[p].pop_front());
            void'(fifo_dvm[p].pop_front());
          end else begin
            fifo_mask[p][0] = mask;
          end
        end
      end
    end

    // targets acknowledge in order
    for (int t = 0; t < T; t++) begin
      if (alive[t] && rx_tail[t] != rx_head[t] && rx_time[t][rx_head[t] % 1024] <= cycle) begin
        logic [5:0] s;
        int head;
        head = rx_seq[t][rx_head[t] % 1024];
        rx_head[t]++;
        s = head[5:0];
        if (t == debug_target) $display("cycle %0d: ack t%0d seq %0d expected %0d", cycle, t, s, expected[t]);
        if (s == expected[t]) begin
          count_ack(t, expected[t], expected[t] + 1);
          expected[t] = expected[t] + 1;
        end
      end
    end

    for (int p = 0; p < 2; p++) begin
      int waiting;
      waiting = fifo_kind[p].size();
      next_push_ready[p] = !link_in_reset && waiting <= 2 && ($urandom_range(0, 99) < ready_rate);
    end

    @(negedge clk);
    req_flitv = next_req_flitv;
    req_flit = next_req_flit;
    rsp_lcrdv = next_rsp_lcrdv;
    push_ready = next_push_ready;
    for (int t = 0; t < T; t++) begin
      if (link_in_reset || $urandom_range(0, 2) != 0) ack_out[t] = expected[t];
      if ($urandom_range(0, 1) != 0) sent_out[t] = sent_counter[t];
    end
  end


  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(int limit);
    int waited;
    traffic_on = 0;
    waited = 0;
    while (completed != op_count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (completed != op_count) fail($sformatf("drain: %0d of %0d completed", completed, op_count));
    wait_cycles(20);
    if (dut.u_tracker.free_count != 256) fail($sformatf("free count %0d after drain", dut.u_tracker.free_count));
  endtask

  task automatic link_reset(int n);
    @(negedge clk);
    link_in_reset = 1;
    for (int p = 0; p < 2; p++) begin
      fifo_kind[p].delete();
      fifo_mask[p].delete();
      fifo_dvm[p].delete();
    end
    wait_cycles(n);
    for (int t = 0; t < T; t++) next_seq[t] = expected[t];
    @(negedge clk);
    link_in_reset = 0;
  endtask

  initial begin
    int stamp;
    wait (reset == 0);
    wait_cycles(3);

    // burst of TLBIs
    opcode_mix = 0;
    traffic_on = 100;
    stamp = op_count;
    wait_cycles(200);
    $display("burst: %0d TLBIs accepted in 200 cycles", op_count - stamp);
    drain(20000);
    $display("phase burst done: ops %0d errors %0d", op_count, errors);

    // mixed traffic with SYNCs and unsupported opcodes
    opcode_mix = 1;
    traffic_on = 40;
    overrun_once = 1;
    wait_cycles(3000);
    drain(20000);
    $display("phase mixed done: ops %0d errors %0d", op_count, errors);

    // a target that stops answering, then a flush
    alive[3] = 0;
    traffic_on = 30;
    wait_cycles(400);
    traffic_on = 0;
    wait_cycles(100);
    @(negedge clk);
    flush_start[3] = 1;
    @(negedge clk);
    flush_start[3] = 0;
    rx_head[3] = rx_tail[3];
    wait_cycles(50);
    alive[3] = 1;
    drain(20000);
    $display("phase flush done: ops %0d errors %0d", op_count, errors);

    // link reset in mid traffic
    traffic_on = 40;
    wait_cycles(500);
    $display("cycle %0d: link reset", cycle);
    link_reset(20);
    $display("cycle %0d: link reset end", cycle);
    wait_cycles(500);
    link_reset(7);
    drain(20000);
    $display("phase link reset done: ops %0d errors %0d", op_count, errors);

    // a limiter gap on one target, compute-only and SYNC traffic
    gap_normal[10*1 +: 10] = 10'd30;
    last_send[1] = -1;
    closest[1] = -1;
    opcode_mix = 2;
    traffic_on = 30;
    target_enable[T-1] = 0;
    wait_cycles(1500);
    drain(30000);
    $display("phase limiter done: ops %0d errors %0d, target 1 flits at least %0d cycles apart", op_count, errors, closest[1]);

    // diagnosis of a freed entry
    @(negedge clk);
    diag_entry = 8'd5;
    diag_request = 1;
    @(negedge clk);
    diag_request = 0;
    fork
      begin
        wait (dut.diag_valid == 1);
        if (dut.diag_state[1:0] != 0) fail("diag state of a freed entry");
      end
      begin
        wait_cycles(50);
        fail("no diag answer");
      end
    join_any
    disable fork;

    // interrupt status and operation counts
    begin
      logic [6:0] irq_expected;
      irq_expected = '0;
      for (int id = 0; id < op_count; id++) if (op_class[id] == 3) irq_expected[4] = 1'b1;
      irq_expected[5] = overrun_sent && !overrun_accepted;
      if (dut.u_regs.irq_status != irq_expected)
        fail($sformatf("IRQ_STATUS %b, want %b", dut.u_regs.irq_status, irq_expected));
      if (dut.u_regs.ops_accepted != 32'(op_count + int'(overrun_accepted)))
        fail($sformatf("OPS_ACCEPTED %0d, want %0d", dut.u_regs.ops_accepted, op_count + int'(overrun_accepted)));
      if (dut.u_regs.ops_completed != 32'(completed + int'(overrun_accepted)))
        fail($sformatf("OPS_COMPLETED %0d, want %0d", dut.u_regs.ops_completed, completed + int'(overrun_accepted)));
      $display("IRQ_STATUS %b, OPS_ACCEPTED %0d, OPS_COMPLETED %0d", dut.u_regs.irq_status, dut.u_regs.ops_accepted, dut.u_regs.ops_completed);
    end

    if (errors == 0) $display("TEST PASS ops=%0d", op_count);
    else $display("TEST FAIL errors=%0d", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
