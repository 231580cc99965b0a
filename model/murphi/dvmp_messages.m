const
  TARGETS: 2;
  ENTRIES: 3;
  DEPTH: 2;
  SEQS: 4;
  LSEQS: 4;
  WINDOW: 3;
  FIFO_DEPTH: 2;
  TX_CHANNEL: 1;
  ACK_CHANNEL: 1;
  LINK_CHANNEL: 1;
  REQUESTS: 2;
  FAULTS: 1;
  ENABLE_CHANGES: 1;

type
  Target: 0..TARGETS-1;
  Entry: scalarset(ENTRIES);
  Seq: 0..SEQS-1;
  Lseq: 0..LSEQS-1;
  TargetSet: array [Target] of boolean;

  Kind: enum { OPERATION, SYNC, MARKER };
  EntryState: enum { FREE, WAITING, QUEUED, DONE, SENT };
  FlushPhase: enum { IDLE, MARKER_WAITING, MARKER_PUSHED };

  TrackerEntry: record
    state: EntryState;
    kind: Kind;
    targets: TargetSet;
    pending: 0..TARGETS;
    held: TargetSet;
    performed: TargetSet;
    flushed: TargetSet;
    older: array [Entry] of boolean;
  end;

  Queue: record
    slot: array [0..DEPTH-1] of Entry;
    enq: Seq;
    send: Seq;
    ack: Seq;
  end;

  SyncSlot: record
    valid: boolean;
    entry: Entry;
    position: array [Target] of Seq;
    remaining: TargetSet;
  end;

  FifoEntry: record
    kind: Kind;
    mask: TargetSet;
    entry: Entry;
    position: Seq;
  end;

  Flit: record
    target: Target;
    seq: Seq;
    epoch: boolean;
    lseq: Lseq;
    corrupt: boolean;
    live: boolean;
    entry: Entry;
  end;

  Acknowledgment: record
    seq: Seq;
    epoch: boolean;
  end;

  LinkMessage: record
    retry: boolean;
    lseq: Lseq;
  end;

var
  tracker: array [Entry] of TrackerEntry;
  fanout_list: array [0..ENTRIES-1] of Entry;
  fanout_count: 0..ENTRIES;
  enabled: TargetSet;
  queue: array [Target] of Queue;
  sync_slot: SyncSlot;
  flush: array [Target] of record phase: FlushPhase; position: Seq; end;

  fifo: array [0..FIFO_DEPTH-1] of FifoEntry;
  fifo_count: 0..FIFO_DEPTH;
  next_seq: array [Target] of Seq;
  issued: array [Target] of Seq;
  expected: array [Target] of Seq;
  epoch: boolean;
  lseq_next: Lseq;
  lseq_base: Lseq;
  replay_position: Lseq;
  replay: array [Lseq] of Flit;

  tx: array [0..TX_CHANNEL-1] of Flit;
  tx_count: 0..TX_CHANNEL;
  remote_expected: Lseq;
  remote_acked: Lseq;
  rx_ack: array [Target] of record message: array [0..ACK_CHANNEL-1] of Acknowledgment; count: 0..ACK_CHANNEL; end;
  rx_link: array [0..LINK_CHANNEL-1] of LinkMessage;
  rx_link_count: 0..LINK_CHANNEL;

  requests: 0..REQUESTS;
  faults: 0..FAULTS;
  enable_changes: 0..ENABLE_CHANGES;

function distance(from: Seq; upto: Seq): Seq;
begin
  return (upto + SEQS - from) % SEQS;
end;

function link_distance(from: Lseq; upto: Lseq): Lseq;
begin
  return (upto + LSEQS - from) % LSEQS;
end;

function passed(count: Seq; position: Seq): boolean;
begin
  return distance(position, count) >= 1 & distance(position, count) <= DEPTH;
end;

function occupancy(t: Target): Seq;
begin
  return distance(queue[t].ack, queue[t].enq);
end;

function allocated(e: Entry): boolean;
begin
  return tracker[e].state != FREE;
end;

function fanned_out(e: Entry): boolean;
begin
  return tracker[e].state != FREE & tracker[e].state != WAITING;
end;

