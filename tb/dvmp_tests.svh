  // sustained workload and throughput figures
  task automatic test_workload();
    int tags[$];
    int first;
    real ingress;
    real broadcast;
    real broadcast_slow;
    real unicast;
    bit [31:0] data;
    bit polling;

    reset_all();
    set_enable(16'hFFFF);
    set_compute(16'h0F0F);
    all_round_trips(20);

    // burst of 128 into an idle proxy, from a full set of credits
    while (request_credits < 15)
      @(negedge mesh_clk);
    first = accept_cycles.size();
    send(OP_TLBI, 128);
    wait_sent();
    ingress = real'(accept_cycles[first + 127] - accept_cycles[first]) / 127.0;
    $display("FIGURE ingress_cycles_per_op %0.2f", ingress);
    drain();

    // sustained broadcasts with round trips inside QUEUE_DEPTH x NUM_TARGETS/2 = 256 link cycles
    for (int t = 0; t < NT; t++)
      set_round_trip(t, 150 + 5 * t);
    polling = 1;
    fork
      while (polling) begin
        reg_read(REG_OPS_ACCEPTED, data);
        reg_read(reg_queue_status(rng.below(NT)), data);
        reg_read(REG_TRACKER_STATUS, data);
        reg_write(REG_ENTRY_SELECT, rng.below(ENTRIES));
        reg_read(REG_ENTRY_STATE, data);
        reg_read(REG_ENTRY_SENT, data);
        reg_read(REG_ENTRY_ACK, data);
        reg_read(REG_ENTRY_IDS, data);
        reg_read(REG_TARGET_STATUS0, data);
      end
    join_none
    tags.delete();
    for (int i = 0; i < 320; i++)
      tags.push_back(request(OP_TLBI));
    partner[0].report_status(2, STATUS_WARNING);
    partner[1].report_status(12, STATUS_WARNING);
    wait_sent();
    partner[0].report_status(2, STATUS_READY);
    partner[1].report_status(12, STATUS_READY);
    drain();
    broadcast = real'(port_first_cycle[0][tags[280]] - port_first_cycle[0][tags[80]]) / 200.0;
    $display("FIGURE broadcast_link_cycles %0.2f", broadcast);

    // twice the round trip: the rate falls in proportion
    all_round_trips(512);
    tags.delete();
    for (int i = 0; i < 120; i++)
      tags.push_back(request(OP_TLBI));
    drain();
    broadcast_slow = real'(port_first_cycle[0][tags[110]] - port_first_cycle[0][tags[40]]) / 70.0;
    $display("FIGURE broadcast_link_cycles_slow %0.2f", broadcast_slow);

    // unicasts: only target 5 is a compute target
    polling = 0;
    set_compute(16'h0020);
    all_round_trips(30);
    first = accept_cycles.size();
    send(OP_BPI, 700);
    wait_sent();
    unicast = real'(accept_cycles[first + 650] - accept_cycles[first + 350]) / 300.0;
    $display("FIGURE unicast_cycles_per_op %0.2f", unicast);
    drain();

    reg_read(REG_CONFIG, data);
    $display("FIGURE target_slots %0d", data[7:0]);
    if (data[7:0] != NT)
      bench_fail($sformatf("CONFIG reports %0d target slots", data[7:0]));

    // capacities stated for the block, with one part in fifty for the measurement
    if (ingress > 1.02)
      bench_fail($sformatf("ingress takes %0.2f mesh cycles per operation", ingress));
    if (broadcast > HALF * 1.02)
      bench_fail($sformatf("broadcast takes %0.2f link cycles at full rate", broadcast));
    if (broadcast_slow > 1.25 * 512.0 / QUEUE_DEPTH)
      bench_fail($sformatf("broadcast rate collapsed to %0.2f link cycles at twice the round trip", broadcast_slow));
    if (unicast > 2.0 * 1.02)
      bench_fail($sformatf("unicast takes %0.2f mesh cycles per operation", unicast));
  endtask

  // random mixed traffic
  task automatic test_random();
    bit running = 1;
    reset_all();
    set_enable(16'(rng.next()) | 16'h0101);
    set_compute(16'(rng.next()));
    for (int t = 0; t < NT; t++)
      set_round_trip(t, rng.range(8, 160));
    partner[0].credit_percent = rng.range(50, 100);
    partner[1].credit_percent = rng.range(50, 100);
    response_percent = rng.range(40, 100);
    for (int k = 0; k < 5; k++) begin
      int t = rng.below(NT);
      set_gap(t, rng.range(0, 12), rng.range(4, 30));
      set_rule(t, 0, 0, rng.range(2, 9), rng.range(20, 80));
      set_rule(t, 1, 1, rng.range(1, 4), rng.range(40, 120));
    end
    limit_written_at = $realtime;

    fork
      begin
        for (int chunk = 0; chunk < 32; chunk++) begin
          int size = rng.range(1, 30);
          for (int i = 0; i < size; i++) begin
            int pick = rng.below(100);
            bit [3:0] opcode;
            if (pick < 40)
              opcode = OP_TLBI;
            else if (pick < 52)
              opcode = OP_BPI;
            else if (pick < 62)
              opcode = OP_PICI;
            else if (pick < 72)
              opcode = OP_VICI;
            else if (pick < 92)
              opcode = OP_SYNC;
            else
              opcode = rng.chance(50) ? 4'h0 : 4'(rng.range(6, 15));
            void'(request(opcode));
          end
          mesh_wait(rng.range(0, 60));
        end
        wait_sent();
        running = 0;
      end
      while (running) begin
        mesh_wait(rng.range(300, 900));
        if (rng.chance(60))
          set_enable(16'(rng.next()) | 16'(1 << rng.below(NT)));
        else
          set_compute(16'(rng.next()));
      end
      while (running) begin
        int t = rng.below(NT);
        int value = rng.below(4);
        mesh_wait(rng.range(100, 300));
        partner[t / HALF].report_status(t, value);
        if (value >= STATUS_BUSY) begin
          mesh_wait(rng.range(50, 300));
          partner[t / HALF].report_status(t, STATUS_READY);
        end
      end
    join
    for (int t = 0; t < NT; t++)
      partner[t / HALF].report_status(t, STATUS_READY);
    drain(40000.0);
    clear_irq(7'h10);
  endtask

  // link-level retry
  task automatic test_retry();
    int previous;
    reset_all();
    set_enable(16'hFFFF);
    all_round_trips(30);

    // one retry on each port, replay timed from the pins
    partner[0].corrupt(0, 1, 2, 0);
    partner[1].corrupt(0, 1, 5, 0);
    send(OP_TLBI, 40);
    drain();
    if (partner[0].replays_done < 1 || partner[1].replays_done < 1)
      bench_fail("a retry was not replayed");

    // retry during a replay
    previous = partner[0].retries_sent;
    partner[0].corrupt(0, 1, 14, 0);
    send(OP_TLBI, 60);
    while (partner[0].retries_sent == previous)
      @(negedge link_clk);
    partner[0].corrupt(partner[0].retry_lseq + 8'd4, 0, 1, 0);
    while (partner[0].retries_sent < previous + 2)
      @(negedge link_clk);
    drain();

    // 255 flits outstanding, then a retry from the oldest: every flit after the
    // oldest is discarded, so the target queues (8 x 32) keep link tx supplied
    link_wait(20);
    if (partner[0].unacked != 0)
      bench_fail("link acknowledgments did not drain");
    previous = partner[0].retries_sent;
    partner[0].hold_link_ack = 1;
    partner[0].unacked_max = 0;
    partner[0].corrupt(0, 1, 100, 60);
    send(OP_TLBI, 40);
    while (partner[0].retries_sent == previous)
      @(negedge link_clk);
    if (partner[0].unacked_max != 255)
      bench_fail($sformatf("link tx stopped at %0d unacknowledged flits, 255 allowed", partner[0].unacked_max));
    previous = partner[0].replays_done;
    while (partner[0].replays_done == previous)
      @(negedge link_clk);
    partner[0].hold_link_ack = 0;
    drain();
    $display("retry: %0d retries, longest replay start %0d and %0d link cycles", partner[0].retries_sent +
             partner[1].retries_sent, partner[0].retry_latency_max, partner[1].retry_latency_max);

    // acknowledgment outside the window
    link_wait(20);
    partner[1].injections.push_back({28'd0, partner[1].window_base - 8'd3, 1'b0, 1'b1, 26'd0});
    model.irq_expected[IRQ_LINK_ERROR1] = 1;
    link_wait(40);
    check_irq();
    clear_irq(7'h08);
  endtask

  // mesh reset alone in mid-traffic
  task automatic test_reset_mesh();
    bit [31:0] rdata;
    bit error;
    reset_all();
    set_enable(16'hFFFF);
    set_compute(16'h0F0F);
    all_round_trips(60);
    for (int i = 0; i < 200; i++)
      void'(request(i % 7 == 6 ? OP_SYNC : (i % 3 == 1 ? OP_PICI : OP_TLBI)));
    while (model.accepted < 60)
      @(negedge mesh_clk);
    hold_acks(1, 1);
    hold_acks(9, 1);
    mesh_reset_pulse(20);

    // first cycle after the reset ends: old acknowledgments on the link, a
    // register access, and the first request on the first credit
    fork
      begin
        @(negedge link_clk);
        hold_acks(1, 0);
        hold_acks(9, 0);
      end
      begin
        ahb_access(0, REG_ID, '0, 3'd2, rdata, error);
        if (!error && rdata != 32'h4456_4D50)
          bench_fail($sformatf("ID read %08h in the first cycle after mesh reset", rdata));
      end
    join
    do
      ahb_access(0, REG_TARGET_ENABLE, '0, 3'd2, rdata, error);
    while (error);
    if (rdata != 0)
      bench_fail($sformatf("TARGET_ENABLE %08h after mesh reset", rdata));
    set_enable(16'hFFFF);
    set_compute(16'h0F0F);
    send(OP_TLBI, 40);
    send(OP_SYNC, 1);
    drain();
    reg_expect(REG_OPS_ACCEPTED, 32'(model.accepted - model.accepted_base));
    reg_expect(REG_OPS_COMPLETED, 32'(model.completed - model.completed_base));
  endtask

  // link reset alone in mid-traffic
  task automatic test_reset_link();
    bit [31:0] rdata;
    int t;
    int base;
    reset_all();
    set_enable(16'hFFFF);
    all_round_trips(40);
    for (int i = 0; i < 150; i++)
      void'(request(i % 5 == 4 ? OP_SYNC : OP_TLBI));
    while (model.accepted < 50)
      @(negedge mesh_clk);
    request_hold = 1;
    link_reset_pulse(12);

    // first cycle after the reset ends: a repeated acknowledgment, a request
    // on a held credit and a register access
    t = 3;
    partner[0].wake_flit = {51'd0, partner[0].last_acked_epoch[t], 6'(partner[0].last_acked_seq[t]), 5'(t), 1'b1};
    partner[0].wake_valid = partner[0].acked_once[t];
    fork
      begin
        @(negedge mesh_clk);
        request_hold = 0;
      end
      begin
        reg_read(REG_TARGET_ENABLE, rdata);
        if (rdata != 32'h0000_FFFF)
          bench_fail($sformatf("TARGET_ENABLE %08h after link reset", rdata));
      end
      begin
        link_wait(30);
        partner[0].paused = 0;
        partner[1].paused = 0;
      end
    join
    drain();

    // a second reset while the resend is going on
    base = partner[0].flits;
    send(OP_TLBI, 60);
    while (partner[0].flits < base + 40)
      @(negedge link_clk);
    link_reset_pulse(6);
    link_wait(30);
    partner[0].paused = 0;
    partner[1].paused = 0;
    send(OP_SYNC, 1);
    drain();
  endtask

  // fabric reset alone in mid-traffic
  task automatic test_reset_fab();
    bit [31:0] rdata;
    bit error;
    bit [31:0] enable_value;
    reset_all();
    set_enable(16'hFFFF);
    set_compute(16'h0F0F);
    all_round_trips(30);
    for (int i = 0; i < 200; i++)
      void'(request(i % 6 == 5 ? OP_SYNC : (i % 4 == 1 ? OP_VICI : OP_TLBI)));
    while (model.accepted < 40)
      @(negedge mesh_clk);

    // reset during a write: the write may or may not take effect
    fork
      ahb_access(1, REG_IRQ_ENABLE, 32'h0000_0010, 3'd2, rdata, error);
      begin
        while (ahb_htrans != 2'b10)
          @(negedge fab_clk);
        @(posedge fab_clk);
        #(1.0);
        fab_rst_n = 0;
      end
    join
    if (!ahb_aborted)
      bench_fail("AHB access was not in flight at the fabric reset");
    repeat (8)
      @(negedge fab_clk);
    @(posedge fab_clk);
    #(1.0);
    fab_rst_n = 1;

    // first cycle after the reset ends
    ahb_access(0, REG_ID, '0, 3'd2, rdata, error);
    if (error || rdata != 32'h4456_4D50)
      bench_fail($sformatf("ID read %08h (error %0d) in the first cycle after fabric reset", rdata, error));
    reg_read(REG_IRQ_ENABLE, rdata);
    if (rdata != 0 && rdata != 32'h10)
      bench_fail($sformatf("IRQ_ENABLE %08h after a write cut by fabric reset", rdata));
    reg_read(REG_TARGET_ENABLE, enable_value);
    if (enable_value != 32'h0000_FFFF)
      bench_fail($sformatf("TARGET_ENABLE %08h after fabric reset", enable_value));
    reg_write(REG_IRQ_ENABLE, 0);
    drain();
    reg_expect(REG_OPS_ACCEPTED, 32'(model.accepted));
    reg_expect(REG_OPS_COMPLETED, 32'(model.completed));
  endtask

  // late, repeated and early acknowledgments
  task automatic test_late_acks();
    int tags[$];
    int sync_tag;
    int base;
    int other;
    bit [31:0] rdata;
    bit error;
    bit [5:0] seq;
    reset_all();
    set_enable(16'hFFFF);
    all_round_trips(30);

    // mesh reset: old acknowledgments of target 2 carry the numbers that restart at 0
    hold_acks(2, 1);
    send(OP_TLBI, 3);
    send(OP_SYNC, 1);
    while (partner[0].flits_to[2] < 4)
      @(negedge link_clk);
    link_wait(80);
    mesh_reset_pulse(16);
    do
      ahb_access(0, REG_ID, '0, 3'd2, rdata, error);
    while (error);
    set_enable(16'hFFFF);
    set_round_trip(2, 200);
    base = partner[0].flits_to[2];
    void'(request(OP_TLBI));
    sync_tag = request(OP_SYNC);
    while (partner[0].flits_to[2] < base + 2)
      @(negedge link_clk);
    hold_acks(2, 0);
    wait_completed(sync_tag);
    drain();
    set_round_trip(2, 30);

    // link reset: target 2 has run B1 and B2, B3 and S wait behind busy
    hold_acks(2, 1);
    base = partner[0].flits_to[2];
    other = partner[1].flits_to[12];
    send(OP_TLBI, 2);
    while (partner[0].flits_to[2] < base + 2)
      @(negedge link_clk);
    partner[0].report_status(2, STATUS_BUSY);
    link_wait(20);
    send(OP_TLBI, 1);
    send(OP_SYNC, 1);
    while (partner[1].flits_to[12] < other + 4)
      @(negedge link_clk);
    link_wait(40);
    link_reset_pulse(10);
    link_wait(30);
    partner[0].paused = 0;
    partner[1].paused = 0;
    tags.delete();
    tags.push_back(request(OP_TLBI));
    sync_tag = request(OP_SYNC);
    link_wait(10);
    hold_acks(2, 0);
    wait_completed(sync_tag);
    drain();

    // repeated acknowledgments of every target of port 0
    for (int t = 0; t < HALF; t++)
      if (partner[0].acked_once[t])
        partner[0].injections.push_back({51'd0, partner[0].last_acked_epoch[t], 6'(partner[0].last_acked_seq[t]),
                                         5'(t), 1'b1});
    link_wait(30);
    check_irq();

    // ahead of the window, a target of the other port, and one target twice in a flit
    reg_write(REG_IRQ_ENABLE, 32'h0000_0003);
    if (ahb_irq)
      bench_fail("ahb_irq set with no status bit");
    seq = 6'(model.expected[4] + 5);
    partner[0].injections.push_back({51'd0, model.epoch, seq, 5'd4, 1'b1});
    link_wait(30);
    check_irq();
    @(negedge fab_clk);
    if (!ahb_irq)
      bench_fail("ahb_irq clear with ACK_AHEAD enabled");
    clear_irq(7'h01);
    @(negedge fab_clk);
    if (ahb_irq)
      bench_fail("ahb_irq still set after IRQ_STATUS was cleared");
    seq = 6'(model.expected[3]);
    partner[1].injections.push_back({51'd0, model.epoch, seq, 5'd3, 1'b1});
    link_wait(30);
    check_irq();
    clear_irq(7'h02);

    hold_acks(5, 1);
    base = partner[0].flits_to[5];
    send(OP_TLBI, 2);
    while (partner[0].flits_to[5] < base + 2)
      @(negedge link_clk);
    link_wait(40);
    partner[0].injections.push_back({38'd0, partner[0].ack_epoch[5][1], 6'(partner[0].ack_seq[5][1]), 5'd5, 1'b1,
                                     partner[0].ack_epoch[5][0], 6'(partner[0].ack_seq[5][0]), 5'd5, 1'b1});
    void'(partner[0].ack_seq[5].pop_front());
    void'(partner[0].ack_epoch[5].pop_front());
    void'(partner[0].ack_ready[5].pop_front());
    link_wait(30);
    hold_acks(5, 0);
    drain();
    check_irq();
    clear_irq(7'h01);
    reg_write(REG_IRQ_ENABLE, 0);
  endtask

  task automatic flush_target(int t);
    bit [31:0] data;
    real start = $realtime;
    model.flush_start(t, $realtime);
    reg_write(REG_FLUSH, 32'(1 << t));
    do begin
      reg_read(REG_FLUSH, data);
      if ($realtime - start > 5000.0)
        bench_fail($sformatf("flush of target %0d did not complete", t));
    end while (data[t]);
    model.flush_done(t, $realtime);
  endtask

  // disable and flush
  task automatic test_flush();
    int op_tag;
    int sync_tag;
    int base;
    dvmp_op sync_op;
    reset_all();
    set_enable(16'hFFFF);
    all_round_trips(30);

    // target 9 disabled while O waits in its queue, then a sync
    partner[1].report_status(9, STATUS_BUSY);
    link_wait(30);
    op_tag = request(OP_TLBI);
    mesh_wait(300);
    set_enable(16'hFFFF & ~16'(1 << 9));
    sync_tag = request(OP_SYNC);
    mesh_wait(400);
    if (op_of(sync_tag).completed)
      bench_fail("SYNC completed while target 9 still held an older operation");
    partner[1].report_status(9, STATUS_READY);
    wait_completed(sync_tag);
    sync_op = op_of(sync_tag);
    if (!sync_op.sent[9])
      bench_fail("SYNC was not sent to disabled target 9 with a waiting operation");
    drain();
    set_enable(16'hFFFF);

    // target 6 stops answering and is flushed, then answers again
    hold_acks(6, 1);
    base = partner[0].flits_to[6];
    send(OP_TLBI, 10);
    sync_tag = request(OP_SYNC);
    while (partner[0].flits_to[6] < base + 11)
      @(negedge link_clk);
    mesh_wait(300);
    if (op_of(sync_tag).completed)
      bench_fail("SYNC completed while target 6 had not answered");
    flush_target(6);
    wait_completed(sync_tag);
    while (model.pending_count() > 0)
      @(negedge mesh_clk);
    hold_acks(6, 0);
    link_wait(60);
    send(OP_TLBI, 20);
    send(OP_SYNC, 1);
    drain();

    // a sync queued while the target is being flushed
    hold_acks(6, 1);
    base = partner[0].flits_to[6];
    send(OP_TLBI, 5);
    while (partner[0].flits_to[6] < base + 5)
      @(negedge link_clk);
    fork
      flush_target(6);
      begin
        mesh_wait(4);
        sync_tag = request(OP_SYNC);
      end
    join
    hold_acks(6, 0);
    wait_completed(sync_tag);
    drain();

    // a flush of a target with an empty queue
    flush_target(11);
    send(OP_TLBI, 10);
    drain();
  endtask

  // operations with nothing to send
  task automatic test_empty_sets();
    int tag;
    bit [31:0] data;
    reset_all();
    all_round_trips(20);

    tag = request(OP_TLBI);
    wait_completed(tag);
    tag = request(OP_SYNC);
    wait_completed(tag);

    set_enable(16'hFFFF);
    set_compute(16'h0000);
    tag = request(OP_PICI);
    wait_completed(tag);
    send(OP_VICI, 1);
    send(OP_BPI, 1);
    drain();

    set_enable(16'h0000);
    tag = request(OP_SYNC);
    wait_completed(tag);

    set_enable(16'hFFFF);
    set_compute(16'hFFFF);
    send(4'h0, 1);
    send(4'h6, 1);
    send(4'h7, 1);
    send(4'hF, 1);
    drain();
    if (partner[0].flits != 0 || partner[1].flits != 0)
      bench_fail("a flit was sent for an operation with no targets");

    reg_write(REG_IRQ_ENABLE, 32'h0000_0010);
    @(negedge fab_clk);
    if (!ahb_irq)
      bench_fail("ahb_irq clear with BAD_OPCODE set and enabled");
    check_irq();
    clear_irq(7'h10);
    reg_write(REG_IRQ_ENABLE, 0);
    reg_expect(REG_TRACKER_STATUS, 32'h0001_0100, 32'h0001_01FF);

    // and an ordinary broadcast afterwards
    send(OP_TLBI, 4);
    send(OP_SYNC, 1);
    drain();
  endtask

  // limiters, credit stall and busy
  task automatic test_throttle();
    real start;
    reset_all();
    all_round_trips(20);

    // target 3 in warning with a 40-cycle gap while port 0 has no transmit credit
    set_enable(16'h00FF);
    set_gap(3, 0, 40);
    partner[0].report_status(3, STATUS_WARNING);
    link_wait(60);
    partner[0].credit_limit = 0;
    send(OP_TLBI, 2);
    while (partner[0].credits_held > 0)
      @(negedge link_clk);
    set_enable(16'h0008);
    send(OP_TLBI, 6);
    link_wait(300);
    partner[0].credit_limit = 15;
    drain();
    partner[0].report_status(3, STATUS_READY);
    set_gap(3, 0, 0);

    // target 7 with a gap of 10 behind seven-target entries
    set_enable(16'h00FF);
    set_gap(7, 10, 10);
    link_wait(60);
    send(OP_TLBI, 30);
    drain();
    set_gap(7, 0, 0);

    // window rules, normal and reduced
    set_rule(5, 0, 0, 2, 30);
    set_rule(5, 1, 0, 5, 200);
    set_rule(1, 0, 1, 1, 25);
    partner[0].report_status(1, STATUS_WARNING);
    link_wait(60);
    send(OP_TLBI, 20);
    drain();
    partner[0].report_status(1, STATUS_READY);
    set_rule(5, 0, 0, 0, 0);
    set_rule(5, 1, 0, 0, 0);
    set_rule(1, 0, 1, 0, 0);

    // busy stops new flits
    set_enable(16'hFFFF);
    send(OP_TLBI, 60);
    mesh_wait(100);
    partner[0].report_status(2, STATUS_BUSY);
    partner[1].report_status(14, STATUS_BUSY);
    mesh_wait(600);
    partner[0].report_status(2, STATUS_READY);
    partner[1].report_status(14, STATUS_READY);
    drain();
  endtask

  // sync retirement bound: an acknowledgment is registered at the link port and
  // counted (2 link cycles), crosses as a Gray count (3 mesh cycles), the sync
  // lane marks and retires (2 mesh cycles), and the response unit reads the IDs
  // and registers the flit (3 mesh cycles). 12 mesh cycles covers that with two
  // to spare, plus one cycle for every completion that leaves ahead of it.
  task automatic check_sync_bound(int tag);
    dvmp_op op = op_of(tag);
    int between = 0;
    real limit;
    foreach (completion_times[k])
      if (completion_times[k] > op.last_ack_time && completion_times[k] < op.completed_at)
        between++;
    limit = (12 + between) * mesh_period;
    if (op.completed_at - op.last_ack_time > limit)
      bench_fail($sformatf("SYNC %s completed %0.3f ns after its last acknowledgment, bound %0.3f ns", op.name(),
                           op.completed_at - op.last_ack_time, limit));
    if (!finished)
      $display("sync: %s completed %0.3f ns after its last acknowledgment (bound %0.3f ns)", op.name(),
               op.completed_at - op.last_ack_time, limit);
  endtask

  task automatic test_sync();
    int unicast[NT];
    int sync_tag;
    int tag;
    int odd;
    dvmp_op op;
    real release_time;
    reset_all();
    all_round_trips(20);

    // unicasts to all 16 targets, then a sync, all acknowledgments at once;
    // an unsupported request after each unicast keeps the unicasts on even entries
    // while the free list hands entries out in order
    for (int t = 0; t < NT; t++)
      hold_acks(t, 1);
    for (int t = 0; t < NT; t++) begin
      set_enable(target_mask_t'(1 << t));
      unicast[t] = request(OP_TLBI);
      void'(request(4'hE));
      wait_sent();
    end
    set_enable(16'hFFFF);
    sync_tag = request(OP_SYNC);
    while (op_of(sync_tag) == null || op_of(sync_tag).sent != 16'hFFFF)
      @(negedge mesh_clk);
    link_wait(40);
    for (int t = 0; t < NT; t++)
      hold_acks(t, 0);
    wait_completed(sync_tag);
    drain();
    check_sync_bound(sync_tag);
    odd = 0;
    for (int t = 0; t < NT; t++)
      odd += op_of(unicast[t]).entry & 1;
    $display("sync: %0d of the 16 unicasts used odd entries", odd);

    // one target acknowledges T and S in consecutive link cycles
    for (int t = 0; t < NT; t++)
      hold_acks(t, 1);
    void'(request(OP_TLBI));
    sync_tag = request(OP_SYNC);
    while (op_of(sync_tag) == null || op_of(sync_tag).sent != 16'hFFFF)
      @(negedge mesh_clk);
    link_wait(40);
    for (int t = 0; t < NT; t++)
      if (t != 4)
        hold_acks(t, 0);
    link_wait(60);
    hold_acks(4, 0);
    wait_completed(sync_tag);
    check_sync_bound(sync_tag);
    drain();

    // completions withheld: retirement must not wait for them
    response_hold = 1;
    send(4'hE, 20);
    while (response_credits > 0)
      @(negedge mesh_clk);
    send(OP_TLBI, 6);
    sync_tag = request(OP_SYNC);
    while (op_of(sync_tag) == null || op_of(sync_tag).acked != 16'hFFFF)
      @(negedge mesh_clk);
    mesh_wait(200);
    release_time = $realtime;
    response_hold = 0;
    wait_completed(sync_tag);
    op = op_of(sync_tag);
    if (op.completed_at - release_time > (12 + 27) * mesh_period)
      bench_fail($sformatf("SYNC completion %0.3f ns after completion credits returned", op.completed_at - release_time));
    drain();

    // entries stay allocated until their completions leave
    response_hold = 1;
    while (response_credits > 0) begin
      void'(request(4'hE));
      mesh_wait(2);
    end
    send(OP_TLBI, 300);
    mesh_wait(1200);
    if (model.pending_count() != ENTRIES)
      bench_fail($sformatf("%0d requests held with completions withheld, %0d entries", model.pending_count(), ENTRIES));
    response_hold = 0;
    drain();

    // sync behind a full target queue and a waiting fanout list
    hold_acks(3, 1);
    send(OP_TLBI, 40);
    sync_tag = request(OP_SYNC);
    mesh_wait(800);
    if (op_of(sync_tag) != null && op_of(sync_tag).completed)
      bench_fail("SYNC completed while target 3 held 40 older operations");
    hold_acks(3, 0);
    wait_completed(sync_tag);
    drain();

    // five syncs with four slots
    hold_acks(0, 1);
    for (int k = 0; k < 5; k++) begin
      void'(request(OP_TLBI));
      void'(request(OP_SYNC));
    end
    void'(request(OP_PICI));
    mesh_wait(500);
    if (model.pending_count() != 11)
      bench_fail($sformatf("%0d of 11 requests outstanding while target 0 held its acknowledgments",
                           model.pending_count()));
    hold_acks(0, 0);
    drain();
  endtask

  // registers, interrupt and a test-mode excursion
  task automatic test_ahb();
    bit [31:0] data;
    bit error;
    bit [15:0] reserved[$] = '{16'h0008, 16'h000C, 16'h001C, 16'h003C, 16'h0054, 16'h0080, 16'h00FC, 16'h0300,
                                16'h0FFC, 16'h8000, 16'hFFFC};
    reset_all();

    // reset values
    reg_expect(REG_ID, 32'h4456_4D50);
    reg_expect(REG_CONFIG, {8'd255, 8'(SYNC_SLOTS), 8'(QUEUE_DEPTH), 8'(NT)});
    reg_expect(REG_TARGET_ENABLE, 0);
    reg_expect(REG_TARGET_COMPUTE, 0);
    reg_expect(REG_FLUSH, 0);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_TARGET_STATUS0, 0);
    reg_expect(REG_TARGET_STATUS1, 0);
    reg_expect(REG_OPS_ACCEPTED, 0);
    reg_expect(REG_OPS_COMPLETED, 0);
    reg_expect(REG_TRACKER_STATUS, 32'h0001_0100);
    reg_expect(REG_ENTRY_SELECT, 0);
    for (int t = 0; t < NT; t++) begin
      reg_expect(reg_limit_gap(t), 0);
      for (int i = 0; i < 3; i++) begin
        reg_expect(reg_limit_normal(t, i), 0);
        reg_expect(reg_limit_reduced(t, i), 0);
      end
      reg_expect(reg_queue_status(t), 0);
    end

    // read-write fields
    reg_write(REG_TARGET_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_TARGET_ENABLE, 32'h0000_FFFF);
    reg_write(REG_TARGET_ENABLE, 32'h0000_5A3C);
    reg_expect(REG_TARGET_ENABLE, 32'h0000_5A3C);
    reg_write(REG_TARGET_ENABLE, 0);
    reg_write(REG_TARGET_COMPUTE, 32'hFFFF_FFFF);
    reg_expect(REG_TARGET_COMPUTE, 32'h0000_FFFF);
    reg_write(REG_TARGET_COMPUTE, 0);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_007F);
    if (ahb_irq)
      bench_fail("ahb_irq set with IRQ_STATUS clear");
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_ENTRY_SELECT, 32'hFFFF_FFFF);
    reg_expect(REG_ENTRY_SELECT, 32'h0000_00FF);
    reg_write(REG_ENTRY_SELECT, 0);
    reg_expect(REG_ENTRY_STATE, 0, 32'h0000_0003);
    for (int t = 0; t < NT; t += 5) begin
      reg_write(reg_limit_gap(t), 32'hFFFF_FFFF);
      reg_expect(reg_limit_gap(t), 32'h03FF_03FF);
      reg_write(reg_limit_gap(t), 0);
      reg_write(reg_limit_normal(t, t % 3), 32'hFFFF_FFF8);
      reg_expect(reg_limit_normal(t, t % 3), 32'h03FF_0008);
      reg_write(reg_limit_normal(t, t % 3), 0);
      reg_write(reg_limit_reduced(t, 2 - t % 3), 32'h0155_0003);
      reg_expect(reg_limit_reduced(t, 2 - t % 3), 32'h0155_0003);
      reg_write(reg_limit_reduced(t, 2 - t % 3), 0);
    end

    // read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'h4456_4D50);
    reg_write(REG_CONFIG, 0);
    reg_expect(REG_CONFIG, {8'd255, 8'(SYNC_SLOTS), 8'(QUEUE_DEPTH), 8'(NT)});
    reg_write(REG_OPS_ACCEPTED, 32'h1234);
    reg_expect(REG_OPS_ACCEPTED, 0);
    reg_write(reg_queue_status(4), 32'hFFFF_FFFF);
    reg_expect(reg_queue_status(4), 0);

    // reserved addresses
    foreach (reserved[k]) begin
      reg_write(reserved[k], 32'hFFFF_FFFF);
      reg_expect(reserved[k], 0);
    end

    // byte and halfword accesses
    for (int size = 0; size < 2; size++) begin
      ahb_access(1, REG_TARGET_ENABLE, 32'h0000_00FF, 3'(size), data, error);
      if (!error)
        bench_fail($sformatf("no error response to a size %0d write", size));
      ahb_access(0, REG_ID, '0, 3'(size), data, error);
      if (!error)
        bench_fail($sformatf("no error response to a size %0d read", size));
    end
    reg_expect(REG_TARGET_ENABLE, 0);

    // traffic, counters and target status
    set_enable(16'hFFFF);
    set_compute(16'h00F0);
    all_round_trips(20);
    partner[0].report_status(1, STATUS_WARNING);
    partner[1].report_status(10, STATUS_BUSY);
    send(OP_TLBI, 10);
    send(OP_VICI, 5);
    send(OP_SYNC, 2);
    mesh_wait(200);
    reg_expect(REG_TARGET_STATUS0, 32'h0020_0004);
    partner[1].report_status(10, STATUS_READY);
    drain();
    reg_expect(REG_TARGET_STATUS0, 32'h0000_0004);
    partner[0].report_status(1, STATUS_READY);
    reg_expect(REG_OPS_ACCEPTED, 32'(model.accepted));
    reg_expect(REG_OPS_COMPLETED, 32'(model.completed));
    reg_expect(reg_queue_status(0), {2'd0, 6'(partner[0].flits_to[0]), 2'd0, 6'(partner[0].flits_to[0]), 2'd0,
                                     6'(partner[0].flits_to[0]), 2'd0, 6'(partner[0].flits_to[0])});
    reg_expect(reg_queue_status(5), {2'd0, 6'(partner[0].flits_to[5]), 2'd0, 6'(partner[0].flits_to[5]), 2'd0,
                                     6'(partner[0].flits_to[5]), 2'd0, 6'(partner[0].flits_to[5])});
    reg_expect(REG_TRACKER_STATUS, 32'h0001_0100);

    // interrupt: status bits, enables and write-one-to-clear
    send(4'h9, 1);
    drain();
    reg_expect(REG_IRQ_STATUS, 32'h0000_0010);
    if (ahb_irq)
      bench_fail("ahb_irq set with the interrupt disabled");
    reg_write(REG_IRQ_ENABLE, 32'h0000_006F);
    @(negedge fab_clk);
    if (ahb_irq)
      bench_fail("ahb_irq set by a disabled status bit");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0010);
    @(negedge fab_clk);
    if (!ahb_irq)
      bench_fail("ahb_irq clear with BAD_OPCODE set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h0000_006F);
    reg_expect(REG_IRQ_STATUS, 32'h0000_0010);
    clear_irq(7'h10);
    reg_expect(REG_IRQ_STATUS, 0);
    @(negedge fab_clk);
    if (ahb_irq)
      bench_fail("ahb_irq still set after the status bit was cleared");

    // a transmit credit beyond 15
    while (partner[0].credits_held < 15)
      @(negedge link_clk);
    partner[0].overgrant = 1;
    link_wait(40);
    check_irq();
    clear_irq(7'h40);

    // a request without a credit, with every entry held for its completion
    response_hold = 1;
    while (response_credits > 0) begin
      void'(request(4'hE));
      mesh_wait(2);
    end
    send(4'hE, 280);
    mesh_wait(400);
    if (model.pending_count() != ENTRIES || request_credits != 0)
      bench_fail($sformatf("%0d requests held and %0d credits with every entry in use", model.pending_count(),
                           request_credits));
    request_overrun = 1;
    mesh_wait(40);
    model.irq_expected[IRQ_REQ_OVERRUN] = 1;
    model.irq_expected[IRQ_BAD_OPCODE] = 1;
    check_irq();
    response_hold = 0;
    drain();
    clear_irq(7'h30);
    check_irq();

    // scan shift excursion, then every reset and traffic again
    scan_running = 1;
    repeat (4)
      @(posedge scan_clk);
    live = 0;
    test_mode = 1;
    scan_en = 1;
    repeat (40) begin
      @(negedge scan_clk);
      scan_in = 16'(rng.next());
    end
    scan_en = 0;
    test_mode = 0;
    repeat (4)
      @(posedge scan_clk);
    scan_running = 0;
    reset_all();
    set_enable(16'hFFFF);
    set_compute(16'h0F0F);
    send(OP_TLBI, 20);
    send(OP_PICI, 5);
    send(OP_SYNC, 2);
    drain();
  endtask
