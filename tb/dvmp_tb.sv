`timescale 1ns / 1ps

module dvmp_tb;

  import dvmp_model_pkg::*;
  import dvmp_bench_pkg::*;

  localparam real LINK_PERIOD = 0.909;
  localparam real FAB_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 10.0;

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONFIG = 16'h0004;
  localparam bit [15:0] REG_TARGET_ENABLE = 16'h0010;
  localparam bit [15:0] REG_TARGET_COMPUTE = 16'h0014;
  localparam bit [15:0] REG_FLUSH = 16'h0018;
  localparam bit [15:0] REG_IRQ_STATUS = 16'h0020;
  localparam bit [15:0] REG_IRQ_ENABLE = 16'h0024;
  localparam bit [15:0] REG_TARGET_STATUS0 = 16'h0028;
  localparam bit [15:0] REG_TARGET_STATUS1 = 16'h002C;
  localparam bit [15:0] REG_OPS_ACCEPTED = 16'h0030;
  localparam bit [15:0] REG_OPS_COMPLETED = 16'h0034;
  localparam bit [15:0] REG_TRACKER_STATUS = 16'h0038;
  localparam bit [15:0] REG_ENTRY_SELECT = 16'h0040;
  localparam bit [15:0] REG_ENTRY_SENT = 16'h0044;
  localparam bit [15:0] REG_ENTRY_IDS = 16'h0048;
  localparam bit [15:0] REG_ENTRY_ACK = 16'h004C;
  localparam bit [15:0] REG_ENTRY_STATE = 16'h0050;

  function automatic bit [15:0] reg_limit_gap(int t);
    return 16'h0100 + 16'(t * 32);
  endfunction

  function automatic bit [15:0] reg_limit_normal(int t, int i);
    return 16'h0104 + 16'(t * 32 + i * 4);
  endfunction

  function automatic bit [15:0] reg_limit_reduced(int t, int i);
    return 16'h0110 + 16'(t * 32 + i * 4);
  endfunction

  function automatic bit [15:0] reg_queue_status(int t);
    return 16'h011C + 16'(t * 32);
  endfunction

  // clocks and resets
  logic mesh_clk = 0;
  logic link_clk = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;
  logic mesh_rst_n = 0;
  logic link_rst_n = 0;
  logic fab_rst_n = 0;

  // mesh
  logic mesh_req_flitv = 0;
  logic [127:0] mesh_req_flit = '0;
  logic mesh_req_lcrdv;
  logic mesh_rsp_flitv;
  logic [63:0] mesh_rsp_flit;
  logic mesh_rsp_lcrdv = 0;

  // link
  logic link0_tx_flitv;
  logic [127:0] link0_tx_flit;
  logic link0_tx_lcrdv = 0;
  logic link0_rx_flitv = 0;
  logic [63:0] link0_rx_flit = '0;
  logic link1_tx_flitv;
  logic [127:0] link1_tx_flit;
  logic link1_tx_lcrdv = 0;
  logic link1_rx_flitv = 0;
  logic [63:0] link1_rx_flit = '0;

  // ahb
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;

  // test
  logic scan_en = 0;
  logic test_mode = 0;
  logic [2:0] test_occ_en = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // one subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  dvmp dut (
    .mesh_clk(mesh_clk),
    .link_clk(link_clk),
    .fab_clk(fab_clk),
    .scan_clk(scan_clk),
    .mesh_rst_n(mesh_rst_n),
    .link_rst_n(link_rst_n),
    .fab_rst_n(fab_rst_n),
    .mesh_req_flitv(mesh_req_flitv),
    .mesh_req_flit(mesh_req_flit),
    .mesh_req_lcrdv(mesh_req_lcrdv),
    .mesh_rsp_flitv(mesh_rsp_flitv),
    .mesh_rsp_flit(mesh_rsp_flit),
    .mesh_rsp_lcrdv(mesh_rsp_lcrdv),
    .link0_tx_flitv(link0_tx_flitv),
    .link0_tx_flit(link0_tx_flit),
    .link0_tx_lcrdv(link0_tx_lcrdv),
    .link0_rx_flitv(link0_rx_flitv),
    .link0_rx_flit(link0_rx_flit),
    .link1_tx_flitv(link1_tx_flitv),
    .link1_tx_flit(link1_tx_flit),
    .link1_tx_lcrdv(link1_tx_lcrdv),
    .link1_rx_flitv(link1_rx_flitv),
    .link1_rx_flit(link1_rx_flit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .test_occ_en(test_occ_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real mesh_period = 1.0;
  bit scan_running = 0;
  string test_name = "";
  int unsigned seed = 1;
  real watchdog_ns = 60000.0;

  dvmp_model model;
  dvmp_link_partner partner[2];
  dvmp_random rng;

  bit live = 0;
  bit finished = 0;
  int unsigned mesh_cycle = 0;
  int unsigned link_cycle = 0;
  int unsigned fab_cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", mesh_period))
      ;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      ;
  end

  always begin
    #(mesh_period / 2.0);
    mesh_clk = ~mesh_clk;
  end

  // 0.454 + 0.455 keeps the 0.909 ns period at 1 ps resolution
  always begin
    #0.454;
    link_clk = 1;
    #0.455;
    link_clk = 0;
  end

  always begin
    #(FAB_PERIOD / 2.0);
    fab_clk = ~fab_clk;
  end

  always begin
    wait (scan_running);
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 0;
  end

  // failure reporting
  function automatic void bench_fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s at %0.3f ns", test_name, reason, $realtime);
      $finish;
    end
  endfunction

  function automatic string pending_failure();
    if (model != null && model.failure != "")
      return model.failure;
    for (int p = 0; p < 2; p++)
      if (partner[p] != null && partner[p].failure != "")
        return partner[p].failure;
    return "";
  endfunction

  always @(negedge mesh_clk)
    if (pending_failure() != "")
      bench_fail(pending_failure());

  initial begin
    #(1.0);
    #(watchdog_ns);
    bench_fail("watchdog: run did not finish");
  end

  // requester
  bit [127:0] request_queue[$];
  int request_credits = 0;
  bit request_hold = 0;
  bit request_overrun = 0;
  int unsigned txn_counter = 0;
  real accept_times[$];
  int accept_cycles[$];
  bit mesh_in_reset = 1;
  int mesh_reset_edges = 0;
  bit mesh_credit_seen = 0;

  // outputs must be quiet from the third rising edge after the reset port falls
  always @(posedge mesh_clk)
    if (!mesh_rst_n)
      mesh_reset_edges++;
    else
      mesh_reset_edges = 0;

  always @(negedge mesh_clk) begin
    mesh_cycle++;
    mesh_req_flitv <= 0;
    if (live && !mesh_in_reset) begin
      // A credit is counted at the end of its cycle and used from the next
      // one, as by a requester with a registered credit counter.
      if (request_overrun) begin
        request_overrun = 0;
        mesh_req_flitv <= 1;
        mesh_req_flit <= {78'd0, 20'(model.new_tag()), 11'h7FF, 12'hFFF, 3'd0, OP_TLBI};
      end else if (!request_hold && request_queue.size() > 0 && request_credits > 0) begin
        mesh_req_flitv <= 1;
        mesh_req_flit <= request_queue[0];
        request_credits--;
        void'(model.accept(request_queue.pop_front(), $realtime));
        accept_times.push_back($realtime);
        accept_cycles.push_back(mesh_cycle);
      end
      if (mesh_req_lcrdv) begin
        request_credits++;
        mesh_credit_seen = 1;
        if (request_credits > 15)
          bench_fail("more than 15 request credits outstanding");
      end
      if (request_credits + model.pending_count() > ENTRIES)
        bench_fail($sformatf("%0d request credits with %0d requests in flight", request_credits,
                             model.pending_count()));
    end else if (live && mesh_req_lcrdv && mesh_reset_edges >= 3) begin
      bench_fail($sformatf("request credit granted at rising edge %0d of mesh reset", mesh_reset_edges));
    end
  end

  function automatic int request(bit [3:0] opcode);
    bit [127:0] flit;
    int tag = model.new_tag();
    flit[3:0] = opcode;
    flit[6:4] = 3'(rng.next());
    flit[18:7] = txn_counter[11:0];
    flit[29:19] = txn_counter[22:12];
    flit[127:30] = {rng.next(), rng.next(), rng.next(), rng.next()};
    flit[49:30] = 20'(tag);
    txn_counter++;
    request_queue.push_back(flit);
    return tag;
  endfunction

  task automatic send(bit [3:0] opcode, int count);
    repeat (count)
      void'(request(opcode));
  endtask

  function automatic dvmp_op op_of(int tag);
    if (model.ops_by_tag.exists(tag))
      return model.ops_by_tag[tag];
    return null;
  endfunction

  // completion receiver
  int response_credits = 0;
  int response_limit = 15;
  int response_percent = 100;
  bit response_hold = 0;
  real completion_times[$];
  int recent_entries[$];

  always @(negedge mesh_clk) begin
    mesh_rsp_lcrdv <= 0;
    if (live && !mesh_in_reset) begin
      if (mesh_rsp_flitv) begin
        if (response_credits == 0)
          bench_fail("completion sent without a completion credit");
        else
          response_credits--;
        model.completion(mesh_rsp_flit, $realtime);
        completion_times.push_back($realtime);
        recent_entries.push_front(mesh_rsp_flit[31:24]);
        if (recent_entries.size() > 64)
          void'(recent_entries.pop_back());
      end
      if (!response_hold && mesh_credit_seen && response_credits < response_limit && rng.chance(response_percent)) begin
        mesh_rsp_lcrdv <= 1;
        response_credits++;
      end
    end else if (live && mesh_rsp_flitv && mesh_reset_edges >= 3) begin
      bench_fail($sformatf("completion sent at rising edge %0d of mesh reset", mesh_reset_edges));
    end
  end

  // link partners and pin checks
  int link_grace[2];
  int gap_normal[MAX_TARGETS];
  int gap_reduced[MAX_TARGETS];
  int rule_normal_n[MAX_TARGETS][3];
  int rule_normal_w[MAX_TARGETS][3];
  int rule_reduced_n[MAX_TARGETS][3];
  int rule_reduced_w[MAX_TARGETS][3];
  real limit_written_at = -1.0e6;
  real flit_times[MAX_TARGETS][$];
  bit limit_check = 1;
  // Busy reaches the scheduler through the status crossing, and by then at most
  // three FIFO entries (two waiting and one being expanded) can hold a flit for
  // the target. A retry can send those three again, so six flits bound what
  // leaves after busy has settled.
  int busy_allowance = 6;
  int flits_while_busy[MAX_TARGETS];
  int port0_first_cycle[int];
  int port_first_cycle[2][int];

  // operations due at each target, in allocation order, while a stream with
  // fixed target sets runs
  bit order_check = 0;
  int due_tags[MAX_TARGETS][$];
  int due_seq[MAX_TARGETS];

  function automatic string op_text(int tag);
    dvmp_op op = op_of(tag);
    string kind;
    if (op == null)
      return $sformatf("tag %0d", tag);
    case (op.opcode)
      OP_TLBI: kind = "TLBI";
      OP_BPI: kind = "BPI";
      OP_PICI: kind = "PICI";
      OP_VICI: kind = "VICI";
      OP_SYNC: kind = "SYNC";
      default: kind = "unsupported";
    endcase
    return $sformatf("%s %s", kind, op.name());
  endfunction

  function automatic void check_due(int t, bit [127:0] flit);
    int tag = int'(flit[49:30]);
    int seq = flit[12:7];
    if (due_tags[t].size() == 0) begin
      bench_fail($sformatf("target %0d received %s with seq %0d, and nothing was due", t, op_text(tag), seq));
      return;
    end
    if (tag != due_tags[t][0])
      bench_fail($sformatf("target %0d received %s with seq %0d where %s was due", t, op_text(tag), seq,
                           op_text(due_tags[t][0])));
    else if (due_seq[t] >= 0 && seq != due_seq[t])
      bench_fail($sformatf("target %0d received %s with seq %0d, not %0d", t, op_text(tag), seq, due_seq[t]));
    void'(due_tags[t].pop_front());
    due_seq[t] = (seq + 1) & 63;
  endfunction

  // the first operation sent after a mesh reset, and the epoch that the
  // operation before the reset carried
  int fresh_tag = -1;
  bit stale_epoch;
  bit fresh_seen;
  bit [127:0] fresh_flit;

  function automatic void check_fresh(int t, bit [127:0] flit);
    fresh_seen = 1;
    fresh_flit = flit;
    if (flit[13] == stale_epoch)
      bench_fail($sformatf("target %0d got %s after the resets with epoch %0d, the epoch of its TLBI from before them", t,
                           op_text(fresh_tag), flit[13]));
  endfunction

  // link cycles of each flit and acknowledgment at the pins, per target
  bit pin_record = 0;
  int unsigned flit_cycles[MAX_TARGETS][$];
  int unsigned ack_cycles[MAX_TARGETS][$];

  function automatic void clear_pin_record();
    for (int t = 0; t < MAX_TARGETS; t++) begin
      flit_cycles[t].delete();
      ack_cycles[t].delete();
    end
  endfunction

  function automatic void check_limits(int t, real now);
    int status;
    bit settled;
    int gap;
    if (!limit_check || t >= targets)
      return;
    status = partner[t / half].status[t];
    settled = now - partner[t / half].status_changed_at[t] > 40.0 * mesh_period
              && now - limit_written_at > 40.0 * mesh_period;

    if (status == STATUS_BUSY && settled) begin
      flits_while_busy[t]++;
      if (flits_while_busy[t] > busy_allowance)
        bench_fail($sformatf("target %0d got %0d flits after it reported busy", t, flits_while_busy[t]));
    end
    if (status != STATUS_BUSY)
      flits_while_busy[t] = 0;

    if (settled) begin
      gap = status == STATUS_WARNING ? gap_reduced[t] : gap_normal[t];
      if (gap > 0 && flit_times[t].size() > 0 && now - flit_times[t][$] < gap * mesh_period - 0.01)
        bench_fail($sformatf("target %0d flits %0.3f ns apart at the port, gap %0d mesh cycles", t,
                             now - flit_times[t][$], gap));
      for (int i = 0; i < 3; i++) begin
        int n = status == STATUS_WARNING ? rule_reduced_n[t][i] : rule_normal_n[t][i];
        int w = status == STATUS_WARNING ? rule_reduced_w[t][i] : rule_normal_w[t][i];
        int count = 1;
        if (n == 0 || n > 8)
          continue;
        for (int k = 0; k < flit_times[t].size(); k++)
          if (flit_times[t][k] > now - w * mesh_period + 0.01)
            count++;
        if (count > n)
          bench_fail($sformatf("target %0d: %0d flits within %0d mesh cycles at the port, rule allows %0d", t,
                               count, w, n));
      end
    end
    flit_times[t].push_back(now);
    while (flit_times[t].size() > 16)
      void'(flit_times[t].pop_front());
  endfunction

  task automatic link_step(int p, bit tx_valid, bit [127:0] tx_flit, output bit rx_valid, output bit [63:0] rx_flit,
                           output bit credit);
    bit valid = tx_valid;
    partner[p].now = $realtime;
    if (link_grace[p] > 0) begin
      link_grace[p]--;
      valid = 0;
    end
    if (valid && !partner[p].paused) begin
      int t = tx_flit[6:2];
      int tag = int'(tx_flit[49:30]);
      check_limits(t, $realtime);
      if (!port_first_cycle[p].exists(tag))
        port_first_cycle[p][tag] = link_cycle;
      if (order_check)
        check_due(t, tx_flit);
      if (tag == fresh_tag && !fresh_seen)
        check_fresh(t, tx_flit);
      if (pin_record && t < targets)
        flit_cycles[t].push_back(link_cycle);
    end
    partner[p].step(valid, tx_flit, rx_valid, rx_flit, credit);

    // The receive flit is driven at this falling edge and taken at the next
    // rising one, so its cycle counts from the flit's cycle just as the
    // partner's round trip does.
    if (pin_record && rx_valid) begin
      if (rx_flit[0])
        ack_cycles[rx_flit[5:1]].push_back(link_cycle);
      if (rx_flit[13])
        ack_cycles[rx_flit[18:14]].push_back(link_cycle);
    end
  endtask

  always @(negedge link_clk) begin
    bit rx_valid;
    bit [63:0] rx_flit;
    bit credit;
    link_cycle++;
    if (live) begin
      link_step(0, link0_tx_flitv, link0_tx_flit, rx_valid, rx_flit, credit);
      link0_rx_flitv <= rx_valid;
      link0_rx_flit <= rx_flit;
      link0_tx_lcrdv <= credit;
      link_step(1, link1_tx_flitv, link1_tx_flit, rx_valid, rx_flit, credit);
      link1_rx_flitv <= rx_valid;
      link1_rx_flit <= rx_flit;
      link1_tx_lcrdv <= credit;
    end else begin
      link0_rx_flitv <= 0;
      link1_rx_flitv <= 0;
      link0_tx_lcrdv <= 0;
      link1_tx_lcrdv <= 0;
    end
  end

  int fab_reset_edges = 0;

  always @(posedge fab_clk)
    if (!fab_rst_n)
      fab_reset_edges++;
    else
      fab_reset_edges = 0;

  // hreadyout stays high through a fabric reset, so no transfer is taken
  always @(negedge fab_clk) begin
    fab_cycle++;
    if (live && fab_reset_edges >= 3 && !ahb_hreadyout)
      bench_fail($sformatf("ahb_hreadyout low at rising edge %0d of fabric reset", fab_reset_edges));
  end

  // ahb-lite manager, one access at a time, driven and sampled on the falling edge
  bit ahb_busy = 0;
  bit ahb_aborted = 0;

  task automatic ahb_access(bit write, bit [15:0] address, bit [31:0] wdata, bit [2:0] size,
                            output bit [31:0] rdata, output bit error);
    bit first_error = 0;
    while (ahb_busy)
      @(negedge fab_clk);
    ahb_busy = 1;
    ahb_aborted = 0;
    rdata = '0;
    error = 0;
    @(negedge fab_clk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;

    // address phase, taken at the next rising edge with hready high
    while (!ahb_hreadyout || !fab_rst_n) begin
      @(negedge fab_clk);
      if (!fab_rst_n) begin
        ahb_aborted = 1;
        break;
      end
    end
    if (!ahb_aborted)
      @(negedge fab_clk);

    // data phase
    if (!ahb_aborted) begin
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= wdata;
      forever begin
        if (!fab_rst_n) begin
          ahb_aborted = 1;
          break;
        end
        if (ahb_hresp && !ahb_hreadyout)
          first_error = 1;
        if (ahb_hreadyout) begin
          rdata = ahb_hrdata;
          error = ahb_hresp;
          if (error && !first_error)
            bench_fail($sformatf("one-cycle error response at address %04h", address));
          break;
        end
        @(negedge fab_clk);
      end
    end
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_busy = 0;
    if (!ahb_aborted)
      @(negedge fab_clk);
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    ahb_access(1, address, data, 3'd2, rdata, error);
    if (error)
      bench_fail($sformatf("error response to a write of %04h", address));
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit error;
    ahb_access(0, address, '0, 3'd2, data, error);
    if (error)
      bench_fail($sformatf("error response to a read of %04h", address));
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      bench_fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  task automatic set_enable(target_mask_t value);
    model.write_enable_start(value, $realtime);
    reg_write(REG_TARGET_ENABLE, 32'(value));
    model.write_done($realtime);
  endtask

  task automatic set_compute(target_mask_t value);
    model.write_compute_start(value, $realtime);
    reg_write(REG_TARGET_COMPUTE, 32'(value));
    model.write_done($realtime);
  endtask

  task automatic set_gap(int t, int normal, int reduced);
    gap_normal[t] = normal;
    gap_reduced[t] = reduced;
    limit_written_at = $realtime;
    reg_write(reg_limit_gap(t), {6'd0, 10'(reduced), 6'd0, 10'(normal)});
    limit_written_at = $realtime;
  endtask

  task automatic set_rule(int t, int i, bit reduced, int n, int w);
    if (reduced) begin
      rule_reduced_n[t][i] = n;
      rule_reduced_w[t][i] = w;
    end else begin
      rule_normal_n[t][i] = n;
      rule_normal_w[t][i] = w;
    end
    limit_written_at = $realtime;
    reg_write(reduced ? reg_limit_reduced(t, i) : reg_limit_normal(t, i), {6'd0, 10'(w), 12'd0, 4'(n)});
    limit_written_at = $realtime;
  endtask

  task automatic clear_irq(bit [6:0] bits);
    reg_write(REG_IRQ_STATUS, 32'(bits));
    model.irq_expected &= ~bits;
  endtask

  task automatic check_irq();
    bit [31:0] data;
    reg_read(REG_IRQ_STATUS, data);
    if (data != 32'(model.irq_expected))
      bench_fail($sformatf("IRQ_STATUS %08h, expected %08h", data, model.irq_expected));
  endtask

  // waits
  task automatic mesh_wait(int cycles);
    repeat (cycles)
      @(negedge mesh_clk);
  endtask

  task automatic link_wait(int cycles);
    repeat (cycles)
      @(negedge link_clk);
  endtask

  task automatic wait_sent();
    while (request_queue.size() > 0)
      @(negedge mesh_clk);
  endtask

  task automatic drain(real limit_ns = 20000.0);
    real start = $realtime;
    while (request_queue.size() > 0 || model.pending_count() > 0
           || partner[0].pending_acks() > 0 || partner[1].pending_acks() > 0) begin
      @(negedge mesh_clk);
      if ($realtime - start > limit_ns)
        bench_fail($sformatf("%0d requests still outstanding after %0.0f ns", model.pending_count(), limit_ns));
    end
    mesh_wait(20);
  endtask

  task automatic wait_completed(int tag, real limit_ns = 10000.0);
    real start = $realtime;
    dvmp_op op;
    forever begin
      op = op_of(tag);
      if (op != null && op.completed)
        break;
      @(negedge mesh_clk);
      if ($realtime - start > limit_ns)
        bench_fail($sformatf("tag %0d not completed after %0.0f ns", tag, limit_ns));
    end
  endtask

  function automatic void set_round_trip(int t, int cycles);
    partner[t / half].round_trip[t] = cycles;
  endfunction

  function automatic void all_round_trips(int cycles);
    for (int t = 0; t < targets; t++)
      set_round_trip(t, cycles);
  endfunction

  function automatic void hold_acks(int t, bit value);
    partner[t / half].hold[t] = value;
  endfunction

  // build size from CONFIG, read once before the run's own reset
  // From a random start the resets must act before any output is judged: hold
  // them through the synchronizers and the reset handshake of every domain.
  task automatic read_size();
    bit [31:0] data;
    bit error;
    int count;
    int tries = 0;
    repeat (10)
      @(negedge fab_clk);
    fab_rst_n = 1;
    link_rst_n = 1;
    mesh_rst_n = 1;
    do begin
      ahb_access(0, REG_CONFIG, '0, 3'd2, data, error);
      tries++;
      if (tries > 50)
        bench_fail("CONFIG read gets an error response 50 times after reset");
    end while (error && !finished);
    count = data[7:0];
    if (count < 12 || count > 24 || count % 2 != 0)
      bench_fail($sformatf("CONFIG reports %0d target slots, not an even number from 12 to 24", count));
    if (data[31:8] != {8'd255, 8'(SYNC_SLOTS), 8'(QUEUE_DEPTH)})
      bench_fail($sformatf("CONFIG reads %08h", data));
    if (finished)
      return;
    set_targets(count);
    $display("CONFIG %08h: %0d targets, %0d on each link port", data, targets, half);
  endtask

  // resets
  task automatic reset_all();
    live = 0;
    mesh_rst_n = 0;
    link_rst_n = 0;
    fab_rst_n = 0;
    mesh_in_reset = 1;
    mesh_reset_done = 0;
    mesh_wait(12);
    model = new(mesh_period);
    partner[0] = new(0, model, seed);
    partner[1] = new(1, model, seed);
    request_queue.delete();
    request_credits = 0;
    response_credits = 0;
    mesh_credit_seen = 0;
    for (int t = 0; t < targets; t++) begin
      gap_normal[t] = 0;
      gap_reduced[t] = 0;
      flit_times[t].delete();
      flits_while_busy[t] = 0;
      for (int i = 0; i < 3; i++) begin
        rule_normal_n[t][i] = 0;
        rule_normal_w[t][i] = 0;
        rule_reduced_n[t][i] = 0;
        rule_reduced_w[t][i] = 0;
      end
    end
    link_grace[0] = 4;
    link_grace[1] = 4;
    live = 1;
    @(negedge fab_clk);
    fab_rst_n = 1;
    @(negedge link_clk);
    link_rst_n = 1;
    @(negedge mesh_clk);
    mesh_rst_n = 1;
    mesh_in_reset = 0;
    link_wait(60);
    partner[0].paused = 0;
    partner[1].paused = 0;
    while (!mesh_credit_seen)
      @(negedge mesh_clk);
    mesh_wait(20);
  endtask

  function automatic int longest_round_trip();
    int longest = 0;
    for (int t = 0; t < targets; t++)
      if (partner[t / half].round_trip[t] > longest)
        longest = partner[t / half].round_trip[t];
    return longest;
  endfunction

  // The epoch has one bit, so a second mesh reset waits until every flit and
  // acknowledgment from before the first has drained. 64 link cycles cover the
  // flits still inside the proxy when that reset came.
  bit mesh_reset_done = 0;
  int unsigned mesh_reset_link_cycle[2];

  task automatic wait_mesh_reset_drain();
    real start = $realtime;
    if (!mesh_reset_done)
      return;
    while (partner[0].cycle < mesh_reset_link_cycle[0] + longest_round_trip() + 64
           || partner[0].holds_any_ack_from(mesh_reset_link_cycle[0] + 64)
           || partner[1].holds_any_ack_from(mesh_reset_link_cycle[1] + 64)) begin
      @(negedge link_clk);
      if ($realtime - start > 5000.0)
        bench_fail("second mesh reset would come before the traffic of the first has drained");
    end
  endtask

  // mesh_rst_n low, with the bench's requester, receiver and limits cleared
  task automatic enter_mesh_reset();
    wait_mesh_reset_drain();
    mesh_reset_done = 1;
    mesh_reset_link_cycle[0] = partner[0].cycle;
    mesh_reset_link_cycle[1] = partner[1].cycle;
    @(posedge mesh_clk);
    #(0.1);
    mesh_rst_n = 0;
    mesh_wait(3);
    mesh_in_reset = 1;
    model.mesh_reset($realtime);
    partner[0].mesh_reset();
    partner[1].mesh_reset();
    request_credits = 0;
    response_credits = 0;
    mesh_credit_seen = 0;
    for (int t = 0; t < targets; t++) begin
      gap_normal[t] = 0;
      gap_reduced[t] = 0;
      for (int i = 0; i < 3; i++) begin
        rule_normal_n[t][i] = 0;
        rule_reduced_n[t][i] = 0;
      end
    end
  endtask

  // mesh reset alone: state is lost in the mesh domain only
  task automatic mesh_reset_pulse(int cycles);
    bit [31:0] rdata;
    bit error;
    enter_mesh_reset();

    // register access while the mesh domain is in reset
    ahb_access(0, REG_ID, '0, 3'd2, rdata, error);
    if (!error)
      bench_fail("register read during mesh reset got no error response");
    mesh_wait(cycles);
    @(negedge mesh_clk);
    mesh_rst_n = 1;
    mesh_in_reset = 0;
  endtask

  // assert just after a rising edge, so that the receive flit driven before it
  // has been captured and counted as the model counts it
  task automatic enter_link_reset();
    @(posedge link_clk);
    #(0.1);
    link_rst_n = 0;
    partner[0].link_reset();
    partner[1].link_reset();
    link_grace[0] = 3;
    link_grace[1] = 3;
    model.link_reset($realtime);
  endtask

  task automatic link_reset_pulse(int cycles);
    enter_link_reset();
    link_wait(cycles);
    @(negedge link_clk);
    link_rst_n = 1;
  endtask

  // Mesh and link resets with overlapping low times, the falls and the rises
  // each 6 ns apart in the given order. Each port stays low for at least
  // 20 cycles of its clock.
  task automatic overlapped_reset(bit mesh_falls_first, bit mesh_rises_first);
    real start;
    wait_mesh_reset_drain();
    start = $realtime;
    fork
      begin
        if (!mesh_falls_first)
          #(6.0);
        enter_mesh_reset();
        #(start + (mesh_rises_first ? 30.0 : 36.0) - $realtime);
        @(negedge mesh_clk);
        mesh_rst_n = 1;
        mesh_in_reset = 0;
      end
      begin
        if (mesh_falls_first)
          #(6.0);
        enter_link_reset();
        #(start + (mesh_rises_first ? 36.0 : 30.0) - $realtime);
        @(negedge link_clk);
        link_rst_n = 1;
      end
    join
  endtask

  // traffic tasks
  function automatic target_mask_t first_of_each_port(int count);
    target_mask_t low = target_mask_t'((1 << count) - 1);
    return low | low << half;
  endfunction

  task automatic finish_run();
    drain();
    check_irq();
    if (model.final_check() != "")
      bench_fail(model.final_check());
    if (pending_failure() != "")
      bench_fail(pending_failure());
    // a failure ends the run at the next time step, so nothing may follow it
    if (finished)
      return;
    $display("run %s: %0d requests accepted, %0d completed, %0d and %0d flits at the link ports", test_name,
             model.accepted, model.completed, partner[0].flits, partner[1].flits);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  `include "dvmp_tests.svh"

  initial begin
    rng = new(seed);
    mesh_wait(2);
    read_size();
    if (finished)
      wait (0);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "retry": test_retry();
      "reset_mesh": test_reset_mesh();
      "reset_link": test_reset_link();
      "reset_fab": test_reset_fab();
      "late_acks": test_late_acks();
      "flush": test_flush();
      "empty_sets": test_empty_sets();
      "throttle": test_throttle();
      "sync": test_sync();
      "ahb": test_ahb();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