function old_epoch_drained(): boolean;
begin
  return forall i: Lseq do isundefined(replay[i].epoch) | replay[i].epoch = epoch endforall
    & forall i: 0..TX_CHANNEL-1 do i >= tx_count | tx[i].epoch = epoch endforall
    & forall t: Target do
        forall i: 0..ACK_CHANNEL-1 do i >= rx_ack[t].count | rx_ack[t].message[i].epoch = epoch endforall
      endforall;
end;

function stale(t: Target; seq: Seq; flit_epoch: boolean): boolean;
begin
  return flit_epoch = epoch & distance(expected[t], seq) >= DEPTH;
end;

function stale_in_flight(t: Target): boolean;
begin
  return exists i: 0..ACK_CHANNEL-1 do
      i < rx_ack[t].count & stale(t, rx_ack[t].message[i].seq, rx_ack[t].message[i].epoch)
    endexists
    | exists i: 0..TX_CHANNEL-1 do
      i < tx_count & tx[i].target = t & stale(t, tx[i].seq, tx[i].epoch)
    endexists
    | exists i: Lseq do
      !isundefined(replay[i].target) & replay[i].target = t & stale(t, replay[i].seq, replay[i].epoch)
    endexists;
end;

-- ghost bookkeeping

procedure kill_flits(e: Entry);
begin
  for i: Lseq do
    if !isundefined(replay[i].live) & replay[i].live & replay[i].entry = e then
      replay[i].live := false;
      undefine replay[i].entry;
    endif;
  endfor;
  for i: 0..TX_CHANNEL-1 do
    if i < tx_count & tx[i].live & tx[i].entry = e then
      tx[i].live := false;
      undefine tx[i].entry;
    endif;
  endfor;
end;

procedure kill_all_flits();
begin
  for i: Lseq do
    if !isundefined(replay[i].live) then
      replay[i].live := false;
      undefine replay[i].entry;
    endif;
  endfor;
  for i: 0..TX_CHANNEL-1 do
    if i < tx_count then
      tx[i].live := false;
      undefine tx[i].entry;
    endif;
  endfor;
end;

-- tracker

procedure retire(e: Entry);
begin
  tracker[e].state := DONE;
end;

procedure sync_mark(t: Target);
begin
  if sync_slot.valid then
    if sync_slot.remaining[t] & passed(queue[t].ack, sync_slot.position[t]) then
      sync_slot.remaining[t] := false;
      undefine sync_slot.position[t];
    endif;
    if forall u: Target do !sync_slot.remaining[u] endforall then
      retire(sync_slot.entry);
      undefine sync_slot;
      sync_slot.valid := false;
    endif;
  endif;
end;

procedure pop(t: Target);
var e: Entry;
begin
  e := queue[t].slot[queue[t].ack % DEPTH];
  assert tracker[e].held[t] "operation counted twice";
  tracker[e].held[t] := false;
  undefine queue[t].slot[queue[t].ack % DEPTH];
  queue[t].ack := (queue[t].ack + 1) % SEQS;
  if tracker[e].kind = OPERATION then
    tracker[e].pending := tracker[e].pending - 1;
    if tracker[e].pending = 0 then
      retire(e);
    endif;
  endif;
end;

procedure finish_flush(t: Target);
begin
  if flush[t].phase = MARKER_PUSHED & queue[t].ack = flush[t].position then
    queue[t].send := flush[t].position;
    flush[t].phase := IDLE;
    undefine flush[t].position;
  endif;
end;

-- link side

procedure push_tx(f: Flit);
begin
  tx[tx_count] := f;
  tx_count := tx_count + 1;
end;

procedure pop_fifo();
var i: 0..FIFO_DEPTH;
begin
  i := 0;
  while i + 1 < fifo_count do
    fifo[i] := fifo[i + 1];
    i := i + 1;
  endwhile;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

procedure push_rx_link(retry: boolean; n: Lseq);
begin
  rx_link[rx_link_count].retry := retry;
  rx_link[rx_link_count].lseq := n;
  rx_link_count := rx_link_count + 1;
end;

procedure pop_rx_link();
var i: 0..LINK_CHANNEL;
begin
  i := 0;
  while i + 1 < rx_link_count do
    rx_link[i] := rx_link[i + 1];
    i := i + 1;
  endwhile;
  undefine rx_link[rx_link_count - 1];
  rx_link_count := rx_link_count - 1;
