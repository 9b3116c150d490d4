-- Tracker and sequencer pipeline model

const
  HEADS: 2;
  LINES: 2;
  ENTRIES: 3;
  OPS: 2;
  OPS_HEAD1: 1;
  NDR_DEPTH: 1;
  WQ_DEPTH: 6;

type
  head_t: 0..HEADS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  ndr_count_t: 0..NDR_DEPTH;
  wq_count_t: 0..WQ_DEPTH;
  pre_count_t: 0..ENTRIES;

  kind_t: enum { K_READ, K_FIRST, K_SECOND };

  request_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    partial: boolean;
    poison: boolean;
  end;

  outcome_t: enum { OUT_NORMAL, OUT_COMPLETE, OUT_ROLLBACK, OUT_DROP };

  entry_rec_t: record
    valid: boolean;
    head: head_t;
    line: line_t;
    partial: boolean;
    beats: 1..2;
    poison: boolean;
    pre_issue: boolean;
    pre_pending: boolean;
    pre_have: boolean;
    queued: boolean;
    rollback: boolean;
    dropped: boolean;
    send_ndr: boolean;
    outcome: outcome_t;
  end;

  wq_item_t: record
    entry: entry_t;
    is_rollback: boolean;
    head: head_t;
    line: line_t;
  end;

  owner_t: record
    valid: boolean;
    head: head_t;
  end;

  seq_state_t: enum { SEQ_IDLE, SEQ_PENDING, SEQ_HANDOVER, SEQ_DONE };

var
  -- Host and pins
  link: array [head_t] of boolean;
  link_used: array [head_t] of boolean;
  issued: array [head_t] of 0..OPS;
  host_write_open: array [head_t] of boolean;
  req_skid: array [head_t] of request_t;
  rwd_skid: array [head_t] of request_t;
  read_younger: array [head_t] of boolean;

  -- Head and C1
  pin_reg: array [head_t] of boolean;
  fence: array [head_t] of boolean;
  fence_new: array [head_t] of boolean;
  c1: array [head_t] of request_t;
  older: array [head_t] of array [head_t] of boolean;
  open_valid: array [head_t] of boolean;
  open_entry: array [head_t] of entry_t;
  reject_open: array [head_t] of boolean;
  ndr_reserved: array [head_t] of ndr_count_t;
  ndr_queued: array [head_t] of ndr_count_t;

  -- Tracker and media queues
  tracker: array [entry_t] of entry_rec_t;
  wq: array [0..WQ_DEPTH-1] of wq_item_t;
  wq_count: wq_count_t;
  pre_queue: array [0..ENTRIES-1] of entry_t;
  pre_count: pre_count_t;

  -- Sequencer, registers and clk_cfg phase
  owner: array [line_t] of owner_t;
  policy: array [head_t] of head_t;
  error_bit: array [head_t] of boolean;
  seq_state: array [head_t] of seq_state_t;
  seq_extent: line_t;
  seq_query_age: 0..1;
  drain_busy: boolean;
  cfg_phase: boolean;

-- Functions

function owns(h: head_t; l: line_t): boolean;
begin
  return owner[l].valid & owner[l].head = h;
end;

function line_in_tracker(l: line_t): boolean;
begin
  return exists e: entry_t do tracker[e].valid & tracker[e].line = l end;
end;

function pre_outstanding(e: entry_t): boolean;
begin
  return exists i: 0..ENTRIES-1 do i < pre_count & pre_queue[i] = e end;
end;

-- Head 1 gets one request, which keeps the search under five minutes.
function budget(h: head_t): 0..OPS;
begin
  return (h = 1) ? OPS_HEAD1 : OPS;
end;

procedure clear_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure push_wq(e: entry_t; rollback: boolean);
begin
  assert wq_count < WQ_DEPTH "write queue overflow";
  wq[wq_count].entry := e;
  wq[wq_count].is_rollback := rollback;
  wq[wq_count].head := tracker[e].head;
  wq[wq_count].line := tracker[e].line;
  wq_count := wq_count + 1;
