-- Failover message model

const
  HEADS: 2;
  LINES: 2;
  ENTRIES: 3;
  OPS: 2;
  OPS_HEAD0: 1;
  NDR_DEPTH: 1;
  WQ_DEPTH: 6;
  RQ_DEPTH: 7;
  RSP_DEPTH: 2;

type
  head_t: 0..HEADS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  tag_t: 0..OPS-1;
  value_t: 0..HEADS;
  wq_count_t: 0..WQ_DEPTH;
  rq_count_t: 0..RQ_DEPTH;
  rsp_count_t: 0..RSP_DEPTH;
  ndr_count_t: 0..NDR_DEPTH;

  -- Partial writes carry bytes 0..31 only, so a line is two halves.
  line_data_t: record
    low: value_t;
    high: value_t;
    poison: boolean;
  end;

  req_msg_t: record
    full: boolean;
    line: line_t;
    tag: tag_t;
  end;

  rwd_msg_t: record
    full: boolean;
    first: boolean;
    partial: boolean;
    line: line_t;
    tag: tag_t;
    poison: boolean;
  end;

  expect_t: enum { EXPECT_NONE, EXPECT_READ, EXPECT_WRITE };

  host_t: record
    up: boolean;
    downs: 0..1;
    issued: 0..OPS;
    wrote: boolean;
    write_open: boolean;
    expect: array [tag_t] of expect_t;
  end;

  -- Outcome decided when the fence is set
  outcome_t: enum { OUT_NORMAL, OUT_COMPLETE, OUT_ROLLBACK, OUT_DROP };

  entry_rec_t: record
    valid: boolean;
    head: head_t;
    line: line_t;
    tag: tag_t;
    partial: boolean;
    beats: 1..2;
    poison: boolean;
    data: line_data_t;
    pre_pending: boolean;
    pre_have: boolean;
    pre: line_data_t;
    queued: boolean;
    rollback: boolean;
    dropped: boolean;
    send_ndr: boolean;
    outcome: outcome_t;
  end;

  wq_item_t: record
    entry: entry_t;
    is_rollback: boolean;
    line: line_t;
    data: line_data_t;
  end;

  rq_item_t: record
    is_pre: boolean;
    entry: entry_t;
    head: head_t;
    tag: tag_t;
    line: line_t;
  end;

  rsp_item_t: record
    is_pre: boolean;
    entry: entry_t;
    head: head_t;
    tag: tag_t;
    line: line_t;
    data: line_data_t;
  end;

  -- A replay waits for a reserved DRS line, is queued with it, and is then
  -- taken by the media.
  readtag_state_t: enum { RT_FREE, RT_OPEN, RT_DISCARD, RT_REPLAY_WAIT, RT_REPLAY_QUEUED, RT_REPLAY_SENT };

  drs_item_t: record
    tag: tag_t;
    is_error: boolean;
    data: line_data_t;
  end;

  ndr_item_t: record
    tag: tag_t;
    is_error: boolean;
  end;

  owner_t: record
    valid: boolean;
    head: head_t;
  end;

  seq_state_t: enum { SEQ_IDLE, SEQ_PENDING, SEQ_HANDOVER, SEQ_DONE };

var
  host: array [head_t] of host_t;
  req_pin: array [head_t] of req_msg_t;
  rwd_pin: array [head_t] of rwd_msg_t;

  fence: array [head_t] of boolean;
  open_entry: array [head_t] of entry_t;
  open_valid: array [head_t] of boolean;
  reject_open: array [head_t] of boolean;
  reject_tag: array [head_t] of tag_t;
  ndr_reserved: array [head_t] of ndr_count_t;

  tracker: array [entry_t] of entry_rec_t;
  readtag: array [head_t] of array [tag_t] of readtag_state_t;
  replay_line: array [head_t] of array [tag_t] of line_t;

  wq: array [0..WQ_DEPTH-1] of wq_item_t;
  wq_count: wq_count_t;
  rq: array [0..RQ_DEPTH-1] of rq_item_t;
  rq_count: rq_count_t;
  rsp: array [0..RSP_DEPTH-1] of rsp_item_t;
  rsp_count: rsp_count_t;

  drs_full: array [head_t] of boolean;
  drs_reserved: array [head_t] of boolean;
  drs: array [head_t] of drs_item_t;
  ndr: array [head_t] of ndr_item_t;
  ndr_full: array [head_t] of boolean;

  owner: array [line_t] of owner_t;
  policy: array [head_t] of head_t;
  error_bit: array [head_t] of boolean;
  seq_state: array [head_t] of seq_state_t;
  seq_extent: array [head_t] of line_t;

  memory: array [line_t] of line_data_t;
  arch: array [line_t] of line_data_t;
  software_writes: 0..1;