end;

procedure pop_rx_ack(t: Target);
var i: 0..ACK_CHANNEL;
begin
  i := 0;
  while i + 1 < rx_ack[t].count do
    rx_ack[t].message[i] := rx_ack[t].message[i + 1];
    i := i + 1;
  endwhile;
  undefine rx_ack[t].message[rx_ack[t].count - 1];
  rx_ack[t].count := rx_ack[t].count - 1;
end;

procedure pop_tx();
var i: 0..TX_CHANNEL;
begin
  i := 0;
  while i + 1 < tx_count do
    tx[i] := tx[i + 1];
    i := i + 1;
  endwhile;
  undefine tx[tx_count - 1];
  tx_count := tx_count - 1;
end;

procedure release_replay(upto: Lseq);
begin
  while lseq_base != upto do
    undefine replay[lseq_base];
    lseq_base := (lseq_base + 1) % LSEQS;
  endwhile;
end;

-- resets

procedure reset_link_side_of_mesh();
begin
  undefine fifo;
  fifo_count := 0;
  for t: Target do
    next_seq[t] := 0;
    issued[t] := 0;
    expected[t] := 0;
  endfor;
  epoch := !epoch;
end;

procedure reset_mesh();
begin
  undefine tracker;
  for e: Entry do
    tracker[e].state := FREE;
  endfor;
  undefine fanout_list;
  fanout_count := 0;
  for t: Target do
    enabled[t] := false;
    undefine queue[t].slot;
    queue[t].enq := 0;
    queue[t].send := 0;
    queue[t].ack := 0;
    flush[t].phase := IDLE;
    undefine flush[t].position;
  endfor;
  undefine sync_slot;
  sync_slot.valid := false;
end;

ruleset enable0: boolean; enable1: boolean do
startstate "power on"
begin
  reset_mesh();
  enabled[0] := enable0;
  enabled[1] := enable1;
  enable_changes := ENABLE_CHANGES;
  undefine fifo;
  fifo_count := 0;
  for t: Target do
    next_seq[t] := 0;
    issued[t] := 0;
    expected[t] := 0;
    undefine rx_ack[t].message;
    rx_ack[t].count := 0;
  endfor;
  epoch := false;
  lseq_next := 0;
  lseq_base := 0;
  replay_position := 0;
  undefine replay;
  undefine tx;
  tx_count := 0;
  remote_expected := 0;
  remote_acked := 0;
  undefine rx_link;
  rx_link_count := 0;
  requests := REQUESTS;
  faults := FAULTS;
end;
endruleset;

-- requester

ruleset e: Entry; k: Kind do
  rule "request"
    k != MARKER & tracker[e].state = FREE & requests > 0
  ==>
  begin
    requests := requests - 1;
    for x: Entry do
      tracker[e].older[x] := allocated(x);
      if allocated(x) then
        tracker[x].older[e] := false;
      endif;
    endfor;
    tracker[e].older[e] := false;
    tracker[e].state := WAITING;
    tracker[e].kind := k;
    fanout_list[fanout_count] := e;
    fanout_count := fanout_count + 1;
  endrule;
endruleset;

-- fanout

function in_set(e: Entry; t: Target): boolean;
begin
  return enabled[t] | (tracker[e].kind = SYNC & occupancy(t) != 0);
end;

function fanout_ready(): boolean;
var
  e: Entry;
begin
  if fanout_count = 0 then
    return false;
  endif;
  e := fanout_list[0];
  if exists t: Target do in_set(e, t) & occupancy(t) = DEPTH endexists then
    return false;
  endif;
  if tracker[e].kind = SYNC & sync_slot.valid & exists t: Target do in_set(e, t) endexists then
    return false;
  endif;
  return true;
end;

rule "fanout"
  fanout_ready()
==>
var
  e: Entry;
  set: TargetSet;
  size: 0..TARGETS;
