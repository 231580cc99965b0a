package dvmp_model_pkg;

  // Arrays are sized for every build (the target field has five bits); the
  // build in use is read from CONFIG. A power of two keeps the simulator's
  // bounds checks out of indexed writes to class members.
  localparam int MAX_TARGETS = 32;
  localparam int QUEUE_DEPTH = 32;
  localparam int SYNC_SLOTS = 4;
  localparam int ENTRIES = 256;

  localparam bit [3:0] OP_TLBI = 4'h1;
  localparam bit [3:0] OP_BPI = 4'h2;
  localparam bit [3:0] OP_PICI = 4'h3;
  localparam bit [3:0] OP_VICI = 4'h4;
  localparam bit [3:0] OP_SYNC = 4'h5;

  // irq status bits
  localparam int IRQ_ACK_AHEAD0 = 0;
  localparam int IRQ_ACK_AHEAD1 = 1;
  localparam int IRQ_LINK_ERROR0 = 2;
  localparam int IRQ_LINK_ERROR1 = 3;
  localparam int IRQ_BAD_OPCODE = 4;
  localparam int IRQ_REQ_OVERRUN = 5;
  localparam int IRQ_CREDIT_OVERRUN = 6;

  // acknowledgment outcomes
  localparam int ACK_COUNTED = 0;
  localparam int ACK_OLD_EPOCH = 1;
  localparam int ACK_AHEAD = 2;
  localparam int ACK_BEHIND = 3;
  localparam int ACK_FOREIGN = 4;
  localparam int ACK_DOUBLE = 5;
  localparam int ACK_UNKNOWN = 6;

  typedef bit [MAX_TARGETS-1:0] target_mask_t;

  int targets = MAX_TARGETS;
  int half = MAX_TARGETS / 2;

  function automatic void set_targets(int count);
    targets = count;
    half = count / 2;
  endfunction

  function automatic target_mask_t all_targets();
    return target_mask_t'((1 << targets) - 1);
  endfunction

  function automatic target_mask_t port_targets(int port);
    target_mask_t low = target_mask_t'((1 << half) - 1);
    return port == 0 ? low : low << half;
  endfunction

  // xorshift, so that every simulator draws the same traffic from one seed
  class dvmp_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic bit is_supported(bit [3:0] opcode);
    return opcode >= OP_TLBI && opcode <= OP_SYNC;
  endfunction

  function automatic bit is_compute_class(bit [3:0] opcode);
    return opcode == OP_BPI || opcode == OP_PICI || opcode == OP_VICI;
  endfunction

  class dvmp_op;
    int index;
    int generation;
    bit [3:0] opcode;
    bit [11:0] txn_id;
    bit [10:0] src_id;
    bit [97:0] dvm;
    bit is_sync;
    bit supported;
    real accepted_at;
    int version_low;
    target_mask_t sent;
    target_mask_t acked;
    target_mask_t flushed;
    real ack_time[MAX_TARGETS];
    real first_flit_time[MAX_TARGETS];
    int seq[MAX_TARGETS];
    bit completed;
    bit abandoned;
    real completed_at;
    int entry;
    int completion_order;
    real last_ack_time;

    function new(int index_value);
      index = index_value;
      entry = -1;
      last_ack_time = 0.0;
      foreach (ack_time[t])
        ack_time[t] = 0.0;
    endfunction

    function string name();
      return $sformatf("op %0d (opcode %0h txn %03h src %03h)", index, opcode, txn_id, src_id);
    endfunction
  endclass

  // one value of TARGET_ENABLE and TARGET_COMPUTE, from the start of its write
  // until the write is known to have reached the mesh domain
  class dvmp_version;
    target_mask_t enable;
    target_mask_t compute;
    real started_at;
    real settled_at;
  endclass

  class dvmp_flush;
    int target;
    real started_at;
    real done_at;
    bit done;
  endclass

  class dvmp_model;
    real mesh_period;
    string failure;

    dvmp_op ops_by_tag[int];
    dvmp_op live[int];
    dvmp_op outstanding[bit [22:0]];
    dvmp_op completed_syncs[$];
    dvmp_version versions[$];
    dvmp_flush flushes[$];

    int accepted;
    int completed;
    int accepted_base;
    int completed_base;
    int generation;
    int next_tag;
    int completion_count;
    real entry_freed_at[ENTRIES];
    int entry_holder[ENTRIES];

    // per target view of the queues, built from the flits seen
    dvmp_op sent_ops[MAX_TARGETS][$];
    int sent_seq[MAX_TARGETS][$];
    int send_position[MAX_TARGETS];
    int ack_position[MAX_TARGETS];
    int expected[MAX_TARGETS];
    bit expected_known[MAX_TARGETS];
    bit renumber[MAX_TARGETS];
    bit flushing[MAX_TARGETS];
    int last_index[MAX_TARGETS];
    int last_seq[MAX_TARGETS];
    bit any_sent[MAX_TARGETS];

    // each link port keeps its own epoch, whose power-up value is free
    bit epoch[2];
    bit epoch_known[2];
    bit old_epoch[2];
    bit old_epoch_known[2];

    bit [6:0] irq_expected;
    bit [6:0] irq_possible;

    function new(real mesh_period_ns);
      mesh_period = mesh_period_ns;
      failure = "";
      generation = 0;
      next_tag = 1;
      epoch_known = '{0, 0};
      old_epoch_known = '{0, 0};
      accepted = 0;
      completed = 0;
      accepted_base = 0;
      completed_base = 0;
      completion_count = 0;
      foreach (entry_freed_at[e]) begin
        entry_freed_at[e] = -1.0;
        entry_holder[e] = -1;
      end
      clear_targets();
      add_version('0, '0, 0.0, 0.0);
    endfunction

    function void fail(string text);
      if (failure == "")
        failure = text;
    endfunction

    function void clear_targets();
      for (int t = 0; t < targets; t++) begin
        sent_ops[t].delete();
        sent_seq[t].delete();
        send_position[t] = 0;
        ack_position[t] = 0;
        expected[t] = 0;
        expected_known[t] = 1;
        renumber[t] = 0;
        flushing[t] = 0;
        last_index[t] = -1;
        last_seq[t] = 63;
        any_sent[t] = 0;
      end
    endfunction

    // configuration history
    function void add_version(target_mask_t enable, target_mask_t compute, real started, real settled);
      dvmp_version v = new();
      v.enable = enable;
      v.compute = compute;
      v.started_at = started;
      v.settled_at = settled;
      versions.push_back(v);
    endfunction

    function target_mask_t current_enable();
      return versions[versions.size() - 1].enable;
    endfunction

    function target_mask_t current_compute();
      return versions[versions.size() - 1].compute;
    endfunction

    function void write_enable_start(target_mask_t value, real now);
      add_version(value, current_compute(), now, 1.0e18);
    endfunction

    function void write_compute_start(target_mask_t value, real now);
      add_version(current_enable(), value, now, 1.0e18);
    endfunction

    // the register takes effect from the second mesh cycle after the write,
    // which is no later than the response seen on the bus
    function void write_done(real now);
      versions[versions.size() - 1].settled_at = now + 3.0 * mesh_period;
    endfunction

    function int version_at(real now);
      int found = 0;
      foreach (versions[v])
        if (versions[v].settled_at <= now)
          found = v;
      return found;
    endfunction

    function int version_started_before(real now);
      int found = 0;
      foreach (versions[v])
        if (versions[v].started_at <= now)
          found = v;
      return found;
    endfunction

    function target_mask_t class_set(dvmp_op op, int v);
      if (!op.supported)
        return '0;
      if (is_compute_class(op.opcode))
        return versions[v].enable & versions[v].compute;
      return versions[v].enable;
    endfunction

    // requests
    function int new_tag();
      int tag = next_tag;
      next_tag = (next_tag + 1) & 20'hFFFFF;
      if (next_tag == 0)
        next_tag = 1;
      return tag;
    endfunction

    function dvmp_op accept(bit [127:0] flit, real now);
      dvmp_op op = new(accepted);
      bit [22:0] key;
      int tag;
      op.generation = generation;
      op.opcode = flit[3:0];
      op.txn_id = flit[18:7];
      op.src_id = flit[29:19];
      op.dvm = flit[127:30];
      op.supported = is_supported(op.opcode);
      op.is_sync = op.opcode == OP_SYNC;
      op.accepted_at = now;
      op.version_low = version_at(now);
      tag = int'(op.dvm[19:0]);
      key = {op.src_id, op.txn_id};
      if (outstanding.exists(key))
        fail($sformatf("bench sent txn %03h src %03h twice", op.txn_id, op.src_id));
      outstanding[key] = op;
      ops_by_tag[tag] = op;
      live[op.index] = op;
      accepted++;
      if (!op.supported)
        irq_expected[IRQ_BAD_OPCODE] = 1;
      return op;
    endfunction

    function bit possible_member(dvmp_op op, int t);
      int high = versions.size() - 1;
      for (int v = op.version_low; v <= high; v++)
        if (class_set(op, v)[t])
          return 1;
      return 0;
    endfunction

    // a sync also goes to every target whose queue may still hold an older operation
    function bit possibly_busy_queue(dvmp_op sync_op, int t);
      foreach (live[i]) begin
        dvmp_op older = live[i];
        if (older.index >= sync_op.index)
          break;
        if (older.generation == sync_op.generation && possible_member(older, t))
          if (!older.acked[t] || older.ack_time[t] > sync_op.accepted_at - 200.0 * mesh_period)
            return 1;
      end
      for (int k = sent_ops[t].size() - 1; k >= 0; k--) begin
        dvmp_op older = sent_ops[t][k];
        if (older.index < sync_op.index && older.generation == sync_op.generation)
          if (!older.acked[t] || older.ack_time[t] > sync_op.accepted_at - 200.0 * mesh_period)
            return 1;
      end
      return 0;
    endfunction

    // transmit flits accepted by a link partner, in link order
    function void transmit(int port, bit [127:0] flit, real now);
      int kind = flit[1:0];
      int t = flit[6:2];
      int seq = flit[12:7];
      bit flit_epoch = flit[13];
      int tag = int'(flit[49:30]);
      dvmp_op op;
      int position;

      if (kind > 1) begin
        fail($sformatf("port %0d sent kind %0d", port, kind));
        return;
      end
      if (flit[29:22] != 0) begin
        fail($sformatf("port %0d flit bits 29:22 not zero", port));
        return;
      end
      if (t >= targets || t / half != port) begin
        fail($sformatf("port %0d sent a flit for target %0d", port, t));
        return;
      end
      if (!ops_by_tag.exists(tag)) begin
        fail($sformatf("target %0d got a flit with DVM bits of no request", t));
        return;
      end
      op = ops_by_tag[tag];

      // flits of operations lost in a mesh reset may still leave with the old epoch
      if (op.generation != generation) begin
        if (!old_epoch_known[port] || flit_epoch != old_epoch[port])
          fail($sformatf("target %0d got %s from before the mesh reset with epoch %0d", t, op.name(), flit_epoch));
        return;
      end

      if (!epoch_known[port]) begin
        epoch[port] = flit_epoch;
        epoch_known[port] = 1;
      end else if (flit_epoch != epoch[port]) begin
        fail($sformatf("target %0d flit epoch %0d, current epoch of port %0d %0d", t, flit_epoch, port, epoch[port]));
        return;
      end

      if (kind != (op.is_sync ? 1 : 0)) begin
        fail($sformatf("target %0d got %s with kind %0d", t, op.name(), kind));
        return;
      end
      if (flit[127:30] != op.dvm) begin
        fail($sformatf("target %0d got %s with changed DVM bits", t, op.name()));
        return;
      end
      if (!op.supported) begin
        fail($sformatf("target %0d got unsupported %s", t, op.name()));
        return;
      end
      if (!op.is_sync && !possible_member(op, t)) begin
        fail($sformatf("target %0d is in no possible target set of %s", t, op.name()));
        return;
      end
      if (op.is_sync && !possible_member(op, t) && !possibly_busy_queue(op, t)) begin
        fail($sformatf("target %0d got %s but was neither enabled nor busy", t, op.name()));
        return;
      end

      // resend after a link reset: the first unacknowledged position on, with the
      // number it first had; positions counted since the rewind may be skipped
      if (send_position[t] < sent_ops[t].size()) begin
        position = -1;
        for (int k = send_position[t]; k < sent_ops[t].size(); k++) begin
          if (sent_ops[t][k] == op) begin
            position = k;
            break;
          end
          if (k >= ack_position[t])
            break;
        end
        if (position < 0 && ack_position[t] < sent_ops[t].size()) begin
          fail($sformatf("target %0d got %s where the resend of %s was due", t, op.name(),
                         sent_ops[t][send_position[t]].name()));
          return;
        end
        if (position >= 0) begin
          if (seq != sent_seq[t][position]) begin
            fail($sformatf("target %0d resent %s with seq %0d, first sent with %0d", t, op.name(), seq,
                           sent_seq[t][position]));
            return;
          end
          send_position[t] = position + 1;
          return;
        end
        send_position[t] = sent_ops[t].size();
      end

      // new flit for this target; a number out of line during a flush can
      // only be the flush position, so the flush has completed
      if (flushing[t] && seq != ((last_seq[t] + 1) & 63))
        finish_flush(t);
      if (op.index <= last_index[t]) begin
        fail($sformatf("target %0d got %s after op %0d: out of allocation order", t, op.name(), last_index[t]));
        return;
      end
      if (renumber[t]) begin
        renumber[t] = 0;
        expected[t] = seq;
        expected_known[t] = 1;
      end else if (seq != ((last_seq[t] + 1) & 63)) begin
        fail($sformatf("target %0d got %s with seq %0d, expected %0d", t, op.name(), seq, (last_seq[t] + 1) & 63));
        return;
      end
      if (op.sent[t]) begin
        fail($sformatf("target %0d got %s twice as a new flit", t, op.name()));
        return;
      end
      op.sent[t] = 1;
      op.seq[t] = seq;
      op.first_flit_time[t] = now;
      sent_ops[t].push_back(op);
      sent_seq[t].push_back(seq);
      send_position[t] = sent_ops[t].size();
      last_index[t] = op.index;
      last_seq[t] = seq;
      any_sent[t] = 1;
      trim(t);
    endfunction

    function void trim(int t);
      while (ack_position[t] > 0 && send_position[t] > 0 && sent_ops[t].size() > 2 * QUEUE_DEPTH) begin
        void'(sent_ops[t].pop_front());
        void'(sent_seq[t].pop_front());
        ack_position[t]--;
        send_position[t]--;
      end
    endfunction

    // one target acknowledgment as link rx must judge it
    function int acknowledge(int port, int t, int seq, bit ack_epoch, bit doubled, real now);
      int d;
      dvmp_op op;
      if (t >= targets || t / half != port) begin
        irq_expected[IRQ_ACK_AHEAD0 + port] = 1;
        return ACK_FOREIGN;
      end
      if (doubled) begin
        irq_expected[IRQ_ACK_AHEAD0 + port] = 1;
        return ACK_DOUBLE;
      end
      if (!epoch_known[port])
        return ACK_UNKNOWN;
      if (ack_epoch != epoch[port])
        return ACK_OLD_EPOCH;
      if (!expected_known[t])
        return ACK_BEHIND;
      d = (seq - expected[t]) & 63;
      if (d >= 32)
        return ACK_BEHIND;
      if (d > 0) begin
        irq_expected[IRQ_ACK_AHEAD0 + port] = 1;
        return ACK_AHEAD;
      end
      expected[t] = (expected[t] + 1) & 63;
      if (ack_position[t] >= sent_ops[t].size()) begin
        if (!flushing[t])
          fail($sformatf("bench acknowledged target %0d seq %0d before any flit", t, seq));
        return ACK_COUNTED;
      end
      op = sent_ops[t][ack_position[t]];
      ack_position[t]++;
      if (!op.acked[t]) begin
        op.acked[t] = 1;
        op.ack_time[t] = now;
        if (now > op.last_ack_time)
          op.last_ack_time = now;
      end
      if (op.completed && !op.flushed[t])
        fail($sformatf("%s completed before target %0d acknowledged it", op.name(), t));
      return ACK_COUNTED;
    endfunction

    // a receive flit, both acknowledgments in order
    function void receive(int port, bit [63:0] flit, real now, output int outcome0, output int outcome1);
      outcome0 = -1;
      outcome1 = -1;
      if (flit[0])
        outcome0 = acknowledge(port, flit[5:1], flit[11:6], flit[12], 0, now);
      if (flit[13])
        outcome1 = acknowledge(port, flit[18:14], flit[24:19], flit[25], flit[0] && flit[5:1] == flit[18:14], now);
    endfunction

    // completions
    function bit flush_allows(int t, dvmp_op op);
      foreach (flushes[f])
        if (flushes[f].target == t && flushes[f].started_at >= op.accepted_at - 1.0
            && flushes[f].started_at <= op.completed_at)
          return 1;
      return 0;
    endfunction

    function void completion(bit [63:0] flit, real now);
      bit [22:0] key = {flit[22:12], flit[11:0]};
      dvmp_op op;
      int entry = flit[31:24];
      target_mask_t delivered;
      bit matched;

      if (!outstanding.exists(key)) begin
        fail($sformatf("completion with txn %03h src %03h matches no outstanding request", flit[11:0], flit[22:12]));
        return;
      end
      op = outstanding[key];
      outstanding.delete(key);
      live.delete(op.index);
      op.completed = 1;
      op.completed_at = now;
      op.entry = entry;
      op.completion_order = completion_count;
      completion_count++;
      completed++;

      if (flit[63:32] != 0)
        fail($sformatf("completion of %s has bits 63:32 set", op.name()));
      if (flit[23] != !op.supported)
        fail($sformatf("completion of %s has error %0d", op.name(), flit[23]));

      // an entry is reused only after its completion has left
      if (entry_holder[entry] >= 0 && entry_freed_at[entry] >= op.accepted_at)
        fail($sformatf("entry %0d was held by %s and op %0d at once", entry, op.name(), entry_holder[entry]));
      entry_holder[entry] = op.index;
      entry_freed_at[entry] = now;

      // a flush in progress may complete the operation before the bench sees it end
      for (int t = 0; t < targets; t++) begin
        if (op.sent[t] && !op.acked[t] && flushing[t])
          op.flushed[t] = 1;
        if (op.sent[t] && !op.acked[t] && !op.flushed[t])
          fail($sformatf("%s completed before target %0d acknowledged it", op.name(), t));
      end

      // the set taken at fanout lies between the acceptance and the completion
      delivered = op.sent | op.flushed;
      matched = 0;
      for (int v = op.version_low; v <= version_started_before(now); v++) begin
        target_mask_t wanted = class_set(op, v);
        target_mask_t missing = wanted & ~delivered;
        target_mask_t extra = delivered & ~wanted;
        bit ok = 1;
        for (int t = 0; t < targets; t++) begin
          if (missing[t] && !flush_allows(t, op))
            ok = 0;
          if (extra[t] && !(op.is_sync && possibly_busy_queue(op, t)) && !op.flushed[t])
            ok = 0;
        end
        if (ok) begin
          matched = 1;
          break;
        end
      end
      if (!matched)
        fail($sformatf("%s completed with targets %08h, which no enable setting in its window gives", op.name(),
                       op.sent));

      if (op.is_sync) begin
        foreach (live[i]) begin
          dvmp_op older = live[i];
          if (older.index >= op.index)
            break;
          if (older.generation != op.generation)
            continue;
          for (int t = 0; t < targets; t++)
            if (older.sent[t] && !older.acked[t] && !older.flushed[t] && !flushing[t])
              fail($sformatf("SYNC %s completed before target %0d acknowledged older %s", op.name(), t, older.name()));
        end
        completed_syncs.push_back(op);
      end else begin
        foreach (completed_syncs[s]) begin
          dvmp_op sync_op = completed_syncs[s];
          if (sync_op.index > op.index && sync_op.generation == op.generation)
            for (int t = 0; t < targets; t++)
              if (op.sent[t] && !op.flushed[t] && op.ack_time[t] > sync_op.completed_at)
                fail($sformatf("SYNC %s completed before target %0d acknowledged older %s", sync_op.name(), t,
                               op.name()));
        end
      end
      prune_syncs();
    endfunction

    function void prune_syncs();
      int oldest = accepted;
      foreach (live[i]) begin
        oldest = i;
        break;
      end
      while (completed_syncs.size() > 0 && completed_syncs[0].index < oldest)
        void'(completed_syncs.pop_front());
    endfunction

    // flush by register command
    function void flush_start(int t, real now);
      dvmp_flush f = new();
      f.target = t;
      f.started_at = now;
      f.done = 0;
      flushes.push_back(f);
      flushing[t] = 1;
      for (int k = ack_position[t]; k < sent_ops[t].size(); k++)
        sent_ops[t][k].flushed[t] = 1;
      ack_position[t] = sent_ops[t].size();
    endfunction

    function void finish_flush(int t);
      flushing[t] = 0;
      for (int k = ack_position[t]; k < sent_ops[t].size(); k++)
        sent_ops[t][k].flushed[t] = 1;
      ack_position[t] = sent_ops[t].size();
      send_position[t] = sent_ops[t].size();
      expected_known[t] = 0;
      renumber[t] = 1;
    endfunction

    // the first flit after the flush carries the flush position
    function void flush_done(int t, real now);
      foreach (flushes[f])
        if (flushes[f].target == t && !flushes[f].done) begin
          flushes[f].done = 1;
          flushes[f].done_at = now;
        end
      if (flushing[t])
        finish_flush(t);
    endfunction

    // resets
    function void mesh_reset(real now);
      foreach (live[i]) begin
        live[i].abandoned = 1;
        live[i].completed_at = now;
      end
      live.delete();
      outstanding.delete();
      completed_syncs.delete();
      flushes.delete();
      generation++;
      accepted_base = accepted;
      completed_base = completed;
      // a mesh reset toggles the epoch, and only a mesh reset does
      for (int port = 0; port < 2; port++) begin
        if (epoch_known[port]) begin
          old_epoch[port] = epoch[port];
          old_epoch_known[port] = 1;
          epoch[port] = !epoch[port];
        end
      end
      clear_targets();
      add_version('0, '0, now, now);
      foreach (entry_holder[e])
        entry_holder[e] = -1;
    endfunction

    // unacknowledged operations are sent again with their own numbers
    function void link_reset(real now);
      for (int t = 0; t < targets; t++) begin
        send_position[t] = ack_position[t];
      end
    endfunction

    function int pending_count();
      return outstanding.size();
    endfunction

    function string final_check();
      if (failure != "")
        return failure;
      foreach (outstanding[key])
        return $sformatf("%s never completed (%0d outstanding)", outstanding[key].name(), outstanding.size());
      return "";
    endfunction
  endclass

endpackage
