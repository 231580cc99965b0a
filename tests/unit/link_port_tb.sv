`timescale 1ps/100fs
module tb_link_port;
  parameter int NUM_TARGETS = 16;
  parameter int PORT = 0;
  localparam int H = NUM_TARGETS / 2;
  localparam int FIRST = PORT * H;

  logic mesh_clk = 0;
  logic link_clk = 0;
  always #500 mesh_clk = ~mesh_clk;
  always #454.5 link_clk = ~link_clk;

  logic mesh_rst_n = 0;
  logic link_rst_n = 0;
  logic mesh_request, link_request, mesh_flag, link_flag, mesh_reset, link_reset;
  logic link_in_reset_m, mesh_in_reset_l, ack_link_of_mesh, ack_mesh_of_link;

  dvmp_reset_sync u_mesh_rs (.clk(mesh_clk), .reset_n(mesh_rst_n), .test_mode(1'b0), .reset_request(mesh_request));
  dvmp_reset_sync u_link_rs (.clk(link_clk), .reset_n(link_rst_n), .test_mode(1'b0), .reset_request(link_request));
  dvmp_reset_ctrl #(.NUM_PARTNERS(1)) u_mesh_rc (.clk(mesh_clk), .reset_request(mesh_request), .partner_ack(ack_link_of_mesh), .flag(mesh_flag), .domain_reset(mesh_reset));
  dvmp_reset_ctrl #(.NUM_PARTNERS(1)) u_link_rc (.clk(link_clk), .reset_request(link_request), .partner_ack(ack_mesh_of_link), .flag(link_flag), .domain_reset(link_reset));
  dvmp_reset_partner u_mesh_sees_link (.clk(mesh_clk), .flag(link_flag), .partner_in_reset(link_in_reset_m), .ack(ack_mesh_of_link));
  dvmp_reset_partner u_link_sees_mesh (.clk(link_clk), .flag(mesh_flag), .partner_in_reset(mesh_in_reset_l), .ack(ack_link_of_mesh));

  logic push_valid = 0;
  logic [111:0] push_entry = '0;
  logic push_ready;
  logic [H*6-1:0] ack_count, sent_count;
  logic [H-1:0] status_warning, status_busy;
  logic [H*2-1:0] status_code;
  logic ack_ahead_event, link_error_event, credit_overrun_event;
  logic tx_flitv;
  logic [127:0] tx_flit;
  logic tx_lcrdv = 0;
  logic rx_flitv = 0;
  logic [63:0] rx_flit = '0;

  dvmp_link_port #(.PORT(PORT), .NUM_TARGETS(NUM_TARGETS)) dut (.*);

  int errors = 0;
  string test;
  function automatic void fail(string msg);
    errors++;
    $display("ERROR %0t %s", $time, msg);
  endfunction

  // reference of new flits, in order
  typedef struct packed {logic [1:0] kind; logic [4:0] target; logic [5:0] seq; logic [97:0] dvm;} flit_t;
  flit_t ref_q[$];
  int ref_next[H];
  int sent_model[H];
  logic epoch_model = 0;

  // mesh driver
  bit push_on = 0;
  int push_percent = 60;
  bit single_target = 0;
  int pushed = 0;
  logic [111:0] forced_entry;
  bit force_one = 0;

  function automatic logic [111:0] random_entry();
    logic [97:0] dvm;
    logic [H-1:0] mask;
    logic [1:0] kind;
    dvm = {$urandom, $urandom, $urandom, $urandom};
    if (single_target) mask = H'(1) << ($urandom % H);
    else mask = H'($urandom) | H'(1 << ($urandom % H));
    kind = 2'($urandom % 2);
    return {kind, 12'(mask), dvm};
  endfunction

  function automatic void model_push(logic [111:0] entry);
    logic [H-1:0] mask;
    mask = entry[98 +: H];
    if (entry[111:110] == 2'd2) begin
      for (int i = 0; i < H; i++) if (mask[i]) ref_next[i] = int'(entry[5:0]);
      return;
    end
    for (int i = 0; i < H; i++) begin
      if (mask[i]) begin
        ref_q.push_back({entry[111:110], 5'(FIRST + i), 6'(ref_next[i]), entry[97:0]});
        ref_next[i] = (ref_next[i] + 1) % 64;
      end
    end
  endfunction

  always @(posedge mesh_clk) begin
    if (push_valid && push_ready) begin
      model_push(push_entry);
      pushed++;
    end
  end

  always @(negedge mesh_clk) begin
    if (force_one && push_ready) begin
      push_valid <= 1;
      push_entry <= forced_entry;
      force_one <= 0;
    end else if (push_on && push_ready && ($urandom % 100) < push_percent) begin
      push_valid <= 1;
      push_entry <= random_entry();
    end else begin
      push_valid <= 0;
    end
  end

  // link partner
  int cycle = 0;
  int exp_lseq = 0;
  int credits_held = 0;
  int credit_percent = 70;
  bit credits_on = 1;
  bit link_ack_on = 1;
  int link_acked = -1;
  int last_accepted = -1;
  int retry_percent = 0;
  bit retry_pending = 0;
  int retry_n;
  int retry_sent_cycle = -1;
  int retry_wait_n = -1;
  int retry_credits = 0;
  int latency_max = 0;
  int latency_count = 0;
  int latency_hist[16];
  bit acks_on = 1;
  int acks_delivered[H];
  typedef struct {int seq; logic epoch; int due;} ack_t;
  ack_t ack_q[16][$];
  int flits_seen = 0;
  int new_accepted = 0;
  int gap_check_from = -1;
  int last_flit_cycle = -1;
  int gaps = 0;
  logic [63:0] extra_rx = '0;
  bit extra_rx_valid = 0;
  bit overrun_grant = 0;
  bit status_done = 0;
  bit checking = 0;

  always @(posedge link_clk) begin
    cycle++;
    if (link_reset) begin
      exp_lseq = 0;
      credits_held = 0;
      last_accepted = -1;
      link_acked = -1;
      retry_pending = 0;
      retry_wait_n = -1;
    end else if (tx_flitv && checking) begin
      int lseq;
      flit_t got;
      lseq = int'(tx_flit[21:14]);
      flits_seen++;
      credits_held--;
      if (credits_held < 0) fail("flit sent without a credit");
      if (tx_flit[29:22] != 0) fail("reserved bits set");
      if (gap_check_from >= 0 && last_flit_cycle >= 0 && cycle != last_flit_cycle + 1) gaps++;
      last_flit_cycle = cycle;
      if (lseq == retry_wait_n) begin
        int latency;
        latency = cycle - retry_sent_cycle;
        if (retry_credits >= 4) begin
          latency_hist[latency < 15 ? latency : 15]++;
          if (latency > latency_max) latency_max = latency;
          latency_count++;
          if (latency > 6) fail($sformatf("replay started %0d cycles after the retry", latency));
        end
        retry_wait_n = -1;
      end
      if (lseq == exp_lseq) begin
        if (retry_percent > 0 && !retry_pending && retry_wait_n < 0 && ($urandom % 100) < retry_percent) begin
          retry_pending = 1;
          retry_n = lseq;
        end else begin
          got = {tx_flit[1:0], tx_flit[6:2], tx_flit[12:7], tx_flit[127:30]};
          if (ref_q.size() == 0) begin
            fail($sformatf("unexpected flit lseq %0d target %0d", lseq, got.target));
          end else begin
            flit_t want;
            want = ref_q.pop_front();
            if (got != want) fail($sformatf("flit lseq %0d: got target %0d seq %0d kind %0d, want target %0d seq %0d kind %0d", lseq, got.target, got.seq, got.kind, want.target, want.seq, want.kind));
          end
          if (tx_flit[13] != epoch_model) fail("wrong epoch");
          ack_q[int'(got.target) - FIRST].push_back('{int'(got.seq), tx_flit[13], cycle + 5 + int'($urandom % 30)});
          exp_lseq = (exp_lseq + 1) % 256;
          last_accepted = lseq;
          new_accepted++;
        end
      end
    end
  end

  always @(negedge link_clk) begin
    logic [63:0] f;
    bit v;
    int picked;
    f = '0;
    v = 0;
    picked = -1;
    if (!link_reset) begin
      if (retry_pending) begin
        f[26] = 1;
        f[27] = 1;
        f[35:28] = 8'(retry_n);
        v = 1;
        retry_pending = 0;
        retry_sent_cycle = cycle + 1;
        retry_wait_n = retry_n;
        retry_credits = credits_held;
        link_acked = (retry_n + 255) % 256;
      end else if (link_ack_on && last_accepted >= 0 && last_accepted != link_acked && ($urandom % 4) == 0) begin
        f[26] = 1;
        f[35:28] = 8'(last_accepted);
        link_acked = last_accepted;
        v = 1;
      end
      if (acks_on) begin
        for (int slot = 0; slot < 2; slot++) begin
          int start;
          start = int'($urandom % H);
          for (int k = 0; k < H; k++) begin
            int t;
            t = (start + k) % H;
            if (t != picked && ack_q[t].size() > 0 && ack_q[t][0].due <= cycle) begin
              ack_t a;
              a = ack_q[t].pop_front();
              if (slot == 0) begin
                f[0] = 1; f[5:1] = 5'(FIRST + t); f[11:6] = 6'(a.seq); f[12] = a.epoch;
              end else begin
                f[13] = 1; f[18:14] = 5'(FIRST + t); f[24:19] = 6'(a.seq); f[25] = a.epoch;
              end
              if (a.epoch == epoch_model) acks_delivered[t] = (acks_delivered[t] + 1) % 64;
              picked = t;
              v = 1;
              break;
            end
          end
        end
      end
      if (extra_rx_valid) begin
        f = extra_rx;
        v = 1;
        extra_rx_valid = 0;
      end
    end
    rx_flitv <= v;
    rx_flit <= f;
    tx_lcrdv <= 0;
    if (!link_reset && credits_on && (overrun_grant || (credits_held < 15 && ($urandom % 100) < credit_percent))) begin
      tx_lcrdv <= 1;
      if (credits_held < 15) credits_held++;
    end
  end


  // first sends and replays at the pins
  // A flit is a first send when it carries the next new lseq. Link tx counts
  // only these in the sent counts, and a replay must repeat the first send.
  logic [7:0] next_new_lseq = 0;
  logic [127:0] first_send [256];

  always @(posedge link_clk) begin
    if (checking && tx_flitv) begin
      if (tx_flit[21:14] == next_new_lseq) begin
        first_send[next_new_lseq] = tx_flit;
        sent_model[int'(tx_flit[6:2]) - FIRST] = (sent_model[int'(tx_flit[6:2]) - FIRST] + 1) % 64;
        next_new_lseq++;
      end else if (tx_flit != first_send[tx_flit[21:14]]) begin
        fail($sformatf("replayed flit lseq %0d differs from its first send in bits %h", tx_flit[21:14], tx_flit ^ first_send[tx_flit[21:14]]));
      end
    end
    if (link_reset) next_new_lseq = 0;
  end

  // mesh-side observers
  int ack_ahead_seen = 0, link_error_seen = 0, overrun_seen = 0;
  always @(posedge mesh_clk) begin
    if (ack_ahead_event) ack_ahead_seen++;
    if (link_error_event) link_error_seen++;
    if (credit_overrun_event) begin
      overrun_seen++;
    end
  end

  task automatic link_cycles(int n);
    repeat (n) @(posedge link_clk);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((ref_q.size() != 0 || pushed_pending()) && waited < limit) begin
      link_cycles(1);
      waited++;
    end
    if (ref_q.size() != 0) fail($sformatf("%0d flits never arrived", ref_q.size()));
  endtask

  function automatic bit pushed_pending();
    return push_valid;
  endfunction

  task automatic settle_acks();
    int waited;
    waited = 0;
    while (waited < 3000) begin
      bit empty;
      empty = 1;
      for (int t = 0; t < H; t++) if (ack_q[t].size() != 0) empty = 0;
      if (empty) break;
      link_cycles(1);
      waited++;
    end
    link_cycles(120);
  endtask

  task automatic check_counts(string where);
    for (int t = 0; t < H; t++) begin
      if (int'(ack_count[t*6 +: 6]) != acks_delivered[t]) fail($sformatf("%s: ack_count[%0d] %0d, want %0d", where, t, ack_count[t*6 +: 6], acks_delivered[t]));
      if (int'(sent_count[t*6 +: 6]) != sent_model[t]) fail($sformatf("%s: sent_count[%0d] %0d, want %0d", where, t, sent_count[t*6 +: 6], sent_model[t]));
    end
  endtask

  task automatic power_on();
    mesh_rst_n = 0;
    link_rst_n = 0;
    repeat (20) @(posedge mesh_clk);
    mesh_rst_n = 1;
    link_rst_n = 1;
    wait (!mesh_reset && !link_reset && !link_in_reset_m && !mesh_in_reset_l);
    repeat (10) @(posedge mesh_clk);
  endtask

  task automatic run_traffic(int ops);
    int start;
    start = pushed;
    push_on = 1;
    while (pushed - start < ops) @(posedge mesh_clk);
    push_on = 0;
    drain(20000);
  endtask

  task automatic quiesce_rx();
    acks_on = 0;
    link_ack_on = 0;
    link_cycles(10);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "traffic";
    power_on();
    checking = 1;
    ack_ahead_seen = 0;
    link_error_seen = 0;
    overrun_seen = 0;
    if (push_ready !== 1) fail("push_ready low after reset");
    if (tx_flitv !== 0) fail("tx_flitv not low after reset");

    case (test)
      "traffic": begin
        run_traffic(400);
        settle_acks();
        check_counts("traffic");
      end

      "burst": begin
        // credits withheld until the FIFO and the prefetch slots are full
        single_target = 1;
        credits_on = 0;
        push_percent = 100;
        push_on = 1;
        repeat (60) @(posedge mesh_clk);
        push_on = 0;
        repeat (5) @(posedge mesh_clk);
        $display("entries waiting: %0d", ref_q.size());
        gap_check_from = cycle;
        last_flit_cycle = -1;
        credits_on = 1;
        credit_percent = 100;
        drain(2000);
        if (gaps != 0) fail($sformatf("%0d idle cycles inside a burst", gaps));
        if (ref_q.size() == 0 && pushed < 6) fail("burst too short");
        single_target = 0;
        run_traffic(100);
        settle_acks();
        check_counts("burst");
      end

      "retry": begin
        retry_percent = 3;
        run_traffic(600);
        settle_acks();
        check_counts("retry");
        $display("replays measured %0d, worst start %0d cycles", latency_count, latency_max);
        for (int l = 0; l < 16; l++) if (latency_hist[l] != 0) $display("replays starting after %0d cycles: %0d", l, latency_hist[l]);
        if (latency_count < 5) fail("too few replays measured");
        if (link_error_seen != 0) fail("link error during retries");
      end

      "window": begin
        // no link acknowledgments: exactly 255 flits go out, then sending stops
        link_ack_on = 0;
        push_on = 1;
        link_cycles(1500);
        push_on = 0;
        if (new_accepted != 255) fail($sformatf("%0d flits outstanding, want 255", new_accepted));
        // retry from the oldest with 255 outstanding
        retry_pending = 1;
        retry_n = 0;
        link_cycles(400);
        if (new_accepted != 255) fail("replay with a full window went wrong");
        link_ack_on = 1;
        drain(20000);
        settle_acks();
        check_counts("window");
        if (link_error_seen != 0) fail("link error in window test");
      end

      "marker": begin
        int t;
        int position;
        run_traffic(50);
        settle_acks();
        t = int'($urandom % H);
        position = (acks_delivered[t] + 20) % 64;
        forced_entry = {2'd2, 12'(H'(1) << t), 92'd0, 6'(position)};
        force_one = 1;
        wait (!force_one);
        repeat (3) @(posedge mesh_clk);
        acks_delivered[t] = position;
        link_cycles(60);
        if (int'(ack_count[t*6 +: 6]) != position) fail("count did not move to the flush position");
        run_traffic(80);
        settle_acks();
        check_counts("marker");
      end

      "status": begin
        int bad;
        bad = 0;
        for (int step = 0; step < 300; step++) begin
          int t;
          int code;
          t = int'($urandom % H);
          code = int'($urandom % 4);
          extra_rx = '0;
          extra_rx[36] = 1;
          extra_rx[41:37] = 5'(FIRST + t);
          extra_rx[43:42] = 2'(code);
          extra_rx_valid = 1;
          link_cycles(1 + int'($urandom % 6));
        end
        link_cycles(40);
        // a last known state per target, then compare
        for (int t = 0; t < H; t++) begin
          extra_rx = '0;
          extra_rx[36] = 1;
          extra_rx[41:37] = 5'(FIRST + t);
          extra_rx[43:42] = 2'(t % 3);
          extra_rx_valid = 1;
          link_cycles(2);
        end
        link_cycles(20);
        repeat (5) @(posedge mesh_clk);
        for (int t = 0; t < H; t++) begin
          if (int'(status_code[t*2 +: 2]) != t % 3) fail($sformatf("status_code[%0d] %0d", t, status_code[t*2 +: 2]));
          if (status_warning[t] != (t % 3 == 1) || status_busy[t] != (t % 3 == 2)) fail("status bits");
        end
        // another port's target is ignored
        extra_rx = '0;
        extra_rx[36] = 1;
        extra_rx[41:37] = 5'(PORT == 0 ? H : 0);
        extra_rx[43:42] = 2'd2;
        extra_rx_valid = 1;
        link_cycles(20);
        if (status_busy[0]) fail("status of another port's target taken");
        // warning to busy and back never passes ready on the mesh side
        extra_rx = '0;
        extra_rx[36] = 1;
        extra_rx[41:37] = 5'(FIRST);
        extra_rx[43:42] = 2'd1;
        extra_rx_valid = 1;
        link_cycles(20);
        fork
          begin
            for (int step = 0; step < 40; step++) begin
              extra_rx = '0;
              extra_rx[36] = 1;
              extra_rx[41:37] = 5'(FIRST);
              extra_rx[43:42] = (step % 2 == 0) ? 2'd2 : 2'd1;
              extra_rx_valid = 1;
              link_cycles(1 + step % 4);
            end
            link_cycles(5);
            status_done = 1;
          end
          begin
            while (!status_done) begin
              @(posedge mesh_clk);
              if (status_code[1:0] == 2'd0) bad++;
            end
          end
        join
        if (bad != 0) fail($sformatf("ready seen %0d times between warning and busy", bad));
      end

      "errors": begin
        int errors_before;
        run_traffic(30);
        settle_acks();
        // acknowledgment ahead of the window
        extra_rx = '0;
        extra_rx[0] = 1; extra_rx[5:1] = 5'(FIRST); extra_rx[11:6] = 6'(acks_delivered[0] + 3); extra_rx[12] = epoch_model;
        extra_rx_valid = 1;
        link_cycles(30);
        if (ack_ahead_seen != 1) fail($sformatf("ack ahead events %0d, want 1", ack_ahead_seen));
        // repeated acknowledgment: dropped silently
        extra_rx = '0;
        extra_rx[0] = 1; extra_rx[5:1] = 5'(FIRST); extra_rx[11:6] = 6'(acks_delivered[0] - 1); extra_rx[12] = epoch_model;
        extra_rx_valid = 1;
        link_cycles(30);
        if (ack_ahead_seen != 1) fail("repeated acknowledgment raised an event");
        // old epoch: dropped silently, even at the expected number
        extra_rx = '0;
        extra_rx[0] = 1; extra_rx[5:1] = 5'(FIRST); extra_rx[11:6] = 6'(acks_delivered[0]); extra_rx[12] = ~epoch_model;
        extra_rx_valid = 1;
        link_cycles(30);
        if (ack_ahead_seen != 1) fail("old epoch raised an event");
        // another port's target
        extra_rx = '0;
        extra_rx[0] = 1; extra_rx[5:1] = 5'(PORT == 0 ? H : 0); extra_rx[12] = epoch_model;
        extra_rx_valid = 1;
        link_cycles(30);
        if (ack_ahead_seen != 2) fail("foreign target gave no event");
        // both acknowledgments name one target: the first counts
        extra_rx = '0;
        extra_rx[0] = 1; extra_rx[5:1] = 5'(FIRST + 1); extra_rx[11:6] = 6'(acks_delivered[1]); extra_rx[12] = epoch_model;
        extra_rx[13] = 1; extra_rx[18:14] = 5'(FIRST + 1); extra_rx[24:19] = 6'(acks_delivered[1] + 1); extra_rx[25] = epoch_model;
        extra_rx_valid = 1;
        link_cycles(60);
        if (ack_ahead_seen != 3) fail("same target twice gave no event");
        if (int'(ack_count[6 +: 6]) != (acks_delivered[1] + 1) % 64) fail("first of two acknowledgments not counted");
        acks_delivered[1] = (acks_delivered[1] + 1) % 64;
        // link acknowledgment outside the window
        errors_before = link_error_seen;
        extra_rx = '0;
        extra_rx[26] = 1; extra_rx[35:28] = 8'(exp_lseq + 10);
        extra_rx_valid = 1;
        link_cycles(30);
        if (link_error_seen != errors_before + 1) fail("no link error for an ack outside the window");
        // credit beyond 15
        credits_on = 1;
        credit_percent = 100;
        link_cycles(40);
        overrun_grant = 1;
        link_cycles(1);
        overrun_grant = 0;
        link_cycles(30);
        if (overrun_seen != 1) fail($sformatf("credit overrun events %0d, want 1", overrun_seen));
        credits_held = 15;
        check_counts("errors");
      end

      "link_reset": begin
        int held;
        held = 0;
        // acknowledgments stop first, so none is inside link rx when the reset hits
        push_on = 1;
        link_cycles(300);
        quiesce_rx();
        link_cycles(30);
        link_rst_n = 0;

        // pushes stop, and the sent counts keep what was sent, while the link side is in reset
        wait (link_in_reset_m);
        push_on = 0;
        @(posedge mesh_clk);
        @(posedge mesh_clk);
        if (push_ready) fail("push_ready high during link reset");
        fork
          begin
            link_cycles(10);
            link_rst_n = 1;
          end
          begin
            repeat (4) @(posedge mesh_clk);
            while (link_in_reset_m) begin
              for (int t = 0; t < H; t++) begin
                if (int'(sent_count[t*6 +: 6]) != sent_model[t]) fail($sformatf("during link reset: sent_count[%0d] %0d, want %0d", t, sent_count[t*6 +: 6], sent_model[t]));
              end
              held++;
              @(posedge mesh_clk);
            end
          end
        join
        $display("sent counts held for %0d mesh cycles of link reset, target 0 at %0d", held, sent_model[0]);
        ref_q.delete();
        for (int t = 0; t < H; t++) begin
          ack_q[t].delete();
          ref_next[t] = acks_delivered[t];
        end
        acks_on = 1;
        link_ack_on = 1;
        // first push in the first cycle that push_ready allows
        forced_entry = random_entry();
        force_one = 1;
        wait (!force_one);
        run_traffic(200);
        settle_acks();
        check_counts("after link reset");
      end

      "mesh_reset": begin
        push_on = 1;
        link_cycles(300);
        push_on = 0;
        acks_on = 0;
        drain(20000);
        @(negedge mesh_clk);
        mesh_rst_n = 0;
        repeat (4) @(posedge mesh_clk);
        mesh_rst_n = 1;
        // old acknowledgments still arrive, with the old epoch, and must be dropped
        ref_q.delete();
        epoch_model = ~epoch_model;
        for (int t = 0; t < H; t++) begin
          ref_next[t] = 0;
          acks_delivered[t] = 0;
          sent_model[t] = 0;
        end
        wait (!mesh_reset && !mesh_in_reset_l);
        acks_on = 1;
        forced_entry = random_entry();
        force_one = 1;
        wait (!force_one);
        run_traffic(200);
        settle_acks();
        check_counts("after mesh reset");
      end

      default: fail("unknown test");
    endcase

    $display("flits %0d, new %0d, pushed %0d, ack_ahead %0d, link_error %0d", flits_seen, new_accepted, pushed, ack_ahead_seen, link_error_seen);
    if (errors == 0) $display("TEST PASS %s", test);
    else $display("TEST FAIL %s (%0d errors)", test, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAIL timeout");
    $finish;
  end

endmodule