end;

procedure unreserve(h: head_t);
begin
  assert ndr_reserved[h] > 0 "NDR reservation underflow";
  ndr_reserved[h] := ndr_reserved[h] - 1;
end;

procedure push_ndr(h: head_t);
begin
  -- Every NDR holds a reservation, so a full queue here means a lost Cmp.
  assert ndr_queued[h] < NDR_DEPTH "NDR queue overflow";
  ndr_queued[h] := ndr_queued[h] + 1;
end;

-- Classify one head's writes at its fence
procedure classify(h: head_t);
begin
  for e: entry_t do
    if tracker[e].valid & tracker[e].head = h & tracker[e].outcome = OUT_NORMAL then
      tracker[e].send_ndr := false;
      unreserve(h);
      if tracker[e].beats = 2 & !tracker[e].poison then
        tracker[e].outcome := OUT_COMPLETE;
      elsif tracker[e].partial then
        tracker[e].outcome := OUT_ROLLBACK;
        if tracker[e].queued then
          tracker[e].rollback := true;
          push_wq(e, true);
        else
          tracker[e].dropped := true;
          if !tracker[e].pre_pending & !tracker[e].pre_issue then
            clear_entry(e);
          end;
        end;
      elsif tracker[e].beats = 2 then
        tracker[e].outcome := OUT_COMPLETE;
      else
        tracker[e].outcome := OUT_DROP;
        clear_entry(e);
      end;
    end;
  end;
end;

-- Host side between clock edges

ruleset h: head_t; l: line_t do
  rule "host presents a read"
    !link[h] & !pin_reg[h] & !fence[h] & !req_skid[h].valid & issued[h] < budget(h)
  ==>
  begin
    req_skid[h].valid := true;
    req_skid[h].kind := K_READ;
    req_skid[h].line := l;
    req_skid[h].partial := false;
    req_skid[h].poison := false;
    read_younger[h] := rwd_skid[h].valid & rwd_skid[h].kind = K_FIRST;
    issued[h] := issued[h] + 1;
  end;
end;

ruleset h: head_t; l: line_t; partial: boolean do
  rule "host presents a first write beat"
    !link[h] & !pin_reg[h] & !fence[h] & !rwd_skid[h].valid & !host_write_open[h] & issued[h] < budget(h)
  ==>
  begin
    rwd_skid[h].valid := true;
    rwd_skid[h].kind := K_FIRST;
    rwd_skid[h].line := l;
    rwd_skid[h].partial := partial;
    rwd_skid[h].poison := false;
    issued[h] := issued[h] + 1;
    host_write_open[h] := true;
  end;
end;

ruleset h: head_t; poison: boolean do
  rule "host presents a second write beat"
    !link[h] & !pin_reg[h] & !fence[h] & !rwd_skid[h].valid & host_write_open[h]
  ==>
  begin
    rwd_skid[h].valid := true;
    rwd_skid[h].kind := K_SECOND;
    undefine rwd_skid[h].line;
    undefine rwd_skid[h].partial;
    rwd_skid[h].poison := poison;
    host_write_open[h] := false;
  end;
end;

ruleset h: head_t do
  rule "host raises link down"
    !link[h] & !link_used[h]
  ==>
  begin
    link[h] := true;
    link_used[h] := true;
    issued[h] := OPS;
    host_write_open[h] := false;
  end;

  rule "host lowers link down"
    link[h] & fence[h]
  ==>
  begin
    link[h] := false;
  end;

  rule "host takes NDR"
    ndr_queued[h] > 0 & !fence[h]
  ==>
  begin
    ndr_queued[h] := ndr_queued[h] - 1;
    unreserve(h);
  end;
end;

-- One clk_core cycle