-- Functions

function owns(h: head_t; l: line_t): boolean;
begin
  return owner[l].valid & owner[l].head = h;
end;

function line_busy(l: line_t): boolean;
begin
  return exists e: entry_t do tracker[e].valid & tracker[e].line = l end;
end;

function head_drains(h: head_t; l: line_t): boolean;
begin
  return exists e: entry_t do tracker[e].valid & tracker[e].head = h & tracker[e].line = l end;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !tracker[e].valid end;
end;

-- Each head writes at most once, so the head number names the data.
-- Head 0 gets one request, which keeps the search under five minutes.
function budget(h: head_t): 0..OPS;
begin
  return (h = 0) ? OPS_HEAD0 : OPS;
end;

function value_of(h: head_t): value_t;
begin
  return h + 1;
end;

procedure clear_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure push_wq(e: entry_t; rollback: boolean; l: line_t; d: line_data_t);
begin
  assert wq_count < WQ_DEPTH "write queue overflow";
  wq[wq_count].entry := e;
  wq[wq_count].is_rollback := rollback;
  wq[wq_count].line := l;
  wq[wq_count].data := d;
  wq_count := wq_count + 1;
end;

procedure pop_wq();
begin
  for i := 0 to WQ_DEPTH-2 do
    if i + 1 < wq_count then
      wq[i] := wq[i+1];
    end;
  end;
  wq_count := wq_count - 1;
  undefine wq[wq_count];
end;

procedure push_rq(pre: boolean; e: entry_t; h: head_t; t: tag_t; l: line_t);
begin
  assert rq_count < RQ_DEPTH "read queue overflow";
  undefine rq[rq_count];
  rq[rq_count].is_pre := pre;
  if pre then
    rq[rq_count].entry := e;
  else
    rq[rq_count].head := h;
    rq[rq_count].tag := t;
  end;
  rq[rq_count].line := l;
  rq_count := rq_count + 1;
end;

procedure pop_rq();
begin
  for i := 0 to RQ_DEPTH-2 do
    if i + 1 < rq_count then
      rq[i] := rq[i+1];
    end;
  end;
  rq_count := rq_count - 1;
  undefine rq[rq_count];
end;

