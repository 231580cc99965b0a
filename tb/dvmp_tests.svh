  // the slowest target at the given round trip, each other one 4 link cycles
  // below the one before it
  function automatic void stagger_round_trips(int slowest, int cycles);
    int rank = 1;
    set_round_trip(slowest, cycles);
    for (int t = targets - 1; t >= 0; t--)
      if (t != slowest) begin
        set_round_trip(t, cycles - 4 * rank);
        rank++;
      end
  endfunction

  function automatic int shortest_pin_round_trip(int t);
    int shortest = 1 << 30;
    for (int k = 0; k < flit_cycles[t].size() && k < ack_cycles[t].size(); k++)
      if (ack_cycles[t][k] - flit_cycles[t][k] < shortest)
        shortest = ack_cycles[t][k] - flit_cycles[t][k];
    return shortest;
  endfunction

  // sustained workload and throughput figures
  task automatic test_workload();
    int tags[$];
    int first;
    int bound;
    int own;
    int pin_trip;
    real slow_expected;
    real ingress;
    real broadcast;
    real broadcast_slow;
    real broadcast_moved;
    real unicast;
    int full;
    int slowest;
    bit [31:0] data;
    bit polling;

    reset_all();
    $display("FIGURE target_slots %0d", targets);
    set_enable(all_targets());
    set_compute(first_of_each_port(half / 2));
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

    // A queue place is held from fanout until the acknowledgment is collected,
    // so the proxy's own time adds to the round trip at the pins. With the
    // slowest target at QUEUE_DEPTH x NUM_TARGETS/2 its queue stays full, and
    // each of its flits leaves one queue turn after an acknowledgment. The
    // largest such gap at the pins is the own time, and the round-trip bound
    // is what it leaves of QUEUE_DEPTH x NUM_TARGETS/2.
    slowest = targets - 1;
    stagger_round_trips(slowest, QUEUE_DEPTH * half);
    clear_pin_record();
    pin_record = 1;
    send(OP_TLBI, 3 * QUEUE_DEPTH);
    drain();
    pin_record = 0;
    if (flit_cycles[slowest].size() != 3 * QUEUE_DEPTH || ack_cycles[slowest].size() != 3 * QUEUE_DEPTH)
      bench_fail($sformatf("target %0d saw %0d flits and %0d acknowledgments of %0d operations", slowest,
                           flit_cycles[slowest].size(), ack_cycles[slowest].size(), 3 * QUEUE_DEPTH));
    own = 0;
    for (int k = 0; k < 2 * QUEUE_DEPTH; k++)
      if (flit_cycles[slowest][k + QUEUE_DEPTH] - ack_cycles[slowest][k] > own)
        own = flit_cycles[slowest][k + QUEUE_DEPTH] - ack_cycles[slowest][k];
    bound = QUEUE_DEPTH * half - own;
    $display("FIGURE proxy_own_link_cycles %0d", own);
    $display("FIGURE round_trip_bound_link_cycles %0d", bound);
    if (bound <= 0)
      bench_fail($sformatf("the proxy holds a queue place %0d link cycles by itself", own));

    polling = 1;
    fork
      while (polling) begin
        reg_read(REG_OPS_ACCEPTED, data);
        reg_read(reg_queue_status(rng.below(targets)), data);
        reg_read(REG_TRACKER_STATUS, data);
        reg_write(REG_ENTRY_SELECT, rng.below(ENTRIES));
        reg_read(REG_ENTRY_STATE, data);
        reg_read(REG_ENTRY_SENT, data);
        reg_read(REG_ENTRY_ACK, data);
        reg_read(REG_ENTRY_IDS, data);
        reg_read(REG_TARGET_STATUS0, data);
      end
    join_none

    // at the bound, the other targets 4 link cycles apart below it
    stagger_round_trips(slowest, bound);
    clear_pin_record();
    pin_record = 1;
    tags.delete();
    for (int i = 0; i < 220; i++)
      tags.push_back(request(OP_TLBI));
    partner[0].report_status(2, STATUS_WARNING);
    partner[1].report_status(half + 4, STATUS_WARNING);
    wait_sent();
    partner[0].report_status(2, STATUS_READY);
    partner[1].report_status(half + 4, STATUS_READY);
    drain();
    pin_record = 0;
    broadcast = real'(port_first_cycle[0][tags[200]] - port_first_cycle[0][tags[60]]) / 140.0;
    $display("FIGURE broadcast_link_cycles %0.2f", broadcast);
    pin_trip = shortest_pin_round_trip(slowest);
    if (pin_trip != bound)
      bench_fail($sformatf("target %0d acknowledged %0d link cycles after its flit at the pins, not %0d", slowest,
                           pin_trip, bound));

    // The same stream with the slowest target in the middle of port 1. Its
    // acknowledgment is then the last of each operation, so the collector must
    // take that target alone while the bank serves newer entries.
    slowest = half + half / 2;
    stagger_round_trips(slowest, bound);
    tags.delete();
    for (int i = 0; i < 220; i++)
      tags.push_back(request(OP_TLBI));
    drain();
    broadcast_moved = real'(port_first_cycle[1][tags[200]] - port_first_cycle[1][tags[60]]) / 140.0;
    $display("FIGURE broadcast_link_cycles_middle_slowest %0.2f", broadcast_moved);

    // twice the bound, over two whole queue turns
    all_round_trips(2 * bound);
    tags.delete();
    for (int i = 0; i < 2 * QUEUE_DEPTH + 20; i++)
      tags.push_back(request(OP_TLBI));
    drain();
    broadcast_slow = real'(port_first_cycle[0][tags[16 + 2 * QUEUE_DEPTH]] - port_first_cycle[0][tags[16]])
                     / (2.0 * QUEUE_DEPTH);
    slow_expected = (2.0 * bound + own) / QUEUE_DEPTH;
    $display("FIGURE broadcast_link_cycles_slow %0.2f", broadcast_slow);
    $display("FIGURE broadcast_link_cycles_slow_expected %0.2f", slow_expected);

    // Sustained unicasts to target 5 alone, timed over requests 300 to 900.
    // The tracker must have filled 16 requests before the span starts, so
    // that the requester holds no credit from before it and each request
    // waits for an entry to be freed.
    polling = 0;
    set_enable(target_mask_t'(1) << 5);
    set_round_trip(5, 2);
    first = accept_cycles.size();
    send(OP_TLBI, 950);
    while (model.pending_count() + request_credits < ENTRIES && request_queue.size() > 0)
      @(negedge mesh_clk);
    full = accept_cycles.size() - first;
    wait_sent();
    $display("unicast: tracker filled at request %0d", full);
    if (full > 300 - 16)
      bench_fail($sformatf("the tracker filled only at request %0d of the unicast stream", full));
    unicast = real'(accept_cycles[first + 900] - accept_cycles[first + 300]) / 600.0;
    $display("FIGURE unicast_cycles_per_op %0.2f", unicast);
    drain();

    // capacities stated for the block, with one part in fifty for the measurement
    if (ingress > 1.02)
      bench_fail($sformatf("ingress takes %0.2f mesh cycles per operation", ingress));
    if (broadcast > half * 1.02)
      bench_fail($sformatf("broadcast takes %0.2f link cycles at full rate", broadcast));
    if (broadcast_moved > half * 1.02)
      bench_fail($sformatf("broadcast takes %0.2f link cycles at full rate with target %0d slowest", broadcast_moved,
                           slowest));
    // Every place is held for the round trip plus the own time, and no place
    // can be released before its round trip. The window spans whole turns of
    // the queue, so one part in fifty only has to cover an own time in this
    // stream above the one measured with staggered round trips.
    if (broadcast_slow > slow_expected * 1.02)
      bench_fail($sformatf("broadcast takes %0.2f link cycles at twice the bound, expected %0.2f", broadcast_slow,
                           slow_expected));
    if (broadcast_slow < 2.0 * bound / QUEUE_DEPTH)
      bench_fail($sformatf("broadcast takes %0.2f link cycles at twice the bound, faster than its queues allow",
                           broadcast_slow));
    if (unicast > 2.0 * 1.02)
      bench_fail($sformatf("unicast takes %0.2f mesh cycles per operation", unicast));
  endtask

  // random mixed traffic
  task automatic test_random();
    bit running = 1;
    reset_all();
    set_enable(target_mask_t'(rng.next()) & all_targets() | first_of_each_port(1));
    set_compute(target_mask_t'(rng.next()) & all_targets());
    for (int t = 0; t < targets; t++)
      set_round_trip(t, rng.range(8, 160));
    partner[0].credit_percent = rng.range(50, 100);
    partner[1].credit_percent = rng.range(50, 100);
    response_percent = rng.range(40, 100);
    for (int k = 0; k < 5; k++) begin
      int t = rng.below(targets);
      set_gap(t, rng.range(0, 12), rng.range(4, 30));
      set_rule(t, 0, 0, rng.range(2, 8), rng.range(20, 80));
      set_rule(t, 1, 1, rng.range(1, 4), rng.range(40, 120));
    end
    limit_written_at = $realtime;

    fork
      begin
        for (int chunk = 0; chunk < 14; chunk++) begin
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
        mesh_wait(rng.range(250, 600));
        if (rng.chance(60))
          set_enable(target_mask_t'(rng.next()) & all_targets() | target_mask_t'(1) << rng.below(targets));
        else
          set_compute(target_mask_t'(rng.next()) & all_targets());
      end
      while (running) begin
        int t = rng.below(targets);
        int value = rng.below(4);
        mesh_wait(rng.range(100, 300));
        partner[t / half].report_status(t, value);
        if (value >= STATUS_BUSY) begin
          mesh_wait(rng.range(50, 300));
          partner[t / half].report_status(t, STATUS_READY);
        end
      end
    join
    for (int t = 0; t < targets; t++)
      partner[t / half].report_status(t, STATUS_READY);
    drain(40000.0);
    clear_irq(7'h10);
  endtask

  // TLBIs with a SYNC first and then every spacing operations
  task automatic send_with_syncs(int count, int spacing);
    for (int i = 0; i < count; i++)
      void'(request(i % spacing == 0 ? OP_SYNC : OP_TLBI));
  endtask

  function automatic void expect_syncs_replayed(int p, int earlier, string where);
    if (partner[p].syncs_replayed == earlier)
      bench_fail($sformatf("no SYNC replayed on port %0d in %s", p, where));
  endfunction

  // link-level retry
  task automatic test_retry();
    int previous;
    int timed;
    int first;
    int syncs;
    bit [7:0] released;
    reset_all();
    set_enable(all_targets());
    all_round_trips(30);

    // One retry on each port, replay timed from the pins. Port 1 retries from
    // its first flit, a SYNC. Port 0 retries from the third last flit of the
    // second operation, so that its replay runs from a TLBI into a SYNC.
    partner[0].corrupt(8'(2 * half - 3), 0, 2, 0);
    partner[1].corrupt(0, 1, 5, 0);
    send_with_syncs(40, 2);
    drain();
    if (partner[0].replays_done < 1 || partner[1].replays_done < 1)
      bench_fail("a retry was not replayed");
    expect_syncs_replayed(0, 0, "the first retry");
    expect_syncs_replayed(1, 0, "the first retry");

    // retry during a replay, placed as above and then four flits on, so that
    // both replays hold TLBIs and SYNCs
    previous = partner[0].retries_sent;
    syncs = partner[0].syncs_replayed;
    partner[0].corrupt(partner[0].next_new + 8'(2 * half - 3), 0, 14, 0);
    send_with_syncs(60, 2);
    while (partner[0].retries_sent == previous)
      @(negedge link_clk);
    partner[0].corrupt(partner[0].retry_lseq + 8'd4, 0, 1, 0);
    while (partner[0].retries_sent < previous + 2)
      @(negedge link_clk);
    expect_syncs_replayed(0, syncs, "the replay cut short by a second retry");
    syncs = partner[0].syncs_replayed;
    drain();
    expect_syncs_replayed(0, syncs, "the replay after a retry during a replay");

    // A replay with one transmit credit at a time, its first flit rejected
    // again 1 to 6 link cycles after it arrives. The offsets cover a whole
    // credit turn, so one request meets the old replay's next flit ready with
    // the one credit held for it.
    partner[0].credit_limit = 1;
    timed = partner[0].retries_timed;
    previous = partner[0].retries_sent;
    partner[0].corrupt(partner[0].next_new + 8'd2, 0, 30, 0);
    send(OP_TLBI, 2);
    while (partner[0].retries_sent == previous)
      @(negedge link_clk);
    for (int offset = 1; offset <= 6; offset++) begin
      previous = partner[0].retries_sent;
      partner[0].corrupt(partner[0].retry_lseq, 0, offset, 0);
      while (partner[0].retries_sent == previous)
        @(negedge link_clk);
    end
    partner[0].credit_limit = 15;
    drain();
    $display("retry: %0d of 7 retries with one credit found it held", partner[0].retries_timed - timed);
    if (partner[0].retries_timed == timed)
      bench_fail("no retry during the replay found a transmit credit held");

    // 255 flits outstanding, then a retry from as early in the window as the
    // target queues allow: flits from the corrupted one on are discarded and
    // keep their queue places, and at 12 targets the queues of a port hold 192
    link_wait(20);
    if (partner[0].unacked != 0)
      bench_fail("link acknowledgments did not drain");
    previous = partner[0].retries_sent;
    syncs = partner[0].syncs_replayed;
    first = 256 - half * QUEUE_DEPTH + half;
    if (first < 0)
      first = 0;
    partner[0].hold_link_ack = 1;
    partner[0].unacked_max = 0;
    partner[0].corrupt(partner[0].next_new + 8'(first), 0, 100, 60);

    // Only every tenth operation is a SYNC. A SYNC among the discarded flits
    // keeps its sync slot until the replay, and with all four slots taken
    // fanout stops before the window is full.
    send_with_syncs(256 / half + 40, 10);
    while (partner[0].retries_sent == previous)
      @(negedge link_clk);
    if (partner[0].unacked_max != 255)
      bench_fail($sformatf("link tx stopped at %0d unacknowledged flits, 255 allowed", partner[0].unacked_max));
    previous = partner[0].replays_done;
    while (partner[0].replays_done == previous)
      @(negedge link_clk);
    expect_syncs_replayed(0, syncs, "the replay of 255 flits");
    partner[0].hold_link_ack = 0;
    drain();

    // acknowledgment outside the window
    link_wait(20);
    partner[1].injections.push_back({28'd0, partner[1].window_base - 8'd3, 1'b0, 1'b1, 26'd0});
    model.irq_expected[IRQ_LINK_ERROR1] = 1;
    link_wait(40);
    check_irq();
    clear_irq(7'h08);

    // a TLBI and a SYNC, a retry from the SYNC, then an acknowledgment of the
    // TLBI: the retry already released it, so the acknowledgment is a link error
    set_enable(target_mask_t'(1));
    link_wait(20);
    previous = partner[0].retries_sent;
    syncs = partner[0].syncs_replayed;
    partner[0].hold_link_ack = 1;
    partner[0].corrupt(partner[0].next_new + 8'd1, 0, 2, 0);
    send(OP_TLBI, 1);
    send(OP_SYNC, 1);
    while (partner[0].retries_sent == previous)
      @(negedge link_clk);
    released = partner[0].retry_lseq - 8'd1;
    partner[0].injections.push_back({28'd0, released, 1'b0, 1'b1, 26'd0});
    model.irq_expected[IRQ_LINK_ERROR0] = 1;
    partner[0].hold_link_ack = 0;
    drain();
    expect_syncs_replayed(0, syncs, "the replay of one SYNC");
    check_irq();
    clear_irq(7'h04);
    $display("retry: %0d retries, %0d and %0d SYNC flits replayed, longest replay start %0d and %0d link cycles",
             partner[0].retries_sent + partner[1].retries_sent, partner[0].syncs_replayed, partner[1].syncs_replayed,
             partner[0].retry_latency_max, partner[1].retry_latency_max);
  endtask

  // transmit credits withheld on both ports until the proxy has spent the
  // ones it holds, then further broadcasts that wait in the FIFOs
  task automatic stall_transmit(int waiting);
    partner[0].credit_limit = 0;
    partner[1].credit_limit = 0;
    send(OP_TLBI, 15 / half + 1);
    while (partner[0].credits_held > 0 || partner[1].credits_held > 0)
      @(negedge link_clk);
    send(OP_TLBI, waiting);
    mesh_wait(100);
  endtask

  // mesh reset alone in mid-traffic
  task automatic test_reset_mesh();
    bit [31:0] rdata;
    bit error;
    int base;
    int tag;
    reset_all();
    set_enable(all_targets());
    set_compute(first_of_each_port(half / 2));
    all_round_trips(60);
    for (int i = 0; i < 160; i++)
      void'(request(i % 7 == 6 ? OP_SYNC : (i % 3 == 1 ? OP_PICI : OP_TLBI)));
    while (model.accepted < 60)
      @(negedge mesh_clk);
    hold_acks(1, 1);
    hold_acks(half + 1, 1);
    mesh_reset_pulse(20);

    // first cycle after the reset ends: old acknowledgments on the link, a
    // register access, and the first request on the first credit
    fork
      begin
        @(negedge link_clk);
        hold_acks(1, 0);
        hold_acks(half + 1, 0);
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
    set_enable(all_targets());
    set_compute(first_of_each_port(half / 2));
    send(OP_TLBI, 40);
    send(OP_SYNC, 1);
    drain();
    reg_expect(REG_OPS_ACCEPTED, 32'(model.accepted - model.accepted_base));
    reg_expect(REG_OPS_COMPLETED, 32'(model.completed - model.completed_base));

    // two mesh resets with an acknowledgment of target 0 in flight: the held
    // acknowledgment comes back between them, and the second reset waits for
    // the drain as the far end must
    set_enable(target_mask_t'(1));
    hold_acks(0, 1);
    base = partner[0].flits_to[0];
    void'(request(OP_TLBI));
    while (partner[0].flits_to[0] < base + 1)
      @(negedge link_clk);
    mesh_reset_pulse(8);
    hold_acks(0, 0);
    mesh_reset_pulse(8);
    do
      ahb_access(0, REG_ID, '0, 3'd2, rdata, error);
    while (error);
    set_enable(target_mask_t'(1));
    tag = request(OP_TLBI);
    wait_completed(tag);
    drain();

    // Mesh and link resets overlapping, in every order of falls and rises. A
    // TLBI has left for a target with seq 0 before them and its acknowledgment
    // is held. The TLBI after them leaves with seq 0 again, so only the epoch
    // can tell the held acknowledgment from its own. Each case takes a target
    // that has had nothing since the last mesh reset.
    all_round_trips(20);
    for (int order = 0; order < 4; order++) begin
      int target = (order % 2) * half + order / 2 + 1;
      dvmp_link_partner far = partner[target / half];
      bit old_epoch;
      wait_mesh_reset_drain();
      set_enable(target_mask_t'(1) << target);
      hold_acks(target, 1);
      void'(request(OP_TLBI));
      while (far.ack_seq[target].size() == 0)
        @(negedge link_clk);
      if (far.ack_seq[target][0] != 0)
        bench_fail($sformatf("TLBI before the resets left for target %0d with seq %0d, not 0", target,
                             far.ack_seq[target][0]));
      old_epoch = far.ack_epoch[target][0];
      link_wait(10);
      overlapped_reset(order < 2, order % 2 == 0);
      link_wait(30);
      partner[0].paused = 0;
      partner[1].paused = 0;
      do
        ahb_access(0, REG_ID, '0, 3'd2, rdata, error);
      while (error);
      set_enable(target_mask_t'(1) << target);
      stale_epoch = old_epoch;
      fresh_seen = 0;
      fresh_tag = request(OP_TLBI);
      while (!fresh_seen || far.ack_seq[target].size() < 2)
        @(negedge link_clk);
      if (fresh_flit[12:7] != 0)
        bench_fail($sformatf("TLBI after the resets left for target %0d with seq %0d, not 0", target, fresh_flit[12:7]));
      far.release_oldest(target);
      mesh_wait(40);
      if (op_of(fresh_tag).completed)
        bench_fail($sformatf("%s completed on the acknowledgment held from before the resets (order %0d)",
                             op_text(fresh_tag), order));
      hold_acks(target, 0);
      wait_completed(fresh_tag);
      fresh_tag = -1;
    end
    drain();

    // a reset with flits waiting in both transmit FIFOs, and traffic at once
    // after it
    set_enable(all_targets());
    stall_transmit(8);
    mesh_reset_pulse(8);
    partner[0].credit_limit = 15;
    partner[1].credit_limit = 15;
    do
      ahb_access(0, REG_ID, '0, 3'd2, rdata, error);
    while (error);
    set_enable(all_targets());
    send(OP_TLBI, 10);
    send(OP_SYNC, 1);
    drain();
    check_irq();
  endtask

  // link reset alone in mid-traffic
  task automatic test_reset_link();
    bit [31:0] rdata;
    int t;
    int base;
    real nominal;
    reset_all();
    set_enable(all_targets());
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
        if (rdata != 32'(all_targets()))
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

    // a reset with flits waiting in both transmit FIFOs: nothing but the
    // resend of unacknowledged operations may leave after it
    stall_transmit(8);
    link_reset_pulse(4);
    partner[0].credit_limit = 15;
    partner[1].credit_limit = 15;
    link_wait(30);
    partner[0].paused = 0;
    partner[1].paused = 0;
    send(OP_TLBI, 6);
    send(OP_SYNC, 1);
    drain();

    // The same twice with the mesh clock at a third of its rate. The mesh side
    // empties its FIFO side by moving its write pointer back, and that pointer
    // then reaches link tx several link cycles after the handshake
    // acknowledgment, as a synchronizer that resolves late can make it do at
    // full rate. Link tx must not read the discarded entries in between.
    nominal = mesh_period;
    mesh_period = 3.0 * nominal;
    for (int k = 0; k < 2; k++) begin
      stall_transmit(8);
      link_reset_pulse(4);
      partner[0].credit_limit = 15;
      partner[1].credit_limit = 15;
      link_wait(30);
      partner[0].paused = 0;
      partner[1].paused = 0;
      send(OP_TLBI, 6);
      send(OP_SYNC, 1);
      drain();
    end
    mesh_period = nominal;
  endtask

  // fabric reset alone in mid-traffic
  task automatic test_reset_fab();
    bit [31:0] rdata;
    bit error;
    bit [31:0] enable_value;
    reset_all();
    set_enable(all_targets());
    set_compute(first_of_each_port(half / 2));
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

    // first cycle after the reset ends: held with wait states, then carried out
    ahb_access(0, REG_ID, '0, 3'd2, rdata, error);
    if (error || rdata != 32'h4456_4D50)
      bench_fail($sformatf("ID read %08h (error %0d) in the first cycle after fabric reset", rdata, error));
    reg_read(REG_IRQ_ENABLE, rdata);
    if (rdata != 0 && rdata != 32'h10)
      bench_fail($sformatf("IRQ_ENABLE %08h after a write cut by fabric reset", rdata));
    reg_read(REG_TARGET_ENABLE, enable_value);
    if (enable_value != 32'(all_targets()))
      bench_fail($sformatf("TARGET_ENABLE %08h after fabric reset", enable_value));
    reg_write(REG_IRQ_ENABLE, 0);
    drain();
    reg_expect(REG_OPS_ACCEPTED, 32'(model.accepted));
    reg_expect(REG_OPS_COMPLETED, 32'(model.completed));
  endtask

  // acknowledge position never ahead of the send position
  task automatic check_queue_order(int t);
    bit [31:0] data;
    reg_read(reg_queue_status(t), data);
    if (6'(data[13:8] - data[21:16]) >= 6'd32)
      bench_fail($sformatf("QUEUE_STATUS(%0d) %08h: acknowledge position ahead of the send position", t, data));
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
    set_enable(all_targets());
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
    set_enable(all_targets());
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
    other = partner[1].flits_to[half + 4];
    send(OP_TLBI, 2);
    while (partner[0].flits_to[2] < base + 2)
      @(negedge link_clk);
    partner[0].report_status(2, STATUS_BUSY);
    link_wait(20);
    send(OP_TLBI, 1);
    send(OP_SYNC, 1);
    while (partner[1].flits_to[half + 4] < other + 4)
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

    // late acknowledgments after a link reset, returned in order before the
    // resend can leave: both are counted, the resent flits keep their numbers
    // and their second acknowledgments are dropped as repeats
    set_enable(target_mask_t'(1));
    hold_acks(0, 1);
    base = partner[0].flits_to[0];
    send(OP_TLBI, 2);
    while (partner[0].flits_to[0] < base + 2)
      @(negedge link_clk);
    link_wait(20);
    link_reset_pulse(8);
    link_wait(30);
    partner[0].credit_limit = 0;
    partner[0].paused = 0;
    partner[1].paused = 0;
    hold_acks(0, 0);
    link_wait(10);
    check_queue_order(0);
    mesh_wait(60);
    check_queue_order(0);
    reg_read(reg_queue_status(0), rdata);
    if (rdata[29:24] != 6'(model.expected[0]))
      bench_fail($sformatf("late acknowledgments after a link reset not counted: count %0d, expected %0d",
                           rdata[29:24], model.expected[0]));
    partner[0].credit_limit = 15;
    link_wait(10);
    check_queue_order(0);
    drain();
    check_queue_order(0);
    set_enable(all_targets());

    // repeated acknowledgments of every target of port 0
    for (int t = 0; t < half; t++)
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
    partner[0].injections.push_back({51'd0, model.epoch[0], seq, 5'd4, 1'b1});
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
    partner[1].injections.push_back({51'd0, model.epoch[1], seq, 5'd3, 1'b1});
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
    partner[0].pop_ack(5);
    link_wait(30);
    hold_acks(5, 0);
    drain();
    check_irq();
    clear_irq(7'h01);
    reg_write(REG_IRQ_ENABLE, 0);
  endtask

  // A target is flushed again only after the traffic from before its previous
  // flush has drained. 64 link cycles cover the flits still inside the proxy.
  bit flushed_before[MAX_TARGETS];
  int unsigned flush_link_cycle[MAX_TARGETS];

  task automatic flush_target(int t);
    bit [31:0] data;
    real start = $realtime;
    dvmp_link_partner far = partner[t / half];
    if (flushed_before[t])
      while (far.cycle < flush_link_cycle[t] + far.round_trip[t] + 64 || far.holds_ack_from(t, flush_link_cycle[t] + 64)) begin
        @(negedge link_clk);
        if ($realtime - start > 5000.0)
          bench_fail($sformatf("second flush of target %0d would come before its earlier traffic drained", t));
      end
    start = $realtime;
    model.flush_start(t, $realtime);
    reg_write(REG_FLUSH, 32'(1 << t));
    do begin
      reg_read(REG_FLUSH, data);
      if ($realtime - start > 5000.0)
        bench_fail($sformatf("flush of target %0d did not complete", t));
    end while (data[t] && !finished);
    model.flush_done(t, $realtime);
    flushed_before[t] = 1;
    flush_link_cycle[t] = far.cycle;
  endtask

  // disable and flush
  task automatic test_flush();
    int op_tag;
    int sync_tag;
    int base;
    int tag;
    int silent;
    bit [31:0] count_before;
    bit [31:0] count_after;
    dvmp_op sync_op;
    reset_all();
    set_enable(all_targets());
    all_round_trips(30);

    // a target disabled while O waits in its queue, then a sync
    silent = half + 3;
    partner[1].report_status(silent, STATUS_BUSY);
    link_wait(30);
    op_tag = request(OP_TLBI);
    mesh_wait(300);
    set_enable(all_targets() & ~(target_mask_t'(1) << silent));
    sync_tag = request(OP_SYNC);
    mesh_wait(400);
    if (op_of(sync_tag).completed)
      bench_fail($sformatf("SYNC completed while target %0d still held an older operation", silent));
    partner[1].report_status(silent, STATUS_READY);
    wait_completed(sync_tag);
    sync_op = op_of(sync_tag);
    if (!sync_op.sent[silent])
      bench_fail($sformatf("SYNC was not sent to disabled target %0d with a waiting operation", silent));
    drain();
    set_enable(all_targets());

    // target 4 stops answering and is flushed, then answers again
    hold_acks(4, 1);
    base = partner[0].flits_to[4];
    send(OP_TLBI, 10);
    sync_tag = request(OP_SYNC);
    while (partner[0].flits_to[4] < base + 11)
      @(negedge link_clk);
    mesh_wait(300);
    if (op_of(sync_tag).completed)
      bench_fail("SYNC completed while target 4 had not answered");
    flush_target(4);
    wait_completed(sync_tag);
    while (model.pending_count() > 0)
      @(negedge mesh_clk);
    hold_acks(4, 0);
    link_wait(60);
    send(OP_TLBI, 20);
    send(OP_SYNC, 1);
    drain();

    // a sync queued while the target is being flushed
    hold_acks(4, 1);
    base = partner[0].flits_to[4];
    send(OP_TLBI, 5);
    while (partner[0].flits_to[4] < base + 5)
      @(negedge link_clk);
    fork
      flush_target(4);
      begin
        mesh_wait(4);
        sync_tag = request(OP_SYNC);
      end
    join
    hold_acks(4, 0);
    wait_completed(sync_tag);
    drain();

    // flush with its acknowledgment held: the late acknowledgment is dropped
    // and does not move the count, and the second flush waits for the drain
    set_enable(target_mask_t'(1 << 1));
    hold_acks(1, 1);
    base = partner[0].flits_to[1];
    tag = request(OP_TLBI);
    while (partner[0].flits_to[1] < base + 1)
      @(negedge link_clk);
    flush_target(1);
    wait_completed(tag);
    reg_read(reg_queue_status(1), count_before);
    hold_acks(1, 0);
    while (partner[0].pending_acks() > 0)
      @(negedge link_clk);
    link_wait(20);
    reg_read(reg_queue_status(1), count_after);
    if (count_after[29:24] != count_before[29:24])
      bench_fail($sformatf("late acknowledgment after a flush moved the count of target 1 from %0d to %0d",
                           count_before[29:24], count_after[29:24]));
    check_irq();
    flush_target(1);
    set_enable(all_targets());
    send(OP_TLBI, 4);
    send(OP_SYNC, 1);
    drain();

    // a flush of a target with an empty queue
    flush_target(targets - 1);
    send(OP_TLBI, 10);
    drain();
  endtask

  // operations with nothing to send
  task automatic test_empty_sets();
    int tag;
    int compute;
    int plain;
    bit [31:0] data;
    reset_all();
    all_round_trips(20);

    tag = request(OP_TLBI);
    wait_completed(tag);
    tag = request(OP_SYNC);
    wait_completed(tag);

    set_enable(all_targets());
    set_compute('0);
    tag = request(OP_PICI);
    wait_completed(tag);
    send(OP_VICI, 1);
    send(OP_BPI, 1);
    drain();

    set_enable('0);
    tag = request(OP_SYNC);
    wait_completed(tag);

    set_enable(all_targets());
    set_compute(all_targets());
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

    // Target sets by class on one port: target half + 1 is a compute target
    // and takes every operation, target half + 2 takes the TLBIs only. Every
    // spacing-th operation is a TLBI, with 32 TLBIs for each spacing from 2 to
    // 6, sent four TLBIs at a time into an idle proxy. Both targets answer
    // within four link cycles, so each TLBI finds the second target's queue
    // empty while the first has BPIs waiting, and each of its queue places is
    // used again 32 TLBIs later, by the next spacing.
    compute = half + 1;
    plain = half + 2;
    set_enable(target_mask_t'(1) << compute | target_mask_t'(1) << plain);
    set_compute(target_mask_t'(1) << compute);
    set_round_trip(compute, 2);
    set_round_trip(plain, 4);
    mesh_wait(4);
    for (int t = 0; t < MAX_TARGETS; t++) begin
      due_tags[t].delete();
      due_seq[t] = -1;
    end
    order_check = 1;
    for (int spacing = 2; spacing <= 6; spacing++)
      for (int i = 0; i < 32 * spacing; i++) begin
        bit broadcast = i % spacing == spacing - 1;
        tag = request(broadcast ? OP_TLBI : OP_BPI);
        due_tags[compute].push_back(tag);
        if (broadcast)
          due_tags[plain].push_back(tag);
        if (i % (4 * spacing) == 4 * spacing - 1) begin
          wait_sent();
          mesh_wait(40);
        end
      end
    drain();
    order_check = 0;
    foreach (due_tags[t])
      if (due_tags[t].size() > 0)
        bench_fail($sformatf("target %0d never received %s", t, op_text(due_tags[t][0])));
  endtask

  // The window counts a flit from the time the mesh domain sees it sent, so a
  // waiting flit reaches the port up to one crossing round trip after the
  // oldest flit of the full window has aged out at the pins.
  int window_slack = 24;

  task automatic check_window_pacing(int t, int n, int w, int count);
    int last = flit_times[t].size() - 1;
    real spread;
    real longest = 0.0;
    if (flit_times[t].size() < count) begin
      bench_fail($sformatf("target %0d got %0d flits, %0d expected", t, flit_times[t].size(), count));
      return;
    end
    for (int k = last - count + 1 + n; k <= last; k++) begin
      spread = flit_times[t][k] - flit_times[t][k - n];
      if (spread > longest)
        longest = spread;
      if (spread > (w + window_slack) * mesh_period)
        bench_fail($sformatf("target %0d: flit waited %0.3f ns behind the flit %0d before it, rule %0d in %0d", t,
                             spread, n, n, w));
    end
    $display("throttle: target %0d, %0d flits in %0.3f ns under %0d in %0d, longest wait %0.3f ns", t, count,
             flit_times[t][last] - flit_times[t][last - count + 1], n, w, longest);
  endtask

  // unicasts to one target, timed at its port from the 20th flit to the 80th
  task automatic check_unicast_rate(int t);
    dvmp_link_partner far = partner[t / half];
    int base = far.flits_to[t];
    real first;
    real rate;
    set_compute(target_mask_t'(1) << t);
    send(OP_BPI, 90);
    while (far.flits_to[t] < base + 20)
      @(negedge link_clk);
    first = $realtime;
    while (far.flits_to[t] < base + 80)
      @(negedge link_clk);
    rate = ($realtime - first) / 60.0 / mesh_period;
    drain();
    $display("throttle: unicasts to target %0d at %0.3f mesh cycles each under the loose rules", t, rate);
    if (rate > 2.0 * 1.02)
      bench_fail($sformatf("unicasts to target %0d take %0.3f mesh cycles each under rules they cannot fill", t, rate));
  endtask

  // limiters, credit stall and busy
  task automatic test_throttle();
    real start;
    int low;
    int high;
    reset_all();
    all_round_trips(20);

    // target 3 in warning with a 40-cycle gap while port 0 has no transmit credit
    set_enable(port_targets(0));
    set_gap(3, 0, 40);
    partner[0].report_status(3, STATUS_WARNING);
    link_wait(60);
    partner[0].credit_limit = 0;
    send(OP_TLBI, 15 / half + 1);
    while (partner[0].credits_held > 0)
      @(negedge link_clk);
    set_enable(target_mask_t'(1 << 3));
    send(OP_TLBI, 6);
    link_wait(300);
    partner[0].credit_limit = 15;
    drain();
    partner[0].report_status(3, STATUS_READY);
    set_gap(3, 0, 0);

    // the last target of port 0 with a gap of 10 behind entries for the whole port
    set_enable(port_targets(0));
    set_gap(half - 1, 10, 10);
    link_wait(60);
    send(OP_TLBI, 30);
    drain();
    set_gap(half - 1, 0, 0);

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

    // a full window on one target of each port, normal rule on port 0 and
    // reduced rule on port 1: no window of 40 holds a third flit, and each
    // waiting flit leaves once the oldest one in its window has aged out
    low = 2;
    high = half + 1;
    set_enable(target_mask_t'(1) << low | target_mask_t'(1) << high);
    set_rule(low, 0, 0, 2, 40);
    set_rule(high, 0, 1, 2, 40);
    partner[1].report_status(high, STATUS_WARNING);
    link_wait(60);
    send(OP_TLBI, 12);
    drain();
    check_window_pacing(low, 2, 40, 12);
    check_window_pacing(high, 2, 40, 12);
    partner[1].report_status(high, STATUS_READY);
    set_rule(low, 0, 0, 0, 0);
    set_rule(high, 0, 1, 0, 0);

    // busy stops new flits
    set_enable(all_targets());
    send(OP_TLBI, 60);
    mesh_wait(100);
    partner[0].report_status(2, STATUS_BUSY);
    partner[1].report_status(targets - 2, STATUS_BUSY);
    mesh_wait(600);
    partner[0].report_status(2, STATUS_READY);
    partner[1].report_status(targets - 2, STATUS_READY);
    drain();

    // Every rule of every target allows eight flits in flight within a window
    // of one cycle. A unicast stream at one per two mesh cycles keeps fewer in
    // flight, so each target must still take its unicasts at that rate.
    for (int t = 0; t < targets; t++)
      for (int i = 0; i < 3; i++)
        set_rule(t, i, 0, 8, 1);
    for (int t = 0; t < targets; t++)
      check_unicast_rate(t);
  endtask

  // The completion of a SYNC leaves at most 16 mesh cycles after the receive
  // flit with its last acknowledgment is at the link port, plus one for each
  // completion that leaves ahead of it. The flit is driven on the rising edge
  // half a period before the bench samples it.
  task automatic check_sync_bound(int tag);
    dvmp_op op = op_of(tag);
    int between = 0;
    real leaves = op.completed_at - mesh_period / 2.0;
    real limit;
    foreach (completion_times[k])
      if (completion_times[k] > op.last_ack_time && completion_times[k] < op.completed_at)
        between++;
    limit = (16 + between) * mesh_period;
    if (leaves - op.last_ack_time > limit)
      bench_fail($sformatf("SYNC %s completed %0.3f ns after its last acknowledgment, bound %0.3f ns", op.name(),
                           leaves - op.last_ack_time, limit));
    if (!finished)
      $display("sync: %s completed %0.3f ns after its last acknowledgment (bound %0.3f ns)", op.name(),
               leaves - op.last_ack_time, limit);
  endtask

  task automatic test_sync();
    int unicast[MAX_TARGETS];
    int syncs[SYNC_SLOTS];
    int offsets[4] = '{0, 1, -1, 3};
    int pair;
    int sync_tag;
    int tag;
    int odd;
    dvmp_op op;
    real release_time;
    reset_all();
    all_round_trips(20);

    // unicasts to every target, then a sync, and all acknowledgments at once,
    // two to a receive flit on each port; an unsupported request after each
    // unicast keeps the unicasts on even entries while the free list hands
    // entries out in order
    for (int t = 0; t < targets; t++)
      hold_acks(t, 1);
    for (int t = 0; t < targets; t++) begin
      set_enable(target_mask_t'(1) << t);
      unicast[t] = request(OP_TLBI);
      void'(request(4'hE));
      wait_sent();
    end
    set_enable(all_targets());
    sync_tag = request(OP_SYNC);
    while (op_of(sync_tag) == null || op_of(sync_tag).sent != all_targets())
      @(negedge mesh_clk);
    link_wait(40);
    for (int t = 0; t < targets; t++)
      hold_acks(t, 0);
    link_wait(half + 1);
    if (partner[0].pending_acks() > 0 || partner[1].pending_acks() > 0)
      bench_fail($sformatf("the %0d acknowledgments took more than %0d receive flits per port", 2 * targets, half));
    wait_completed(sync_tag);
    drain();
    check_sync_bound(sync_tag);
    odd = 0;
    for (int t = 0; t < targets; t++)
      odd += op_of(unicast[t]).entry & 1;
    $display("sync: %0d of the %0d unicasts used odd entries", odd, targets);

    // one target acknowledges T and S in consecutive link cycles
    for (int t = 0; t < targets; t++)
      hold_acks(t, 1);
    void'(request(OP_TLBI));
    sync_tag = request(OP_SYNC);
    while (op_of(sync_tag) == null || op_of(sync_tag).sent != all_targets())
      @(negedge mesh_clk);
    link_wait(40);
    for (int t = 0; t < targets; t++)
      if (t != 4)
        hold_acks(t, 0);
    link_wait(60);
    hold_acks(4, 0);
    wait_completed(sync_tag);
    check_sync_bound(sync_tag);
    drain();

    // completions withheld: retirement must not wait for them, and once credits
    // return the SYNC leaves within the same bound, counted from the release
    response_hold = 1;
    send(4'hE, 20);
    while (response_credits > 0)
      @(negedge mesh_clk);
    send(OP_TLBI, 6);
    sync_tag = request(OP_SYNC);
    while (op_of(sync_tag) == null || op_of(sync_tag).acked != all_targets())
      @(negedge mesh_clk);
    mesh_wait(200);
    release_time = $realtime;
    response_hold = 0;
    wait_completed(sync_tag);
    op = op_of(sync_tag);
    if (op.completed_at - mesh_period / 2.0 - release_time > (16 + 26) * mesh_period)
      bench_fail($sformatf("SYNC completion %0.3f ns after completion credits returned", op.completed_at - release_time));
    drain();

    // Entries stay allocated until their completions leave. The operations
    // go to every target, to half of them or to none, in random order, so
    // each entry's pending count must come from its own target set.
    set_compute(first_of_each_port(half / 2));
    response_hold = 1;
    while (response_credits > 0) begin
      void'(request(4'hE));
      mesh_wait(2);
    end
    for (int i = 0; i < 300; i++) begin
      int pick = rng.below(3);
      void'(request(pick == 0 ? OP_TLBI : (pick == 1 ? OP_PICI : 4'hE)));
    end
    mesh_wait(1000);
    if (model.pending_count() != ENTRIES)
      bench_fail($sformatf("%0d requests held with completions withheld, %0d entries", model.pending_count(), ENTRIES));
    response_hold = 0;
    drain();
    reg_expect(REG_TRACKER_STATUS, 32'h0001_0100, 32'h0001_01FF);
    set_compute('0);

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

    // allocations in the cycle after a pop: targets 0 and 1 acknowledge each
    // operation in one receive flit, and requests come one a cycle
    set_enable(target_mask_t'(3));
    set_round_trip(0, 31);
    set_round_trip(1, 30);
    for (int i = 0; i < 120; i++)
      void'(request(i % 3 == 2 ? OP_SYNC : OP_TLBI));
    drain();
    reg_expect(REG_TRACKER_STATUS, 32'h0001_0100, 32'h0001_01FF);

    // the same on port 1, with the second acknowledgment of each operation in
    // the same link cycle or one to three link cycles after the first
    pair = half + 2;
    set_enable(target_mask_t'(3) << pair);
    foreach (offsets[k]) begin
      set_round_trip(pair, 30 + (offsets[k] < 0 ? -offsets[k] : 0));
      set_round_trip(pair + 1, 30 + (offsets[k] > 0 ? offsets[k] : 0));
      for (int i = 0; i < 60; i++)
        void'(request(i % 3 == 2 ? OP_SYNC : OP_TLBI));
      drain();
    end
    reg_expect(REG_TRACKER_STATUS, 32'h0001_0100, 32'h0001_01FF);
    reg_expect(REG_OPS_COMPLETED, 32'(model.completed));

    // Four SYNCs fill the four slots. Every target acknowledges a SYNC's older
    // operation and the SYNC, except one target that stops after the older
    // operation: the SYNC must wait for it. Each target takes that place once.
    set_enable(all_targets());
    all_round_trips(20);
    for (int last = 0; last < targets; last++) begin
      for (int t = 0; t < targets; t++)
        hold_acks(t, 1);
      for (int k = 0; k < SYNC_SLOTS; k++) begin
        void'(request(OP_TLBI));
        syncs[k] = request(OP_SYNC);
      end
      while (op_of(syncs[SYNC_SLOTS - 1]) == null || op_of(syncs[SYNC_SLOTS - 1]).sent != all_targets())
        @(negedge mesh_clk);
      link_wait(40);
      for (int k = 0; k < SYNC_SLOTS; k++) begin
        for (int t = 0; t < targets; t++) begin
          partner[t / half].release_oldest(t);
          if (t != last)
            partner[t / half].release_oldest(t);
        end
        mesh_wait(40);
        if (op_of(syncs[k]).completed)
          bench_fail($sformatf("SYNC %s completed before target %0d acknowledged it", op_of(syncs[k]).name(), last));
        partner[last / half].release_oldest(last);
        wait_completed(syncs[k]);
      end
      for (int t = 0; t < targets; t++)
        hold_acks(t, 0);
    end
    drain();
    reg_expect(REG_TRACKER_STATUS, 32'h0001_0100, 32'h0001_01FF);
  endtask

  // diagnosis reads of one entry: one capture serves the four ENTRY registers
  task automatic check_entry_capture(int first_entry);
    int tag;
    int entry = -1;
    int candidates[$];
    bit tried[ENTRIES];
    dvmp_op op;
    bit [31:0] data;
    target_mask_t others = all_targets() & ~target_mask_t'(6);

    hold_acks(1, 1);
    hold_acks(2, 1);
    tag = request(OP_TLBI);
    while (op_of(tag) == null || (op_of(tag).acked & others) != others || op_of(tag).sent != all_targets())
      @(negedge mesh_clk);
    mesh_wait(40);
    op = op_of(tag);

    // The entry is found by its IDs, each read from a capture started by a
    // state read. The free list order is not specified, so the entry that the
    // first request took after the previous reset is tried first.
    candidates = recent_entries;
    candidates.push_front(first_entry);
    for (int k = 0; k < 32; k++)
      candidates.push_back((op.index - 8 + k) & 8'hFF);
    foreach (candidates[k]) begin
      int e = candidates[k];
      if (entry >= 0)
        break;
      if (tried[e])
        continue;
      tried[e] = 1;
      reg_write(REG_ENTRY_SELECT, e);
      reg_read(REG_ENTRY_STATE, data);
      if (data[1:0] != 1)
        continue;
      reg_read(REG_ENTRY_IDS, data);
      if (data[22:0] == {op.src_id, op.txn_id})
        entry = e;
    end
    if (entry < 0) begin
      bench_fail($sformatf("none of %0d entries tried holds the held TLBI", candidates.size()));
      return;
    end
    $display("ahb: held TLBI found in entry %0d", entry);

    // first capture: two targets pending
    reg_write(REG_ENTRY_SELECT, entry);
    reg_read(REG_ENTRY_STATE, data);
    if (data[1:0] != 1 || data[8:4] != 2 || data[12] != 0)
      bench_fail($sformatf("ENTRY_STATE %08h with targets 1 and 2 pending", data));
    hold_acks(1, 0);
    while (!op.acked[1])
      @(negedge mesh_clk);
    mesh_wait(40);
    reg_read(REG_ENTRY_ACK, data);
    if (data != 32'(others))
      bench_fail($sformatf("ENTRY_ACK %08h, the capture taken with the state read had %08h", data, others));
    reg_read(REG_ENTRY_SENT, data);
    if (data != 32'(all_targets()))
      bench_fail($sformatf("ENTRY_SENT %08h, expected %08h", data, all_targets()));

    // a second state read starts a new capture, and a select write discards it
    reg_read(REG_ENTRY_STATE, data);
    if (data[1:0] != 1 || data[8:4] != 1)
      bench_fail($sformatf("ENTRY_STATE %08h from a new capture with target 2 pending", data));
    reg_write(REG_ENTRY_SELECT, entry);
    hold_acks(2, 0);
    while (!op.acked[2])
      @(negedge mesh_clk);
    mesh_wait(40);
    reg_read(REG_ENTRY_ACK, data);
    if (data != 32'(all_targets()))
      bench_fail($sformatf("ENTRY_ACK %08h after a select write and the last acknowledgment", data));
    reg_read(REG_ENTRY_STATE, data);
    if (data[1:0] != 2 || data[8:4] != 0)
      bench_fail($sformatf("ENTRY_STATE %08h of a retired entry with its completion held", data));
    reg_read(REG_ENTRY_IDS, data);
    if (data[22:0] != {op.src_id, op.txn_id})
      bench_fail($sformatf("ENTRY_IDS %08h, expected %06h", data, {op.src_id, op.txn_id}));

    // sent masks of partial sets in both banks
    // Four TLBIs, two to the even targets and then two to the odd ones, take
    // the entries after the held one, so each bank holds both sets and every
    // sent bit must read once as zero and once as one.
    for (int k = 0; k < 4; k++) begin
      target_mask_t set = all_targets() & (k < 2 ? target_mask_t'(32'h5555_5555) : target_mask_t'(32'hAAAA_AAAA));
      int found = -1;
      set_enable(set);
      tag = request(OP_TLBI);
      while (op_of(tag) == null || op_of(tag).acked != set)
        @(negedge mesh_clk);
      mesh_wait(40);
      op = op_of(tag);
      for (int e = entry + 1; e <= entry + 16 && found < 0; e++) begin
        reg_write(REG_ENTRY_SELECT, e & 8'hFF);
        reg_read(REG_ENTRY_STATE, data);
        if (data[1:0] != 2)
          continue;
        reg_read(REG_ENTRY_IDS, data);
        if (data[22:0] == {op.src_id, op.txn_id})
          found = e & 8'hFF;
      end
      if (found < 0) begin
        bench_fail($sformatf("TLBI %0d to targets %08h is in none of the 16 entries after %0d", k, set, entry));
        return;
      end
      reg_read(REG_ENTRY_SENT, data);
      if (data != 32'(set))
        bench_fail($sformatf("ENTRY_SENT %08h of entry %0d, expected %08h", data, found, set));
    end
    set_enable(all_targets());
    response_hold = 0;
    drain();
  endtask

  function automatic bit [31:0] status_word(int first, int t, int value);
    if (t < first || t >= first + 16)
      return 0;
    return 32'(value) << (2 * (t - first));
  endfunction

  // distinct field values for each limiter register, N from 1 to 8
  function automatic bit [31:0] limit_word(int t, int word, bit gap);
    bit [9:0] high = 10'(t * 37 + word * 101 + 5);
    bit [9:0] low = gap ? 10'(t * 11 + 3) : 10'(1 + (t + word) % 8);
    return {6'd0, high, 6'd0, low};
  endfunction

  // registers, interrupt and a test-mode excursion
  task automatic test_ahb();
    bit [31:0] data;
    bit error;
    int tag;
    int first_entry;
    int last = targets - 1;
    int ends[2] = '{0, targets - 1};
    int spread[3] = '{0, half, targets - 1};
    bit [15:0] reserved[$] = '{16'h000C, 16'h001C, 16'h003C, 16'h0054, 16'h00FC, 16'h8000, 16'hFFFC};
    reset_all();

    // reset values
    reg_expect(REG_ID, 32'h4456_4D50);
    reg_expect(REG_CONFIG, {8'd255, 8'(SYNC_SLOTS), 8'(QUEUE_DEPTH), 8'(targets)});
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

    // every target's gap and queue status, and the rule registers of the first
    // and last target
    for (int t = 0; t < targets; t++) begin
      reg_expect(reg_limit_gap(t), 0);
      reg_expect(reg_queue_status(t), 0);
    end
    foreach (ends[k])
      for (int i = 0; i < 3; i++) begin
        reg_expect(reg_limit_normal(ends[k], i), 0);
        reg_expect(reg_limit_reduced(ends[k], i), 0);
      end

    // read-write fields; the width of TARGET_ENABLE gives the size once more
    reg_write(REG_TARGET_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_TARGET_ENABLE, 32'(all_targets()));
    reg_write(REG_TARGET_ENABLE, 32'h00A5_5A3C & 32'(all_targets()));
    reg_expect(REG_TARGET_ENABLE, 32'h00A5_5A3C & 32'(all_targets()));
    reg_write(REG_TARGET_ENABLE, 0);
    reg_write(REG_TARGET_COMPUTE, 32'hFFFF_FFFF);
    reg_expect(REG_TARGET_COMPUTE, 32'(all_targets()));
    reg_write(REG_TARGET_COMPUTE, 0);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_007F);
    if (ahb_irq)
      bench_fail("ahb_irq set with IRQ_STATUS clear");
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_ENTRY_SELECT, 32'hFFFF_FFFF);
    reg_expect(REG_ENTRY_SELECT, 32'h0000_00FF);
    reg_write(REG_ENTRY_SELECT, 0);
    foreach (spread[k]) begin
      int t = spread[k];
      reg_write(reg_limit_gap(t), 32'hFFFF_FFFF);
      reg_expect(reg_limit_gap(t), 32'h03FF_03FF);
      reg_write(reg_limit_gap(t), 0);
      reg_write(reg_limit_normal(t, k), 32'hFFFF_FFF8);
      reg_expect(reg_limit_normal(t, k), 32'h03FF_0008);
      reg_write(reg_limit_normal(t, k), 0);
      reg_write(reg_limit_reduced(t, 2 - k), 32'h0155_0003);
      reg_expect(reg_limit_reduced(t, 2 - k), 32'h0155_0003);
      reg_write(reg_limit_reduced(t, 2 - k), 0);
    end

    // read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'h4456_4D50);
    reg_write(REG_CONFIG, 0);
    reg_expect(REG_CONFIG, {8'd255, 8'(SYNC_SLOTS), 8'(QUEUE_DEPTH), 8'(targets)});
    reg_write(REG_OPS_ACCEPTED, 32'h1234);
    reg_expect(REG_OPS_ACCEPTED, 0);
    reg_write(reg_queue_status(4), 32'hFFFF_FFFF);
    reg_expect(reg_queue_status(4), 0);

    // reserved addresses, including the limiter block past the last target
    reserved.push_back(reg_limit_gap(targets));
    reserved.push_back(reg_queue_status(targets));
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

    // traffic, counters and target status, the last target on TARGET_STATUS1 when it exists
    set_enable(all_targets());
    set_compute(first_of_each_port(half / 2));
    all_round_trips(20);
    partner[0].report_status(1, STATUS_WARNING);
    partner[1].report_status(half + 4, STATUS_BUSY);
    partner[1].report_status(last, STATUS_WARNING);
    send(OP_TLBI, 10);
    send(OP_VICI, 5);
    send(OP_SYNC, 2);
    mesh_wait(200);
    reg_expect(REG_TARGET_STATUS0, status_word(0, 1, 1) | status_word(0, half + 4, 2) | status_word(0, last, 1));
    reg_expect(REG_TARGET_STATUS1, status_word(16, half + 4, 2) | status_word(16, last, 1));
    partner[1].report_status(half + 4, STATUS_READY);
    partner[1].report_status(last, STATUS_READY);
    drain();
    reg_expect(REG_TARGET_STATUS0, status_word(0, 1, 1));
    reg_expect(REG_TARGET_STATUS1, 0);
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

    // every limiter register of every target holds its own value; the run
    // resets before more traffic, so the values are left in place
    for (int t = 0; t < targets; t++) begin
      reg_write(reg_limit_gap(t), limit_word(t, 7, 1));
      for (int i = 0; i < 3; i++) begin
        reg_write(reg_limit_normal(t, i), limit_word(t, i, 0));
        reg_write(reg_limit_reduced(t, i), limit_word(t, 3 + i, 0));
      end
    end
    for (int t = 0; t < targets; t++) begin
      reg_expect(reg_limit_gap(t), limit_word(t, 7, 1));
      for (int i = 0; i < 3; i++) begin
        reg_expect(reg_limit_normal(t, i), limit_word(t, i, 0));
        reg_expect(reg_limit_reduced(t, i), limit_word(t, 3 + i, 0));
      end
    end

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
    set_enable(all_targets());
    set_compute(first_of_each_port(half / 2));
    tag = request(OP_TLBI);
    send(OP_TLBI, 19);
    send(OP_PICI, 5);
    send(OP_SYNC, 2);
    drain();

    // diagnosis captures, with completions withheld from the reset on so that
    // the held TLBI takes the same first entry
    first_entry = op_of(tag).entry;
    response_hold = 1;
    reset_all();
    set_enable(all_targets());
    check_entry_capture(first_entry);
  endtask
