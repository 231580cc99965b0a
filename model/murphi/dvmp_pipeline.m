const
  TARGETS: 2;
  ENTRIES: 3;
  BANKS: 2;
  DEPTH: 2;
  SEQS: 4;
  REQUESTS: 6;

type
  Target: 0..TARGETS-1;
  Entry: 0..ENTRIES-1;
  Bank: 0..BANKS-1;
  Seq: 0..SEQS-1;
  Id: 0..REQUESTS-1;
  TargetSet: array [Target] of boolean;

  Kind: enum { OPERATION, SYNC };
  EntryState: enum { FREE, FANOUT, QUEUED, DONE, RELEASE };

  TrackerEntry: record
    state: EntryState;
    kind: Kind;
    pending: 0..TARGETS;
    held: TargetSet;
  end;

  MaskWord: record
    bits: TargetSet;
    id: Id;
  end;

  Queue: record
    slot: array [0..DEPTH-1] of Entry;
    enq: Seq;
    send: Seq;
    ack: Seq;
    count: Seq;
  end;

  SyncSlot: record
    valid: boolean;
    entry: Entry;
    position: array [Target] of Seq;
    marked: TargetSet;
    remaining: 0..TARGETS;
  end;

  Pipeline: record
    tracker: array [Entry] of TrackerEntry;
    free_list: array [0..ENTRIES-1] of Entry;
    free_count: 0..ENTRIES;
    fanout_list: array [0..ENTRIES-1] of Entry;
    fanout_count: 0..ENTRIES;
    queue: array [Target] of Queue;
    sync_slot: SyncSlot;
    candidate: array [Bank] of Entry;
    sent_mask: array [Entry] of MaskWord;
    ack_mask: array [Entry] of TargetSet;
    round_robin: Target;
  end;

var
  pipe: Pipeline;
  requests: 0..REQUESTS;
  owner: array [Entry] of Id;
  outstanding: array [Id] of boolean;
  older: array [Entry] of array [Entry] of boolean;
  position: array [Entry] of array [Target] of Seq;
  sync_age: 0..3;

function distance(from: Seq; upto: Seq): Seq;
begin
  return (upto + SEQS - from) % SEQS;
end;

function occupancy(q: Queue): Seq;
begin
  return distance(q.ack, q.enq);
end;

function in_queue(q: Queue; e: Entry): boolean;
begin
  return exists i: 0..DEPTH-1 do
    i < occupancy(q) & q.slot[(q.ack + i) % DEPTH] = e
  endexists;
end;

function passed(count: Seq; position: Seq): boolean;
begin
  return distance(position, count) >= 1 & distance(position, count) <= DEPTH;
end;

function head(q: Queue): Entry;
begin
  return q.slot[q.ack % DEPTH];
end;

function acknowledged(q: Queue): boolean;
begin
  return q.ack != q.count;
end;

startstate "reset"
begin
  undefine pipe;
  for e: Entry do
    pipe.tracker[e].state := FREE;
    pipe.free_list[e] := e;
  endfor;
  pipe.free_count := ENTRIES;
  pipe.fanout_count := 0;
  for t: Target do
    pipe.queue[t].enq := 0;
    pipe.queue[t].send := 0;
    pipe.queue[t].ack := 0;
    pipe.queue[t].count := 0;
  endfor;
  pipe.sync_slot.valid := false;
  pipe.round_robin := 0;
  requests := REQUESTS;
  undefine owner;
  for i: Id do
    outstanding[i] := false;
  endfor;
  undefine older;
  undefine position;
  sync_age := 0;
end;