-- Remove the queued replays of a fenced head, keeping the order of the rest
procedure purge_replays(h: head_t);
var kept: rq_count_t;
begin
  kept := 0;
  for i := 0 to RQ_DEPTH-1 do
    if i < rq_count then
      if !rq[i].is_pre & rq[i].head = h & readtag[h][rq[i].tag] = RT_REPLAY_QUEUED then
      else
        rq[kept] := rq[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i := 0 to RQ_DEPTH-1 do
    if i >= kept then
      undefine rq[i];
    end;
  end;
  rq_count := kept;
end;

procedure pop_rsp();
begin
  for i := 0 to RSP_DEPTH-2 do
    if i + 1 < rsp_count then
      rsp[i] := rsp[i+1];
    end;
  end;
  rsp_count := rsp_count - 1;
  undefine rsp[rsp_count];
end;

procedure push_ndr(h: head_t; t: tag_t; err: boolean);
begin
  -- A reserved slot must exist for every NDR, so a full queue here is a lost Cmp.
  assert !ndr_full[h] "NDR queue overflow";
  ndr[h].tag := t;
  ndr[h].is_error := err;
  ndr_full[h] := true;
end;

procedure unreserve(h: head_t);
begin
  assert ndr_reserved[h] > 0 "NDR reservation underflow";
  ndr_reserved[h] := ndr_reserved[h] - 1;
end;

-- Merge a partial write's low half over its pre-image
procedure merge_and_queue(e: entry_t);
var merged: line_data_t;
begin
  merged.low := tracker[e].data.low;
  merged.high := tracker[e].pre.high;
  merged.poison := tracker[e].poison | tracker[e].pre.poison;
  tracker[e].data := merged;
  tracker[e].queued := true;
  push_wq(e, false, tracker[e].line, merged);
end;

procedure queue_full_write(e: entry_t);
begin
  tracker[e].data.poison := tracker[e].poison;
  tracker[e].queued := true;
  push_wq(e, false, tracker[e].line, tracker[e].data);
end;

-- Classify one failed head's writes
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
          push_wq(e, true, tracker[e].line, tracker[e].pre);
        else
          tracker[e].dropped := true;
          if !tracker[e].pre_pending then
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

-- Host side

ruleset h: head_t; l: line_t do
  rule "host sends read"
    host[h].up & !fence[h] & !req_pin[h].full & host[h].issued < budget(h)
  ==>
  begin
    req_pin[h].full := true;
    req_pin[h].line := l;
    req_pin[h].tag := host[h].issued;
    host[h].expect[host[h].issued] := EXPECT_READ;
    host[h].issued := host[h].issued + 1;
  end;
end;

ruleset h: head_t; l: line_t; partial: boolean do
  rule "host sends first write beat"
    host[h].up & !fence[h] & !rwd_pin[h].full & !host[h].wrote & host[h].issued < budget(h)
  ==>
  begin
    rwd_pin[h].full := true;
    rwd_pin[h].first := true;
    rwd_pin[h].partial := partial;
    rwd_pin[h].line := l;
    rwd_pin[h].tag := host[h].issued;
    rwd_pin[h].poison := false;
    host[h].expect[host[h].issued] := EXPECT_WRITE;
    host[h].issued := host[h].issued + 1;
    host[h].wrote := true;
    host[h].write_open := true;
  end;
end;

ruleset h: head_t; poison: boolean do
  rule "host sends second write beat"
    host[h].up & !fence[h] & !rwd_pin[h].full & host[h].write_open
  ==>
  begin
    rwd_pin[h].full := true;
    rwd_pin[h].first := false;
    undefine rwd_pin[h].partial;
    undefine rwd_pin[h].line;
    undefine rwd_pin[h].tag;
    rwd_pin[h].poison := poison;
    host[h].write_open := false;
  end;
end;

ruleset h: head_t do
  rule "host link goes down"
    host[h].up & host[h].downs = 0
  ==>
  begin
    host[h].up := false;
    host[h].downs := 1;
    host[h].issued := OPS;
    host[h].write_open := false;
    for t: tag_t do
      host[h].expect[t] := EXPECT_NONE;
    end;
  end;

  -- The pin register samples every cycle, so even a one-cycle pulse sets the fence.
  rule "host link comes up"
    !host[h].up & fence[h]
  ==>
  begin
    host[h].up := true;
  end;

  rule "host takes NDR"
    host[h].up & !fence[h] & ndr_full[h]
  ==>
  begin
    if host[h].expect[ndr[h].tag] != EXPECT_WRITE then
      error "NDR for a tag that the host does not expect";
    end;
    host[h].expect[ndr[h].tag] := EXPECT_NONE;
    ndr_full[h] := false;
    undefine ndr[h];
    unreserve(h);
  end;

  rule "host takes DRS"
    host[h].up & !fence[h] & drs_full[h]
  ==>
  begin
    if host[h].expect[drs[h].tag] != EXPECT_READ then
      error "DRS for a tag that the host does not expect";
    end;
    host[h].expect[drs[h].tag] := EXPECT_NONE;
    drs_full[h] := false;
    undefine drs[h];
  end;
end;

-- Admission in C1

ruleset h: head_t do
  rule "fence set"
    !host[h].up & !fence[h]
  ==>
  begin
    fence[h] := true;

    -- Discard responses and queued requests of the head
    if ndr_full[h] then
      ndr_full[h] := false;
      undefine ndr[h];
      unreserve(h);
    end;
    drs_full[h] := false;
    drs_reserved[h] := false;
    undefine drs[h];
    purge_replays(h);
    for t: tag_t do
      switch readtag[h][t]
      case RT_OPEN, RT_REPLAY_SENT:
        readtag[h][t] := RT_DISCARD;
      case RT_REPLAY_WAIT, RT_REPLAY_QUEUED:
        readtag[h][t] := RT_FREE;
      end;
      undefine replay_line[h][t];
    end;
    if reject_open[h] then
      reject_open[h] := false;
      undefine reject_tag[h];
      unreserve(h);
    end;

    -- Drop the pin, skid and C1 contents at once. The sequencer needs at least
    -- two cycles per extent, so these stages are empty long before a release.
    undefine req_pin[h];
    req_pin[h].full := false;
    undefine rwd_pin[h];
    rwd_pin[h].full := false;

    classify(h);
    open_valid[h] := false;
    undefine open_entry[h];
    seq_state[h] := SEQ_PENDING;
  end;

  rule "C1 takes a read"
    !fence[h] & req_pin[h].full & !open_valid[h] & !reject_open[h]
    & (owns(h, req_pin[h].line) -> !line_busy(req_pin[h].line))
    & (!owns(h, req_pin[h].line) -> (!drs_full[h] & !drs_reserved[h]))
  ==>
  var l: line_t; t: tag_t;
  begin
    l := req_pin[h].line;
    t := req_pin[h].tag;
    undefine req_pin[h];
    req_pin[h].full := false;
    if owns(h, l) then
      assert readtag[h][t] = RT_FREE "read tag in use";
      readtag[h][t] := RT_OPEN;
      push_rq(false, 0, h, t, l);
    else
      drs_full[h] := true;
      drs[h].tag := t;
      drs[h].is_error := true;
      undefine drs[h].data;
    end;
  end;

  rule "C1 takes a first write beat"
    !fence[h] & rwd_pin[h].full & rwd_pin[h].first & !open_valid[h] & !reject_open[h]
    & ndr_reserved[h] < NDR_DEPTH
    & (!owns(h, rwd_pin[h].line) | (!line_busy(rwd_pin[h].line) & free_entry_exists()))
  ==>
  var l: line_t; t: tag_t; partial: boolean; chosen: entry_t; found: boolean;
  begin
    l := rwd_pin[h].line;
    t := rwd_pin[h].tag;
    partial := rwd_pin[h].partial;
    undefine rwd_pin[h];
    rwd_pin[h].full := false;
    ndr_reserved[h] := ndr_reserved[h] + 1;
    if owns(h, l) then
      found := false;
      for e: entry_t do
        if !found & !tracker[e].valid then
          chosen := e;
          found := true;
        end;
      end;
      clear_entry(chosen);
      tracker[chosen].valid := true;
      tracker[chosen].head := h;
      tracker[chosen].line := l;
      tracker[chosen].tag := t;
      tracker[chosen].partial := partial;
      tracker[chosen].beats := 1;
      tracker[chosen].poison := false;
      tracker[chosen].data.low := value_of(h);
      if partial then
        undefine tracker[chosen].data.high;
      else
        tracker[chosen].data.high := value_of(h);
      end;
      tracker[chosen].pre_pending := partial;
      tracker[chosen].pre_have := false;
      tracker[chosen].queued := false;
      tracker[chosen].rollback := false;
      tracker[chosen].dropped := false;
      tracker[chosen].send_ndr := true;
      tracker[chosen].outcome := OUT_NORMAL;
      if partial then
        push_rq(true, chosen, 0, 0, l);
      end;
      open_entry[h] := chosen;
      open_valid[h] := true;
    else
      reject_open[h] := true;
      reject_tag[h] := t;
    end;
  end;

  rule "C1 takes a second write beat"
    !fence[h] & rwd_pin[h].full & !rwd_pin[h].first
  ==>
  var e: entry_t; poison: boolean;
  begin
    poison := rwd_pin[h].poison;
    undefine rwd_pin[h];
    rwd_pin[h].full := false;
    if reject_open[h] then
      reject_open[h] := false;
      push_ndr(h, reject_tag[h], true);
      undefine reject_tag[h];
    elsif open_valid[h] then
      e := open_entry[h];
      open_valid[h] := false;
      undefine open_entry[h];
      tracker[e].beats := 2;
      tracker[e].poison := tracker[e].poison | poison;
      if !tracker[e].partial then
        queue_full_write(e);
      elsif tracker[e].pre_have then
        merge_and_queue(e);
      end;
    else
      error "second write beat with no write open";
    end;
  end;
end;

-- Media side

rule "media takes a write"
  wq_count > 0
==>
var item: wq_item_t; e: entry_t;
begin
  item := wq[0];
  pop_wq();
  e := item.entry;
  if !tracker[e].valid then
    error "write queue names a free entry";
  end;
  memory[item.line] := item.data;
  if item.is_rollback then
    assert tracker[e].rollback "rollback write for an entry not marked";
    clear_entry(e);
  else
    if tracker[e].outcome != OUT_ROLLBACK then
      arch[item.line] := item.data;
    end;
    if tracker[e].send_ndr then
      push_ndr(tracker[e].head, tracker[e].tag, false);
    end;
    if !tracker[e].rollback then
      clear_entry(e);
    else
      tracker[e].queued := false;
    end;
  end;
end;

rule "media takes a read"
  rq_count > 0 & rsp_count < RSP_DEPTH
==>
var item: rq_item_t;
begin
  item := rq[0];
  pop_rq();

  if !item.is_pre & !(memory[item.line] = arch[item.line]) then
    error "read taken while the line differs from its architectural value";
  end;
  if !item.is_pre then
    switch readtag[item.head][item.tag]
    case RT_REPLAY_QUEUED:
      readtag[item.head][item.tag] := RT_REPLAY_SENT;
    case RT_OPEN, RT_DISCARD:
    else
      error "media takes a read whose tag does not expect it";
    end;
  end;

  undefine rsp[rsp_count];
  rsp[rsp_count].is_pre := item.is_pre;
  if item.is_pre then
    rsp[rsp_count].entry := item.entry;
  else
    rsp[rsp_count].head := item.head;
    rsp[rsp_count].tag := item.tag;
  end;
  rsp[rsp_count].line := item.line;
  rsp[rsp_count].data := memory[item.line];
  rsp_count := rsp_count + 1;
end;

-- An ordinary read response waits for an unreserved DRS line. The four
-- stalled cycles after which it may be dropped instead are not modelled, so
-- the drop rule below is enabled whenever the line is not free.
rule "route takes a response"
  rsp_count > 0
  & (rsp[0].is_pre
     | readtag[rsp[0].head][rsp[0].tag] != RT_OPEN
     | fence[rsp[0].head]
     | (!drs_full[rsp[0].head] & !drs_reserved[rsp[0].head]))
==>
var item: rsp_item_t; e: entry_t; h: head_t;
begin
  item := rsp[0];
  pop_rsp();
  if item.is_pre then
    e := item.entry;
    if !tracker[e].valid | !tracker[e].pre_pending | tracker[e].line != item.line then
      error "pre-image for an entry that does not expect it";
    end;
    tracker[e].pre_pending := false;
    if tracker[e].dropped then
      clear_entry(e);
    else
      tracker[e].pre_have := true;
      tracker[e].pre := item.data;
      if tracker[e].beats = 2 then
        merge_and_queue(e);
      end;
    end;
  else
    h := item.head;
    switch readtag[h][item.tag]
    case RT_DISCARD:
      readtag[h][item.tag] := RT_FREE;
    case RT_OPEN:
      readtag[h][item.tag] := RT_FREE;
      drs_full[h] := true;
      drs[h].tag := item.tag;
      drs[h].is_error := false;
      drs[h].data := item.data;
    case RT_REPLAY_SENT:
      if fence[h] then
        error "replay response of a fenced head still expected";
      end;
      if !drs_reserved[h] | drs_full[h] then
        error "replay response without its reserved DRS line";
      end;
      readtag[h][item.tag] := RT_FREE;
      drs_reserved[h] := false;
      drs_full[h] := true;
      drs[h].tag := item.tag;
      drs[h].is_error := false;
      drs[h].data := item.data;
    else
      error "read response for a tag that does not expect it";
    end;
  end;
end;

rule "route drops a stalled head's response"
  rsp_count > 0
  & !rsp[0].is_pre
  & readtag[rsp[0].head][rsp[0].tag] = RT_OPEN
  & !fence[rsp[0].head]
  & (drs_full[rsp[0].head] | drs_reserved[rsp[0].head])
==>
var item: rsp_item_t;
begin
  item := rsp[0];
  pop_rsp();
  readtag[item.head][item.tag] := RT_REPLAY_WAIT;
  replay_line[item.head][item.tag] := item.line;
end;

ruleset h: head_t; t: tag_t do
  rule "read tags replay a read into a reserved line"
    readtag[h][t] = RT_REPLAY_WAIT & !fence[h] & !drs_full[h] & !drs_reserved[h]
  ==>
  begin
    drs_reserved[h] := true;
    readtag[h][t] := RT_REPLAY_QUEUED;
    push_rq(false, 0, h, t, replay_line[h][t]);
    undefine replay_line[h][t];
  end;
end;

-- Sequencer and handover

ruleset h: head_t do
  rule "sequencer starts a head"
    seq_state[h] = SEQ_PENDING
    & !(exists g: head_t do seq_state[g] = SEQ_HANDOVER end)
    & !(exists g: head_t do g < h & seq_state[g] = SEQ_PENDING end)
  ==>
  begin
    seq_state[h] := SEQ_HANDOVER;
    seq_extent[h] := 0;
  end;

  rule "sequencer hands over an extent"
    seq_state[h] = SEQ_HANDOVER & !head_drains(h, seq_extent[h])
  ==>
  var x: line_t; s: head_t;
  begin
    x := seq_extent[h];
    s := policy[h];
    if owns(h, x) then
      if s != h & !fence[s] then
        owner[x].head := s;
      else
        owner[x].valid := false;
        undefine owner[x].head;
        error_bit[h] := true;
      end;
    end;
    if x = LINES-1 then
      seq_state[h] := SEQ_DONE;
      undefine seq_extent[h];
    else
      seq_extent[h] := x + 1;
    end;
  end;

  rule "fence released"
    fence[h] & seq_state[h] = SEQ_DONE & host[h].up
  ==>
  begin
    fence[h] := false;
    seq_state[h] := SEQ_IDLE;
  end;
end;

-- Software moves one extent to another head, so that heads meet on a line
-- Software must first drain the old owner's traffic to the extent. Without
-- that, a replayed read of the old owner can be taken after the new owner's
-- write and return data that is later rolled back.
ruleset x: line_t; o: head_t do
  rule "software writes an owner"
    software_writes = 0 & owner[x].valid & owner[x].head != o
    & !head_drains(owner[x].head, x)
    & forall t: tag_t do readtag[owner[x].head][t] = RT_FREE end
  ==>
  begin
    software_writes := 1;
    owner[x].head := o;
  end;
end;

-- Start

ruleset p0: head_t do
  startstate "policies"
  begin
    undefine host;
    undefine req_pin;
    undefine rwd_pin;
    undefine open_entry;
    undefine reject_tag;
    undefine tracker;
    undefine wq;
    undefine rq;
    undefine rsp;
    undefine drs;
    undefine ndr;
    undefine replay_line;
    undefine seq_extent;
    for h: head_t do
      host[h].up := true;
      host[h].downs := 0;
      host[h].issued := 0;
      host[h].wrote := false;
      host[h].write_open := false;
      for t: tag_t do
        host[h].expect[t] := EXPECT_NONE;
        readtag[h][t] := RT_FREE;
      end;
      req_pin[h].full := false;
      rwd_pin[h].full := false;
      fence[h] := false;
      open_valid[h] := false;
      reject_open[h] := false;
      ndr_reserved[h] := 0;
      drs_full[h] := false;
      drs_reserved[h] := false;
      ndr_full[h] := false;
      error_bit[h] := false;
      seq_state[h] := SEQ_IDLE;
    end;
    for e: entry_t do
      tracker[e].valid := false;
    end;
    wq_count := 0;
    rq_count := 0;
    rsp_count := 0;
    for l: line_t do
      owner[l].valid := true;
      owner[l].head := l;
      memory[l].low := 0;
      memory[l].high := 0;
      memory[l].poison := false;
      arch[l] := memory[l];
    end;
    policy[0] := p0;
    policy[1] := 0;
    software_writes := 0;
  end;
end;

-- Properties

invariant "NDR reservations cover the queue and open writes"
  forall h: head_t do
    ndr_reserved[h] >=
      (ndr_full[h] ? 1 : 0) + (reject_open[h] ? 1 : 0)
  end;

invariant "no two in-flight writes to one line"
  forall e: entry_t do forall f: entry_t do
    (e != f & tracker[e].valid & tracker[f].valid) -> tracker[e].line != tracker[f].line
  end end;

invariant "handover gives nothing to a fenced head"
  software_writes = 0 ->
  forall l: line_t do
    (owner[l].valid & fence[owner[l].head]) -> seq_state[owner[l].head] != SEQ_DONE
  end;

invariant "memory holds the architectural value when idle"
  (wq_count = 0 & !(exists e: entry_t do tracker[e].valid end))
  -> forall l: line_t do memory[l] = arch[l] end;

invariant "a reserved DRS line belongs to one replay"
  forall h: head_t do
    drs_reserved[h] ->
      (exists t: tag_t do readtag[h][t] = RT_REPLAY_QUEUED | readtag[h][t] = RT_REPLAY_SENT end)
  end;

invariant "a fenced head holds no unsent replay"
  forall h: head_t do forall t: tag_t do
    fence[h] -> (readtag[h][t] != RT_REPLAY_WAIT & readtag[h][t] != RT_REPLAY_QUEUED)
  end end;

liveness "the unit drains"
  wq_count = 0 & rq_count = 0 & rsp_count = 0
  & !(exists e: entry_t do tracker[e].valid end)
  & forall h: head_t do
      !drs_full[h] & !drs_reserved[h] & !ndr_full[h] & !req_pin[h].full & !rwd_pin[h].full
      & seq_state[h] != SEQ_PENDING & seq_state[h] != SEQ_HANDOVER
    end;
