package dvmp_bench_pkg;

  import dvmp_model_pkg::*;

  localparam int STATUS_READY = 0;
  localparam int STATUS_WARNING = 1;
  localparam int STATUS_BUSY = 2;

  // remote end of one link port: the adapter's link layer and the targets behind it
  class dvmp_link_partner;
    int port;
    dvmp_model model;
    dvmp_random rng;
    string failure;
    int unsigned cycle;
    real now;
    bit paused;

    // transmit credits granted to the proxy
    int credits_held;
    bit credit_granted;
    int credit_limit;
    int credit_percent;
    bit overgrant;

    // link sequence numbers as sent by the proxy
    bit started;
    bit [7:0] next_new;
    bit [127:0] seen[256];
    int unacked;
    int unacked_max;
    bit [7:0] window_base;

    // receiver side of go-back-N
    bit [7:0] rx_expected;
    bit hold_link_ack;
    int link_ack_every;

    // retry
    bit corrupt_armed;
    bit corrupt_any;
    bit [7:0] corrupt_lseq;
    int retry_wait;
    int retry_idle;
    bit retry_pending;
    bit [7:0] retry_lseq;
    int unsigned corrupt_cycle;
    int unsigned last_flit_cycle;
    bit replay_active;
    bit replay_started;
    bit [7:0] replay_next;
    bit previous_replay;
    bit [7:0] previous_next;
    int unsigned retry_cycle;
    bit retry_timed;
    bit retry_judged;
    int retry_latency_limit;
    int retry_latency_max;
    int retries_sent;
    int retries_timed;
    int replays_done;
    int syncs_replayed;

    // targets
    int round_trip[MAX_TARGETS];
    bit hold[MAX_TARGETS];
    int ack_seq[MAX_TARGETS][$];
    bit ack_epoch[MAX_TARGETS][$];
    int unsigned ack_ready[MAX_TARGETS][$];
    int unsigned ack_taken[MAX_TARGETS][$];
    int last_acked_seq[MAX_TARGETS];
    bit last_acked_epoch[MAX_TARGETS];
    bit acked_once[MAX_TARGETS];
    int round_robin;
    int status[MAX_TARGETS];
    real status_changed_at[MAX_TARGETS];

    bit [63:0] injections[$];
    bit [63:0] wake_flit;
    bit wake_valid;
    int status_target[$];
    int status_value[$];

    int flits;
    int accepted;
    int acks_sent;
    int flits_to[MAX_TARGETS];

    function new(int port_index, dvmp_model scoreboard, int unsigned seed);
      port = port_index;
      model = scoreboard;
      rng = new(seed * 7 + port_index + 1);
      failure = "";
      cycle = 0;
      credit_limit = 15;
      credit_percent = 100;
      link_ack_every = 4;
      retry_wait = 2;
      retry_idle = 0;
      retry_latency_limit = 6;
      retry_latency_max = 0;
      retries_sent = 0;
      retries_timed = 0;
      replays_done = 0;
      syncs_replayed = 0;
      unacked_max = 0;
      for (int t = 0; t < targets; t++) begin
        round_trip[t] = 24;
        hold[t] = 0;
        status[t] = STATUS_READY;
        status_changed_at[t] = -1.0e6;
        acked_once[t] = 0;
        flits_to[t] = 0;
      end
      link_reset();
    endfunction

    function void fail(string text);
      if (failure == "")
        failure = $sformatf("link%0d: %s", port, text);
    endfunction

    // the proxy restarts link numbering, the replay buffer, credits and status
    function void link_reset();
      credits_held = 0;
      started = 0;
      next_new = 0;
      unacked = 0;
      window_base = 0;
      rx_expected = 0;
      retry_pending = 0;
      retry_judged = 1;
      corrupt_armed = 0;
      replay_active = 0;
      replay_started = 0;
      previous_replay = 0;
      overgrant = 0;
      wake_valid = 0;
      paused = 1;
      for (int t = 0; t < targets; t++)
        if (status[t] != STATUS_READY) begin
          status[t] = STATUS_READY;
          status_changed_at[t] = now;
        end
      status_target.delete();
      status_value.delete();
    endfunction

    // link acknowledgments and target acknowledgments in flight are kept: they
    // reach the proxy late, which is what a real partner does across a reset
    function void mesh_reset();
      for (int t = 0; t < targets; t++)
        if (status[t] != STATUS_READY) begin
          status[t] = STATUS_READY;
          status_changed_at[t] = now;
        end
    endfunction

    function int pending_acks();
      int count = 0;
      for (int t = 0; t < targets; t++)
        count += ack_seq[t].size();
      return count;
    endfunction

    function void pop_ack(int t);
      void'(ack_seq[t].pop_front());
      void'(ack_epoch[t].pop_front());
      void'(ack_ready[t].pop_front());
      void'(ack_taken[t].pop_front());
    endfunction

    // the oldest held acknowledgment of a target, alone in one receive flit
    function void release_oldest(int t);
      if (ack_seq[t].size() == 0) begin
        fail($sformatf("no acknowledgment of target %0d to release", t));
        return;
      end
      injections.push_back({51'd0, ack_epoch[t][0], 6'(ack_seq[t][0]), 5'(t), 1'b1});
      last_acked_seq[t] = ack_seq[t][0];
      last_acked_epoch[t] = ack_epoch[t][0];
      acked_once[t] = 1;
      pop_ack(t);
    endfunction

    // an acknowledgment still to be sent for a flit taken up to the given cycle
    function bit holds_ack_from(int t, int unsigned until_cycle);
      foreach (ack_taken[t][k])
        if (ack_taken[t][k] <= until_cycle)
          return 1;
      return 0;
    endfunction

    function bit holds_any_ack_from(int unsigned until_cycle);
      for (int t = 0; t < targets; t++)
        if (holds_ack_from(t, until_cycle))
          return 1;
      return 0;
    endfunction

    function void report_status(int t, int value);
      status_target.push_back(t);
      status_value.push_back(value);
    endfunction

    function void corrupt(bit [7:0] lseq, bit any, int wait_cycles, int idle_cycles);
      corrupt_armed = 1;
      corrupt_lseq = lseq;
      corrupt_any = any;
      retry_wait = wait_cycles;
      retry_idle = idle_cycles;
    endfunction

    // transmit side, one call per link cycle with the pins as sampled
    function void take_flit(bit [127:0] flit);
      bit [7:0] lseq = flit[21:14];
      int t = flit[6:2];
      flits++;
      last_flit_cycle = cycle;
      if (credits_held == 0)
        fail($sformatf("flit lseq %0d sent without a transmit credit", lseq));
      else
        credits_held--;

      if (!started) begin
        started = 1;
        if (lseq != 0)
          fail($sformatf("first flit after link reset has lseq %0d", lseq));
        next_new = lseq;
      end

      if (replay_active && lseq == replay_next && replay_next != next_new) begin
        if (seen[lseq] != flit)
          fail($sformatf("replayed flit lseq %0d differs from the one first sent", lseq));
        if (seen[lseq][1:0] == 1)
          syncs_replayed++;
        if (!replay_started) begin
          replay_started = 1;
          previous_replay = 0;
          if (retry_timed && cycle - retry_cycle > retry_latency_limit)
            fail($sformatf("replay from lseq %0d started %0d link cycles after the retry request",
                           lseq, cycle - retry_cycle));
          if (retry_timed && cycle - retry_cycle > retry_latency_max)
            retry_latency_max = cycle - retry_cycle;
        end
        replay_next++;
        if (replay_next == next_new) begin
          replay_active = 0;
          replays_done++;
        end
      end else if (previous_replay && !replay_started && lseq == previous_next) begin
        if (seen[lseq] != flit)
          fail($sformatf("replayed flit lseq %0d differs from the one first sent", lseq));
        if (seen[lseq][1:0] == 1)
          syncs_replayed++;
        previous_next++;
      end else if (lseq == next_new) begin
        if (replay_active && replay_started)
          fail($sformatf("new flit lseq %0d sent in the middle of a replay", lseq));
        seen[lseq] = flit;
        next_new++;
        unacked++;
        if (unacked > unacked_max)
          unacked_max = unacked;
        if (unacked > 255)
          fail("256 flits unacknowledged at the link level");
      end else begin
        fail($sformatf("lseq %0d is neither the next new flit (%0d) nor the next replayed one", lseq, next_new));
      end

      if (lseq != rx_expected)
        return;
      if (corrupt_armed && (corrupt_any || lseq == corrupt_lseq)) begin
        corrupt_armed = 0;
        retry_pending = 1;
        retry_lseq = lseq;
        corrupt_cycle = cycle;
        return;
      end
      rx_expected++;
      accepted++;
      if (t < targets)
        flits_to[t]++;
      model.transmit(port, flit, now);
      if (t < targets) begin
        ack_seq[t].push_back(flit[12:7]);
        ack_epoch[t].push_back(flit[13]);
        ack_ready[t].push_back(cycle + round_trip[t]);
        ack_taken[t].push_back(cycle);
      end
    endfunction

    function bit [63:0] build_receive(output bit valid);
      bit [63:0] rx = '0;
      int picked = 0;
      int first = -1;
      valid = 0;

      if (injections.size() > 0) begin
        rx = injections.pop_front();
      end else begin
        for (int k = 0; k < half && picked < 2; k++) begin
          int t = port * half + (round_robin + k) % half;
          if (hold[t] || ack_seq[t].size() == 0 || ack_ready[t][0] > cycle)
            continue;
          if (picked == 0) begin
            rx[0] = 1;
            rx[5:1] = t;
            rx[11:6] = ack_seq[t][0];
            rx[12] = ack_epoch[t][0];
            first = t;
          end else begin
            rx[13] = 1;
            rx[18:14] = t;
            rx[24:19] = ack_seq[t][0];
            rx[25] = ack_epoch[t][0];
          end
          last_acked_seq[t] = ack_seq[t][0];
          last_acked_epoch[t] = ack_epoch[t][0];
          acked_once[t] = 1;
          pop_ack(t);
          picked++;
          acks_sent++;
        end
        round_robin = (round_robin + 1) % half;

        if (retry_pending && cycle - corrupt_cycle >= retry_wait && cycle - last_flit_cycle >= retry_idle) begin
          rx[26] = 1;
          rx[27] = 1;
          rx[35:28] = retry_lseq;
          retry_pending = 0;
          retries_sent++;
          if (replay_active && !replay_started)
            previous_replay = 0;
          else if (replay_active) begin
            previous_replay = 1;
            previous_next = replay_next;
          end
          replay_active = 1;
          replay_started = 0;
          replay_next = retry_lseq;
          retry_cycle = cycle;
          retry_timed = 0;
          retry_judged = 0;
          // flits released by the retry
          unacked -= (retry_lseq - window_base) & 8'hFF;
          window_base = retry_lseq;
        end else if (!hold_link_ack && rx_expected != window_base && cycle % link_ack_every == 0) begin
          bit [7:0] upto = rx_expected - 1;
          rx[26] = 1;
          rx[27] = 0;
          rx[35:28] = upto;
          unacked -= (rx_expected - window_base) & 8'hFF;
          window_base = rx_expected;
        end

        if (status_target.size() > 0) begin
          int t = status_target.pop_front();
          int value = status_value.pop_front();
          rx[36] = 1;
          rx[41:37] = t;
          rx[43:42] = value;
          if (t < targets) begin
            status[t] = value == 3 ? STATUS_BUSY : value;
            status_changed_at[t] = now;
          end
        end
      end

      valid = rx[0] || rx[13] || rx[26] || rx[36];
      if (valid) begin
        int outcome0;
        int outcome1;
        model.receive(port, rx, now, outcome0, outcome1);
      end
      return rx;
    endfunction

    function void step(bit tx_valid, bit [127:0] tx_flit, output bit rx_valid, output bit [63:0] rx_flit,
                       output bit credit);
      cycle++;
      rx_valid = 0;
      rx_flit = '0;
      credit = 0;
      if (tx_valid) begin
        if (paused)
          fail("flit sent while the link port is in reset");
        else
          take_flit(tx_flit);
      end

      // The retry sent in the last cycle reaches the proxy at the edge that
      // puts the flit just taken on the pins, so that flit has spent its
      // credit, and the credit granted with the retry is not counted yet. The
      // replay start is timed only if a credit is held without both.
      if (!retry_judged) begin
        retry_judged = 1;
        retry_timed = credits_held - int'(credit_granted) > 0;
        if (retry_timed)
          retries_timed++;
      end
      credit_granted = 0;

      if (paused) begin
        // one receive flit in the first cycle after a link reset ends
        if (wake_valid) begin
          int outcome0;
          int outcome1;
          wake_valid = 0;
          rx_valid = 1;
          rx_flit = wake_flit;
          model.receive(port, rx_flit, now, outcome0, outcome1);
        end
        return;
      end
      rx_flit = build_receive(rx_valid);
      if (overgrant && credits_held == 15) begin
        credit = 1;
        overgrant = 0;
        model.irq_expected[IRQ_CREDIT_OVERRUN] = 1;
      end else if (credits_held < credit_limit && rng.chance(credit_percent)) begin
        credit = 1;
        credit_granted = 1;
        credits_held++;
      end
    endfunction
  endclass

endpackage