ruleset take_write: boolean; return_pre: boolean do
  rule "clock"
    true
  ==>
  var
    hit: boolean;
    alloc: array [head_t] of boolean;
    alloc_entry: array [head_t] of entry_t;
    leaves: array [head_t] of boolean;
    tracker_before: array [entry_t] of entry_rec_t;
    chosen: entry_t;
    found: boolean;
    e: entry_t;
    item: wq_item_t;
    handover_now: boolean;
    x: line_t;
    s: head_t;
  begin
    tracker_before := tracker;
    for h: head_t do
      alloc[h] := false;
      leaves[h] := false;
    end;
    undefine alloc_entry;

    -- Classify on the first cycle of each new fence
    for h: head_t do
      if fence_new[h] then
        classify(h);
        if reject_open[h] then
          reject_open[h] := false;
          unreserve(h);
        end;
        ndr_reserved[h] := ndr_reserved[h] - ndr_queued[h];
        ndr_queued[h] := 0;
        open_valid[h] := false;
        undefine open_entry[h];
        seq_state[h] := SEQ_PENDING;
      end;
    end;

    -- Search and admit in C1
    for h: head_t do
      if c1[h].valid & fence[h] then
        leaves[h] := true;
      elsif c1[h].valid & c1[h].kind = K_SECOND then
        leaves[h] := true;
        if reject_open[h] then
          reject_open[h] := false;
          push_ndr(h);
        elsif open_valid[h] then
          e := open_entry[h];
          open_valid[h] := false;
          undefine open_entry[h];
          tracker[e].beats := 2;
          tracker[e].poison := tracker[e].poison | c1[h].poison;
          if !tracker[e].partial then
            tracker[e].queued := true;
            push_wq(e, false);
          end;
        else
          error "second write beat with no write open";
        end;
      elsif c1[h].valid then
        hit := exists e2: entry_t do
                 tracker_before[e2].valid & tracker_before[e2].line = c1[h].line
               end
             | exists g: head_t do
                 g != h & older[g][h] & c1[g].valid & !fence[g]
                 & c1[g].kind = K_FIRST & c1[g].line = c1[h].line
               end;
        if !owns(h, c1[h].line) then
          if c1[h].kind = K_READ then
            leaves[h] := true;
          elsif ndr_reserved[h] < NDR_DEPTH then
            ndr_reserved[h] := ndr_reserved[h] + 1;
            reject_open[h] := true;
            leaves[h] := true;
          end;
        elsif c1[h].kind = K_READ then
          if !hit then
            leaves[h] := true;
          end;
        elsif !hit & ndr_reserved[h] < NDR_DEPTH then
          found := false;
          for f: entry_t do
            if !found & !tracker[f].valid
               & !(exists g: head_t do alloc[g] & alloc_entry[g] = f end) then
              chosen := f;
              found := true;
            end;
          end;
          if found then
            assert !pre_outstanding(chosen) "entry reused while its pre-image can still return";
            ndr_reserved[h] := ndr_reserved[h] + 1;
            alloc[h] := true;
            alloc_entry[h] := chosen;
            leaves[h] := true;
          end;
        end;
      end;
    end;

    -- Write the allocations at the end of C1
    for h: head_t do
      if alloc[h] then
        e := alloc_entry[h];
        clear_entry(e);
        tracker[e].valid := true;
        tracker[e].head := h;
        tracker[e].line := c1[h].line;
        tracker[e].partial := c1[h].partial;
        tracker[e].beats := 1;
        tracker[e].poison := false;
        tracker[e].pre_issue := c1[h].partial;
        tracker[e].pre_pending := false;
        tracker[e].pre_have := false;
        tracker[e].queued := false;
        tracker[e].rollback := false;
        tracker[e].dropped := false;
        tracker[e].send_ndr := true;
        tracker[e].outcome := OUT_NORMAL;
        open_valid[h] := true;
        open_entry[h] := e;
      end;
    end;

    -- Issue pre-image reads and merges
    for f: entry_t do
      if tracker_before[f].valid & tracker[f].valid & tracker_before[f].pre_issue then
        tracker[f].pre_issue := false;
        tracker[f].pre_pending := true;
        pre_queue[pre_count] := f;
        pre_count := pre_count + 1;
      elsif tracker[f].valid & tracker[f].partial & tracker[f].beats = 2
            & tracker[f].pre_have & !tracker[f].queued & !tracker[f].dropped
            & !tracker[f].rollback then
        tracker[f].queued := true;
        push_wq(f, false);
      end;
    end;

    -- Return one pre-image
    if return_pre & pre_count > 0 then
      e := pre_queue[0];
      for i := 0 to ENTRIES-2 do
        if i + 1 < pre_count then
          pre_queue[i] := pre_queue[i+1];
        end;
      end;
      pre_count := pre_count - 1;
      undefine pre_queue[pre_count];
      if !tracker[e].valid | !tracker[e].pre_pending then
        error "pre-image returned to an entry that does not expect it";
      end;
      tracker[e].pre_pending := false;
      if tracker[e].dropped then
        clear_entry(e);
      else
        tracker[e].pre_have := true;
      end;
    end;

    -- Media takes the write queue head
    if take_write & wq_count > 0 then
      item := wq[0];
      for i := 0 to WQ_DEPTH-2 do
        if i + 1 < wq_count then
          wq[i] := wq[i+1];
        end;
      end;
      wq_count := wq_count - 1;
      undefine wq[wq_count];
      e := item.entry;
      if !tracker[e].valid then
        error "write queue names a free entry";
      end;
      if item.is_rollback then
        clear_entry(e);
      else
        if tracker[e].send_ndr then
          push_ndr(tracker[e].head);
        end;
        if tracker[e].rollback then
          tracker[e].queued := false;
        else
          clear_entry(e);
        end;
      end;
    end;

    -- Hand over one extent per query
    handover_now := false;
    for h: head_t do
      if seq_state[h] = SEQ_HANDOVER then
        x := seq_extent;
        if seq_query_age = 0 then
          seq_query_age := 1;
        elsif !drain_busy & cfg_phase then
          handover_now := true;
          assert !(exists f: entry_t do
                     tracker_before[f].valid & tracker_before[f].head = h & tracker_before[f].line = x
                   end) "extent handed over while an entry of the failed head addresses it";
          assert !(exists i: 0..WQ_DEPTH-1 do
                     i < wq_count & wq[i].head = h & wq[i].line = x
                   end) "extent handed over while a write of the failed head is queued";
          if owns(h, x) then
            s := policy[h];
            if s != h & !fence[s] then
              owner[x].head := s;
            else
              owner[x].valid := false;
              undefine owner[x].head;
              error_bit[h] := true;
            end;
          end;
          seq_query_age := 0;
          if x = LINES-1 then
            seq_state[h] := SEQ_DONE;
            seq_extent := 0;
          else
            seq_extent := x + 1;
          end;
        end;
      end;
    end;

    -- Register the drain answer for the query held this cycle
    drain_busy := exists h: head_t do
                    seq_state[h] = SEQ_HANDOVER
                    & exists f: entry_t do
                        tracker_before[f].valid & tracker_before[f].head = h
                        & tracker_before[f].line = seq_extent
                      end
                  end;

    -- Start the next failed head in head order
    if !(exists h: head_t do seq_state[h] = SEQ_HANDOVER end) then
      for h: head_t do
        if seq_state[h] = SEQ_PENDING
           & !(exists g: head_t do g < h & seq_state[g] = SEQ_PENDING end) then
          seq_state[h] := SEQ_HANDOVER;
          seq_extent := 0;
          seq_query_age := 0;
        end;
      end;
    end;

    -- Move C1 and the skids
    for h: head_t do
      if leaves[h] then
        clear_request(c1[h]);
      end;
    end;
    for h: head_t do
      if fence[h] then
        if rwd_skid[h].valid & rwd_skid[h].kind != K_SECOND then
          clear_request(rwd_skid[h]);
        end;
        clear_request(req_skid[h]);
      end;
      if !c1[h].valid then
        if open_valid[h] | reject_open[h] then
          if rwd_skid[h].valid then
            c1[h] := rwd_skid[h];
            clear_request(rwd_skid[h]);
          end;
        elsif rwd_skid[h].valid & (!req_skid[h].valid | read_younger[h]) then
          c1[h] := rwd_skid[h];
          clear_request(rwd_skid[h]);
        elsif req_skid[h].valid then
          c1[h] := req_skid[h];
          clear_request(req_skid[h]);
        end;
        if c1[h].valid then
          for g: head_t do
            if g != h then
              older[g][h] := c1[g].valid;
              older[h][g] := false;
            end;
          end;
        end;
      end;
    end;

    -- Keep the transfer order only while the younger read waits
    for h: head_t do
      read_younger[h] := read_younger[h] & rwd_skid[h].valid & rwd_skid[h].kind = K_FIRST
                         & (req_skid[h].valid | (c1[h].valid & c1[h].kind = K_READ));
    end;

    -- Clear the age of empty C1 registers
    for h: head_t do
      if !c1[h].valid then
        for g: head_t do
          older[g][h] := false;
          older[h][g] := false;
        end;
      end;
    end;

    -- Advance the link-down pipeline and the fence
    for h: head_t do
      fence_new[h] := pin_reg[h] & !fence[h];
      if pin_reg[h] then
        fence[h] := true;
      elsif fence[h] & seq_state[h] = SEQ_DONE then
        fence[h] := false;
        seq_state[h] := SEQ_IDLE;
      end;
      pin_reg[h] := link[h];
    end;

    cfg_phase := !cfg_phase;
  end;