begin
  e := fanout_list[0];
  size := 0;
  for t: Target do
    set[t] := in_set(e, t);
    if set[t] then
      size := size + 1;
    endif;
  endfor;

  for i: 0..ENTRIES-2 do
    if i + 1 < fanout_count then
      fanout_list[i] := fanout_list[i + 1];
    else
      undefine fanout_list[i];
    endif;
  endfor;
  undefine fanout_list[ENTRIES - 1];
  fanout_count := fanout_count - 1;

  tracker[e].targets := set;
  tracker[e].held := set;
  for t: Target do
    tracker[e].performed[t] := false;
    tracker[e].flushed[t] := false;
  endfor;
  tracker[e].state := QUEUED;
  if tracker[e].kind = OPERATION then
    tracker[e].pending := size;
  endif;

  if tracker[e].kind = SYNC & size > 0 then
    sync_slot.valid := true;
    sync_slot.entry := e;
    sync_slot.remaining := set;
  endif;

  for t: Target do
    if set[t] then
      if tracker[e].kind = SYNC then
        sync_slot.position[t] := queue[t].enq;
      endif;
      queue[t].slot[queue[t].enq % DEPTH] := e;
      queue[t].enq := (queue[t].enq + 1) % SEQS;
    endif;
  endfor;

  if size = 0 then
    retire(e);
  endif;
endrule;

-- port scheduler

ruleset t: Target do
  rule "schedule"
    flush[t].phase = IDLE & queue[t].send != queue[t].enq & fifo_count < FIFO_DEPTH
  ==>
  var
    e: Entry;
  begin
    e := queue[t].slot[queue[t].send % DEPTH];
    fifo[fifo_count].kind := tracker[e].kind;
    fifo[fifo_count].entry := e;
    for u: Target do
      fifo[fifo_count].mask[u] := false;
      if flush[u].phase = IDLE & queue[u].send != queue[u].enq then
        if queue[u].slot[queue[u].send % DEPTH] = e then
          fifo[fifo_count].mask[u] := true;
          queue[u].send := (queue[u].send + 1) % SEQS;
        endif;
      endif;
    endfor;
    fifo_count := fifo_count + 1;
  endrule;

  rule "flush marker"
    flush[t].phase = MARKER_WAITING & fifo_count < FIFO_DEPTH
  ==>
  begin
    fifo[fifo_count].kind := MARKER;
    for u: Target do
      fifo[fifo_count].mask[u] := (u = t);
    endfor;
    fifo[fifo_count].position := flush[t].position;
    fifo_count := fifo_count + 1;
    flush[t].phase := MARKER_PUSHED;
  endrule;
endruleset;

-- link tx

rule "link tx replay"
  replay_position != lseq_next & tx_count < TX_CHANNEL
==>
begin
  push_tx(replay[replay_position]);
  replay_position := (replay_position + 1) % LSEQS;
endrule;

rule "link tx marker"
  replay_position = lseq_next & fifo_count > 0 & fifo[0].kind = MARKER
==>
var
  t: Target;
begin
  for u: Target do
    if fifo[0].mask[u] then
      t := u;
    endif;
  endfor;
  next_seq[t] := fifo[0].position;
  issued[t] := fifo[0].position;
  if distance(expected[t], fifo[0].position) <= DEPTH then
    expected[t] := fifo[0].position;
  endif;
  pop_fifo();
endrule;

rule "link tx flit"
  replay_position = lseq_next & fifo_count > 0 & fifo[0].kind != MARKER
  & link_distance(lseq_base, lseq_next) < WINDOW & tx_count < TX_CHANNEL
==>
var
  t: Target;
  f: Flit;
  found: boolean;
begin
  found := false;
  for u: Target do
    if fifo[0].mask[u] & !found then
      t := u;
      found := true;
    endif;
  endfor;
  f.target := t;
  f.seq := next_seq[t];
  f.epoch := epoch;
  f.lseq := lseq_next;
  f.corrupt := false;
  f.live := true;
  f.entry := fifo[0].entry;
  replay[lseq_next] := f;
  push_tx(f);
  lseq_next := (lseq_next + 1) % LSEQS;
  replay_position := lseq_next;
  next_seq[t] := (next_seq[t] + 1) % SEQS;
  if distance(expected[t], next_seq[t]) > distance(expected[t], issued[t]) then
    issued[t] := next_seq[t];
  endif;
  fifo[0].mask[t] := false;
  if forall u: Target do !fifo[0].mask[u] endforall then
    pop_fifo();
  endif;