ruleset request: 0..2; step0: 0..2; step1: 0..2; credit: boolean do
  rule "mesh cycle"
    (request = 0 | (requests > 0 & pipe.free_count > 0))
    & step0 <= distance(pipe.queue[0].count, pipe.queue[0].send)
    & step1 <= distance(pipe.queue[1].count, pipe.queue[1].send)
  ==>
  var
    s: Pipeline;
    n: Pipeline;
    e: Entry;
    c: Entry;
    t: Target;
    step: array [Target] of 0..2;
    payload_busy: boolean;
    sent_mask_written: boolean;
    ack_port_taken: array [Bank] of boolean;
    fanout_stall: boolean;
    found: boolean;
    taken: 0..TARGETS;
    popped: TargetSet;
    all_passed: boolean;
  begin
    s := pipe;
    n := pipe;
    step[0] := step0;
    step[1] := step1;
    payload_busy := false;
    sent_mask_written := false;
    for b: Bank do
      ack_port_taken[b] := false;
    endfor;

    -- ingress
    if request != 0 then
      e := s.free_list[0];
      for i: 0..ENTRIES-2 do
        if i + 1 < s.free_count then
          n.free_list[i] := s.free_list[i + 1];
        else
          undefine n.free_list[i];
        endif;
      endfor;
      undefine n.free_list[ENTRIES - 1];
      n.free_count := s.free_count - 1;
      assert s.tracker[e].state = FREE "free list hands out an entry in use";

      n.tracker[e].state := FANOUT;
      if request = 1 then
        n.tracker[e].kind := OPERATION;
      else
        n.tracker[e].kind := SYNC;
      endif;
      n.fanout_list[s.fanout_count] := e;
      n.fanout_count := s.fanout_count + 1;

      payload_busy := true;
      owner[e] := REQUESTS - requests;
      outstanding[REQUESTS - requests] := true;
      requests := requests - 1;
      for x: Entry do
        older[e][x] := s.tracker[x].state != FREE;
        older[x][e] := false;
      endfor;

      for u: Target do
        n.sent_mask[e].bits[u] := false;
        n.ack_mask[e][u] := false;
      endfor;
      n.sent_mask[e].id := owner[e];
      sent_mask_written := true;
      ack_port_taken[e % BANKS] := true;
    endif;

    -- fanout
    if s.fanout_count > 0 then
      e := s.fanout_list[0];
      fanout_stall := exists u: Target do occupancy(s.queue[u]) = DEPTH endexists
        | (s.tracker[e].kind = SYNC & s.sync_slot.valid);
      if !fanout_stall then
        for i: 0..ENTRIES-2 do
          if i + 1 < n.fanout_count then
            n.fanout_list[i] := n.fanout_list[i + 1];
          else
            undefine n.fanout_list[i];
          endif;
        endfor;
        undefine n.fanout_list[ENTRIES - 1];
        n.fanout_count := n.fanout_count - 1;

        n.tracker[e].state := QUEUED;
        n.tracker[e].pending := TARGETS;
        for u: Target do
          n.tracker[e].held[u] := true;
          n.queue[u].slot[s.queue[u].enq % DEPTH] := e;
          position[e][u] := s.queue[u].enq;
          n.queue[u].enq := (s.queue[u].enq + 1) % SEQS;
        endfor;
        if s.tracker[e].kind = SYNC then
          n.sync_slot.valid := true;
          n.sync_slot.entry := e;
          n.sync_slot.remaining := TARGETS;
          for u: Target do
            n.sync_slot.position[u] := s.queue[u].enq;
            n.sync_slot.marked[u] := false;
          endfor;
        endif;
      endif;
    endif;

    -- port scheduler
    if !payload_busy then
      found := false;
      for i: 0..TARGETS-1 do
        if !found & s.queue[(s.round_robin + i) % TARGETS].send != s.queue[(s.round_robin + i) % TARGETS].enq then
          t := (s.round_robin + i) % TARGETS;
          found := true;
        endif;
      endfor;
      if found then
        e := s.queue[t].slot[s.queue[t].send % DEPTH];
        assert !sent_mask_written "allocation and scheduler write the sent mask in one cycle";
        for u: Target do
          if s.queue[u].send != s.queue[u].enq & s.queue[u].slot[s.queue[u].send % DEPTH] = e then
            for x: Entry do
              if older[e][x] & s.tracker[x].state != FREE & s.tracker[x].state != FANOUT then
                assert s.sent_mask[x].bits[u] "target sent an operation ahead of an older one";
              endif;
            endfor;
            n.sent_mask[e].bits[u] := true;
            n.queue[u].send := (s.queue[u].send + 1) % SEQS;
          endif;
        endfor;
        n.round_robin := (t + 1) % TARGETS;
      endif;
    endif;

    -- collector, one candidate a bank from last cycle's queue heads
    for u: Target do
      popped[u] := false;
    endfor;
    for b: Bank do
      if !isundefined(s.candidate[b]) & !ack_port_taken[b] then
        c := s.candidate[b];
        assert s.tracker[c].state != FREE & s.tracker[c].state != FANOUT "collector holds an entry it does not own";
        taken := 0;
        for u: Target do
          if acknowledged(s.queue[u]) & head(s.queue[u]) = c then
            assert !s.ack_mask[c][u] "operation counted twice";
            n.ack_mask[c][u] := true;
            n.tracker[c].held[u] := false;
            undefine n.queue[u].slot[s.queue[u].ack % DEPTH];
            n.queue[u].ack := (s.queue[u].ack + 1) % SEQS;
            popped[u] := true;
            taken := taken + 1;
          endif;
        endfor;
        if s.tracker[c].kind = OPERATION & taken > 0 then
          n.tracker[c].pending := s.tracker[c].pending - taken;
          if n.tracker[c].pending = 0 then
            n.tracker[c].state := DONE;
          endif;
        endif;
        undefine n.candidate[b];
      endif;
    endfor;

    -- a head popped in this cycle is stale, so it is not taken as a candidate
    for b: Bank do
      if isundefined(n.candidate[b]) then
        found := false;
        for u: Target do
          if !found & !popped[u] & acknowledged(s.queue[u]) then
            if head(s.queue[u]) % BANKS = b then
              n.candidate[b] := head(s.queue[u]);
              found := true;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- sync lane, mark in cycle 1 and retire in cycle 2
    if s.sync_slot.valid then
      if s.sync_slot.remaining = 0 then
        n.tracker[s.sync_slot.entry].state := DONE;
        undefine n.sync_slot;
        n.sync_slot.valid := false;
      else
        taken := 0;
        for u: Target do
          if !s.sync_slot.marked[u] & passed(s.queue[u].count, s.sync_slot.position[u]) then
            n.sync_slot.marked[u] := true;
            taken := taken + 1;
          endif;
        endfor;
        n.sync_slot.remaining := s.sync_slot.remaining - taken;
      endif;
    endif;

    all_passed := s.sync_slot.valid
      & forall u: Target do s.sync_slot.marked[u] | passed(s.queue[u].count, s.sync_slot.position[u]) endforall;
    if all_passed then
      sync_age := sync_age + 1;
      assert sync_age <= 2 "sync retires later than two cycles after its last acknowledgment";
    else
      sync_age := 0;
    endif;

    -- response
    if credit then
      found := false;
      for x: Entry do
        if !found & s.tracker[x].state = DONE then
          found := true;
          assert s.sent_mask[x].id = owner[x] "completion carries another request's IDs";
          assert outstanding[s.sent_mask[x].id] "completion sent twice";
          if s.tracker[x].kind = OPERATION then
            assert forall u: Target do s.ack_mask[x][u] endforall "completion before every target acknowledged";
          else
            for y: Entry do
              if older[x][y] & s.tracker[y].state != FREE then
                assert forall u: Target do s.ack_mask[y][u] | passed(s.queue[u].count, position[y][u]) endforall
                  "sync completes ahead of an older operation";
              endif;
            endfor;
          endif;
          outstanding[s.sent_mask[x].id] := false;
          n.tracker[x].state := RELEASE;
        endif;
      endfor;
    endif;

    -- release to the free list
    for x: Entry do
      if s.tracker[x].state = RELEASE & forall u: Target do !s.tracker[x].held[u] endforall then
        assert forall b: Bank do isundefined(n.candidate[b]) | n.candidate[b] != x endforall
          "entry freed while the collector holds it";
        n.free_list[n.free_count] := x;
        n.free_count := n.free_count + 1;
        undefine n.tracker[x];
        n.tracker[x].state := FREE;
        undefine n.sent_mask[x];
        undefine n.ack_mask[x];
        undefine owner[x];
        undefine position[x];
        for y: Entry do
          undefine older[x][y];
          if n.tracker[y].state != FREE then
            older[y][x] := false;
          endif;
        endfor;
      endif;
    endfor;

    -- acknowledgment counts seen through the crossing
    for u: Target do
      n.queue[u].count := (s.queue[u].count + step[u]) % SEQS;
    endfor;

    pipe := n;
  endrule;