end;

-- Start

ruleset phase: boolean; second_owner: head_t do
  startstate "clk_cfg phase and owners"
  begin
    undefine req_skid;
    undefine rwd_skid;
    undefine c1;
    undefine open_entry;
    undefine tracker;
    undefine wq;
    undefine pre_queue;
    for h: head_t do
      link[h] := false;
      link_used[h] := false;
      issued[h] := 0;
      host_write_open[h] := false;
      req_skid[h].valid := false;
      rwd_skid[h].valid := false;
      read_younger[h] := false;
      pin_reg[h] := false;
      fence[h] := false;
      fence_new[h] := false;
      c1[h].valid := false;
      for g: head_t do
        older[h][g] := false;
      end;
      open_valid[h] := false;
      reject_open[h] := false;
      ndr_reserved[h] := 0;
      ndr_queued[h] := 0;
      error_bit[h] := false;
      seq_state[h] := SEQ_IDLE;
      policy[h] := HEADS - 1 - h;
    end;
    for e: entry_t do
      tracker[e].valid := false;
    end;
    wq_count := 0;
    pre_count := 0;
    owner[0].valid := true;
    owner[0].head := 0;
    owner[1].valid := true;
    owner[1].head := second_owner;
    seq_extent := 0;
    seq_query_age := 0;
    drain_busy := false;
    cfg_phase := phase;
  end;
end;

-- Properties

invariant "no two tracker entries hold one line"
  forall e: entry_t do forall f: entry_t do
    (e != f & tracker[e].valid & tracker[f].valid) -> tracker[e].line != tracker[f].line
  end end;

invariant "a read never enters C1 ahead of an older write of its head"
  forall h: head_t do
    !(c1[h].valid & c1[h].kind = K_READ & read_younger[h])
  end;

invariant "a fenced head admits nothing"
  forall h: head_t do
    (fence[h] & !fence_new[h]) ->
      forall e: entry_t do
        (tracker[e].valid & tracker[e].head = h) -> tracker[e].outcome != OUT_NORMAL
      end
  end;

liveness "the pipeline drains"
  wq_count = 0 & pre_count = 0
  & !(exists e: entry_t do tracker[e].valid end)
  & forall h: head_t do
      !c1[h].valid & !req_skid[h].valid & !rwd_skid[h].valid
      & ndr_queued[h] = 0 & !open_valid[h] & !reject_open[h]
      & seq_state[h] != SEQ_PENDING & seq_state[h] != SEQ_HANDOVER
    end;