endrule;

-- far end of the link and the targets

function remote_ready(): boolean;
begin
  if tx_count = 0 then
    return false;
  elsif tx[0].corrupt then
    return rx_link_count < LINK_CHANNEL;
  elsif tx[0].lseq != remote_expected then
    return true;
  else
    return rx_ack[tx[0].target].count < ACK_CHANNEL;
  endif;
end;

rule "remote receive"
  remote_ready()
==>
var
  f: Flit;
  t: Target;
begin
  f := tx[0];
  t := f.target;
  if f.corrupt then
    pop_tx();
    push_rx_link(true, remote_expected);
    remote_acked := remote_expected;
  elsif f.lseq != remote_expected then
    pop_tx();
  else
    pop_tx();
    remote_expected := (remote_expected + 1) % LSEQS;
    if f.live then
      for x: Entry do
        if fanned_out(x) & tracker[f.entry].older[x] then
          if tracker[x].targets[t] & !tracker[x].performed[t] & !tracker[x].flushed[t] then
            error "target receives an operation ahead of an older one";
          endif;
        endif;
      endfor;
      tracker[f.entry].performed[t] := true;
    endif;
    rx_ack[t].message[rx_ack[t].count].seq := f.seq;
    rx_ack[t].message[rx_ack[t].count].epoch := f.epoch;
    rx_ack[t].count := rx_ack[t].count + 1;
  endif;
endrule;

rule "remote link acknowledge"
  remote_acked != remote_expected & rx_link_count < LINK_CHANNEL
==>
begin
  push_rx_link(false, (remote_expected + LSEQS - 1) % LSEQS);
  remote_acked := remote_expected;
endrule;

-- link rx

ruleset t: Target do
  rule "link rx acknowledgment"
    rx_ack[t].count > 0
  ==>
  var
    d: Seq;
  begin
    d := distance(expected[t], rx_ack[t].message[0].seq);
    if rx_ack[t].message[0].epoch = epoch then
      if d = 0 & next_seq[t] != expected[t] then
        expected[t] := (expected[t] + 1) % SEQS;
      elsif d < distance(expected[t], issued[t]) then
        -- sent before a link reset and not yet sent again, so dropped as late
      elsif d < DEPTH then
        error "acknowledgment ahead of the window";
      endif;
    endif;
    pop_rx_ack(t);
  endrule;
endruleset;

rule "link rx link field"
  rx_link_count > 0
==>
var
  n: Lseq;
  outstanding: Lseq;
begin
  n := rx_link[0].lseq;
  outstanding := link_distance(lseq_base, lseq_next);
  if link_distance(lseq_base, n) >= outstanding then
    error "link acknowledgment or retry outside the window";
  elsif rx_link[0].retry then
    release_replay(n);
    replay_position := n;
  else
    if link_distance(lseq_base, replay_position) <= link_distance(lseq_base, n) then
      replay_position := (n + 1) % LSEQS;
    endif;
    release_replay((n + 1) % LSEQS);
  endif;
  pop_rx_link();
endrule;

-- count crossing, collector and sync lane

ruleset t: Target do
  rule "count crossing"
    queue[t].ack != expected[t]
  ==>
  begin
    pop(t);
    sync_mark(t);
    finish_flush(t);
  endrule;

  rule "flush complete"
    flush[t].phase = MARKER_PUSHED & queue[t].ack = flush[t].position
  ==>
  begin
    finish_flush(t);
  endrule;
endruleset;

-- response