endruleset;

invariant "free list holds exactly the free entries"
  forall e: Entry do
    (pipe.tracker[e].state = FREE)
    = exists i: 0..ENTRIES-1 do i < pipe.free_count & pipe.free_list[i] = e endexists
  endforall;

invariant "fanout list holds exactly the entries waiting for fanout"
  forall e: Entry do
    (pipe.tracker[e].state = FANOUT)
    = exists i: 0..ENTRIES-1 do i < pipe.fanout_count & pipe.fanout_list[i] = e endexists
  endforall;

invariant "queue references match the held bits"
  forall e: Entry do
    forall t: Target do
      (pipe.tracker[e].state != FREE & pipe.tracker[e].state != FANOUT & pipe.tracker[e].held[t])
      = in_queue(pipe.queue[t], e)
    endforall
  endforall;

invariant "queue positions in order"
  forall t: Target do
    occupancy(pipe.queue[t]) <= DEPTH
    & distance(pipe.queue[t].ack, pipe.queue[t].count) <= distance(pipe.queue[t].ack, pipe.queue[t].send)
    & distance(pipe.queue[t].ack, pipe.queue[t].send) <= occupancy(pipe.queue[t])
  endforall;

invariant "sync slot owns a queued sync"
  pipe.sync_slot.valid ->
    pipe.tracker[pipe.sync_slot.entry].state = QUEUED & pipe.tracker[pipe.sync_slot.entry].kind = SYNC;

liveness "every accepted request completes"
  forall e: Entry do pipe.tracker[e].state = FREE endforall;