ruleset e: Entry do
  rule "completion"
    tracker[e].state = DONE
  ==>
  begin
    for t: Target do
      if tracker[e].targets[t] then
        assert tracker[e].performed[t] | tracker[e].flushed[t] "completion before a target acknowledged";
      endif;
    endfor;
    if tracker[e].kind = SYNC then
      for x: Entry do
        if fanned_out(x) & tracker[e].older[x] then
          for t: Target do
            if tracker[x].targets[t] then
              assert tracker[x].performed[t] | tracker[x].flushed[t] "sync completes ahead of an older operation";
            endif;
          endfor;
        endif;
      endfor;
    endif;
    tracker[e].state := SENT;
  endrule;

  rule "free"
    tracker[e].state = SENT & forall t: Target do !tracker[e].held[t] endforall
  ==>
  begin
    for i: 0..FIFO_DEPTH-1 do
      if i < fifo_count & fifo[i].kind != MARKER then
        assert fifo[i].entry != e "entry freed while the transmit fifo holds it";
      endif;
    endfor;
    kill_flits(e);
    undefine tracker[e];
    tracker[e].state := FREE;
    for x: Entry do
      if allocated(x) then
        tracker[x].older[e] := false;
      endif;
    endfor;
  endrule;
endruleset;

-- registers

ruleset t: Target do
  rule "enable change"
    enable_changes > 0
  ==>
  begin
    enable_changes := enable_changes - 1;
    enabled[t] := !enabled[t];
  endrule;

  -- flits and acknowledgments behind the window must drain before the target is flushed again,
  -- because a second jump of the expected number can bring them back into the window
  rule "flush start"
    faults > 0 & flush[t].phase = IDLE & !stale_in_flight(t)
  ==>
  begin
    faults := faults - 1;
    flush[t].phase := MARKER_WAITING;
    flush[t].position := queue[t].enq;
    for i: 0..DEPTH-1 do
      if i < occupancy(t) then
        tracker[queue[t].slot[(queue[t].ack + i) % DEPTH]].flushed[t] := true;
      endif;
    endfor;
  endrule;
endruleset;

-- faults

ruleset i: 0..TX_CHANNEL-1 do
  rule "corrupt flit"
    faults > 0 & i < tx_count & !tx[i].corrupt
  ==>
  begin
    faults := faults - 1;
    tx[i].corrupt := true;
  endrule;
endruleset;

ruleset keep0: boolean; keep1: boolean do
  rule "link reset"
    faults > 0
  ==>
  var
    keep: TargetSet;
  begin
    faults := faults - 1;
    keep[0] := keep0;
    keep[1] := keep1;

    undefine tx;
    tx_count := 0;
    undefine rx_link;
    rx_link_count := 0;
    for t: Target do
      if !keep[t] then
        undefine rx_ack[t].message;
        rx_ack[t].count := 0;
      endif;
    endfor;
    lseq_next := 0;
    lseq_base := 0;
    replay_position := 0;
    undefine replay;
    remote_expected := 0;
    remote_acked := 0;

    undefine fifo;
    fifo_count := 0;
    for t: Target do
      while queue[t].ack != expected[t] do
        pop(t);
        sync_mark(t);
      endwhile;
      if flush[t].phase = MARKER_PUSHED & queue[t].ack != flush[t].position then
        flush[t].phase := MARKER_WAITING;
      endif;
      finish_flush(t);
      queue[t].send := queue[t].ack;
      next_seq[t] := expected[t];
    endfor;
  endrule;
endruleset;

-- the link side holds its reset acknowledgment until the previous epoch has drained,
-- because a one-bit epoch cannot tell an acknowledgment from two resets back
rule "mesh reset"
  faults > 0 & old_epoch_drained()
==>
begin
  faults := faults - 1;
  reset_mesh();
  reset_link_side_of_mesh();
  kill_all_flits();
endrule;

rule "requester finished"
  requests = 0 & forall e: Entry do tracker[e].state = FREE endforall
==>
begin
endrule;

rule "faults end"
  faults > 0 | enable_changes > 0
==>
begin
  faults := 0;
  enable_changes := 0;
endrule;

-- properties

invariant "entry held only by queues of its set"
  forall e: Entry do
    fanned_out(e) -> forall t: Target do tracker[e].held[t] -> tracker[e].targets[t] endforall
  endforall;

invariant "queue within its depth"
  forall t: Target do
    occupancy(t) <= DEPTH
    & (flush[t].phase = IDLE -> distance(queue[t].ack, queue[t].send) <= occupancy(t))
  endforall;

invariant "link window"
  link_distance(lseq_base, lseq_next) <= WINDOW;

liveness "every accepted request completes"
  forall e: Entry do tracker[e].state = FREE endforall;
