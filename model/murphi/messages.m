-- ==========================================================================
-- messages.m: work requests, packets, acks and completions
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  NUM_QUEUES : 2;
  NUM_TAGS   : 4;
  NUM_FLOWS  : 2;
  WINDOW     : 2;
  CHUNK      : 2;
  MAX_LENGTH : 3;
  POSTS      : 3;

  -- A packet or ack more than AGE PSNs behind the oldest PSN of its flow is
  -- removed from the network. This stands for the packet lifetime that the
  -- 24-bit PSN space already assumes, and keeps the relative PSNs bounded.
  AGE        : 1;

  -- Selective-ack patterns, 2 ^ (WINDOW - 1)
  SACK_PATTERNS : 2;

  -- Loss, duplication and timeouts. Without them the network only reorders.
  LOSSY      : true;

  -- Packets and acks in the network at once, over all flows. A packet or
  -- ack sent into a full network is lost.
  NET_CAPACITY : 3;

  -- Losses and duplications in one run
  FAULTS       : 2;

  -- Without early timeouts a deadline passes only while nothing of its flow
  -- is in the network, as when the timeout is longer than the round trip.
  EARLY_TIMEOUTS : false;

  -- The liveness search is slow. Where the state graph has no cycle, the
  -- stuck-state check finds every deadlock and the search is skipped.
  CHECK_LIVENESS : true;

  -- Rules under test. With REUSE_CHUNK_TAG, REARM_ON_EXPIRY or
  -- HOLD_UNLINKED_CHUNK false the model fails. With KEEP_PENDING_TAIL false
  -- the walk stalls a completion whose link is pending until a tag frees.
  REUSE_CHUNK_TAG     : true;
  KEEP_PENDING_TAIL   : true;
  REARM_ON_EXPIRY     : true;
  HOLD_UNLINKED_CHUNK : true;

-- --------------------------------------------------------------------------
-- Types
-- --------------------------------------------------------------------------

type
  queue_t    : scalarset(NUM_QUEUES);
  tag_t      : scalarset(NUM_TAGS);
  flow_t     : scalarset(NUM_FLOWS);
  cookie_t   : 0..POSTS-1;
  count_t    : 0..POSTS;
  length_t   : 0..MAX_LENGTH;
  index_t    : 0..MAX_LENGTH-1;
  chunk_t    : 0..CHUNK;
  span_t     : 0..WINDOW;
  rel_t      : 0..WINDOW-1;
  net_t      : 0..AGE+WINDOW-1;
  cum_t      : 0..AGE+WINDOW;
  pattern_t  : 0..SACK_PATTERNS-1;

  status_t   : enum { STATUS_OK, STATUS_DISABLED };
  link_kind_t: enum { LINK_TAG, LINK_PENDING };
  seg_state_t: enum { SEG_IDLE, SEG_SEND, SEG_WAIT };
  timer_t    : enum { TIMER_OFF, TIMER_ARMED, TIMER_EXPIRED };

  link_t : record
    kind   : link_kind_t;
    target : tag_t;
  end;

  entry_t : record
    valid       : boolean;
    queue       : queue_t;
    cookie      : cookie_t;
    status      : status_t;
    first_index : index_t;
    length      : chunk_t;
    remaining   : length_t;
    countdown   : chunk_t;
    next        : link_t;
    chunk_wait  : boolean;
    done        : boolean;
  end;

  slot_t : record
    tag    : tag_t;
    queue  : queue_t;
    cookie : cookie_t;
    index  : index_t;
  end;

  segmenter_t : record
    state : seg_state_t;
    tag   : tag_t;
    sent  : chunk_t;
  end;

  queue_state_t : record
    head      : tag_t;
    tail      : tag_t;
    pending   : tag_t;
    posted    : count_t;
    completed : count_t;
    length    : array [cookie_t] of length_t;
    segmenter : segmenter_t;
  end;

  flow_state_t : record
    span      : span_t;
    acked     : array [rel_t] of boolean;
    slot      : array [rel_t] of slot_t;
    timer     : timer_t;
    resend    : array [rel_t] of boolean;
    resent    : array [rel_t] of boolean;
    received  : array [rel_t] of boolean;
    ack_due   : boolean;
    packets   : array [net_t] of boolean;
    acks      : array [cum_t] of array [pattern_t] of boolean;
  end;

  rtx_t : record
    busy  : boolean;
    flow  : flow_t;
    stale : boolean;
  end;

var
  queue   : array [queue_t] of queue_state_t;
  mt      : array [tag_t] of entry_t;
  free    : array [tag_t] of boolean;
  flow    : array [flow_t] of flow_state_t;
  rtx     : rtx_t;
  posts   : 0..POSTS;
  faults  : 0..FAULTS;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

function free_count() : 0..NUM_TAGS;
var count : 0..NUM_TAGS;
begin
  count := 0;
  for t : tag_t do
    if free[t] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- A request is disabled (no packets), one packet, or one chunk and one more packet.
function posted_length(length : length_t) : boolean;
begin
  return length = 0 | length = 1 | length = CHUNK + 1;
end;

function min_value(a : length_t; b : length_t) : length_t;
begin
  if a < b then
    return a;
  endif;
  return b;
end;

function sack_bit(pattern : pattern_t; bit : rel_t) : boolean;
begin
  return ((pattern >> (bit - 1)) & 1) = 1;
end;

function packets_in_flight(t : tag_t) : 0..NUM_FLOWS*WINDOW;
var count : 0..NUM_FLOWS*WINDOW;
begin
  count := 0;
  for f : flow_t do
    for r : rel_t do
      if !isundefined(flow[f].slot[r].tag) then
        if flow[f].slot[r].tag = t then
          count := count + 1;
        endif;
      endif;
    endfor;
  endfor;
  return count;
end;

function network_load() : 0..NUM_FLOWS*(AGE+WINDOW+(AGE+WINDOW+1)*SACK_PATTERNS);
var count : 0..NUM_FLOWS*(AGE+WINDOW+(AGE+WINDOW+1)*SACK_PATTERNS);
begin
  count := 0;
  for f : flow_t do
    for i : net_t do
      if flow[f].packets[i] then
        count := count + 1;
      endif;
    endfor;
    for c : cum_t do
      for p : pattern_t do
        if flow[f].acks[c][p] then
          count := count + 1;
        endif;
      endfor;
    endfor;
  endfor;
  return count;
end;

function flow_quiet(f : flow_t) : boolean;
begin
  if flow[f].ack_due then
    return false;
  endif;
  for i : net_t do
    if flow[f].packets[i] then
      return false;
    endif;
  endfor;
  for c : cum_t do
    for p : pattern_t do
      if flow[f].acks[c][p] then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

procedure send_packet(f : flow_t; r : rel_t);
begin
  if network_load() < NET_CAPACITY then
    flow[f].packets[AGE + r] := true;
  else
    assert LOSSY "reliable network overflows";
  endif;
end;

function receiver_cum(f : flow_t) : span_t;
var cum : span_t;
    searching : boolean;
begin
  cum := 0;
  searching := true;
  for r : rel_t do
    if searching & flow[f].received[r] then
      cum := cum + 1;
    else
      searching := false;
    endif;
  endfor;
  return cum;
end;

function receiver_pattern(f : flow_t) : pattern_t;
var cum : span_t;
    pattern : pattern_t;
begin
  cum := receiver_cum(f);
  pattern := 0;
  for bit : rel_t do
    if bit > 0 & cum + bit < WINDOW then
      if flow[f].received[cum + bit] then
        pattern := pattern + (1 << (bit - 1));
      endif;
    endif;
  endfor;
  return pattern;
end;

procedure clear_entry(t : tag_t);
begin
  undefine mt[t];
  mt[t].valid := false;
end;

procedure release_tag(t : tag_t);
begin
  -- Ownership on release
  for q : queue_t do
    assert !(queue[q].segmenter.state != SEG_IDLE & queue[q].segmenter.tag = t)
      "tag released while the segmenter still sends from it";
    assert isundefined(queue[q].pending) | queue[q].pending != t
      "tag released while it holds a pending link";
  endfor;
  for f : flow_t do
    for r : rel_t do
      assert isundefined(flow[f].slot[r].tag) | flow[f].slot[r].tag != t
        "tag released while a window slot still refers to it";
    endfor;
  endfor;

  clear_entry(t);
  free[t] := true;
end;

-- Allocate the next chunk of the message at t into the free tag target.
procedure link_chunk(q : queue_t; t : tag_t; target : tag_t);
begin
  assert free[target] "chunk tag not free";
  free[target] := false;

  mt[target].valid       := true;
  mt[target].queue       := q;
  mt[target].cookie      := mt[t].cookie;
  mt[target].status      := mt[t].status;
  mt[target].first_index := mt[t].first_index + mt[t].length;
  mt[target].length      := min_value(mt[t].remaining, CHUNK);
  mt[target].remaining   := mt[t].remaining - mt[target].length;
  mt[target].countdown   := mt[target].length;
  mt[target].next        := mt[t].next;
  mt[target].chunk_wait  := false;
  mt[target].done        := false;

  -- The pending successor link moves to the message's last chunk
  if mt[t].next.kind = LINK_PENDING then
    queue[q].pending := target;
  endif;

  mt[t].next.kind   := LINK_TAG;
  mt[t].next.target := target;
  mt[t].chunk_wait  := false;
end;

-- Load the chunk at t into the segmenter, skipping zero-packet messages.
procedure load(q : queue_t; t : tag_t);
var current : tag_t;
    searching : boolean;
    found : boolean;
begin
  current := t;
  searching := true;
  while searching do
    assert mt[current].valid & mt[current].queue = q "segmenter loads a foreign entry";
    if mt[current].length > 0 then
      searching := false;
    elsif mt[current].next.kind = LINK_TAG & mt[mt[current].next.target].valid then
      current := mt[current].next.target;
    else
      searching := false;
    endif;
  endwhile;

  if mt[current].length = 0 then
    queue[q].segmenter.state := SEG_IDLE;
    undefine queue[q].segmenter.tag;
    queue[q].segmenter.sent := 0;
  else
    queue[q].segmenter.state := SEG_SEND;
    queue[q].segmenter.tag   := current;
    queue[q].segmenter.sent  := 0;

    -- Next chunk tag taken at load, if one is free
    if mt[current].remaining > 0 then
      found := false;
      for f : tag_t do
        if !found & free[f] then
          link_chunk(q, current, f);
          found := true;
        endif;
      endfor;
      if !found then
        mt[current].chunk_wait := true;
      endif;
    endif;
  endif;
end;

procedure retire(f : flow_t; r : rel_t);
var s : slot_t;
begin
  s := flow[f].slot[r];
  assert !isundefined(s.tag) "packet retired twice or never sent";
  assert mt[s.tag].valid "retired packet's tag holds no chunk";
  assert mt[s.tag].queue = s.queue & mt[s.tag].cookie = s.cookie
    "retired packet's tag was reused by another message";
  assert s.index >= mt[s.tag].first_index & s.index < mt[s.tag].first_index + mt[s.tag].length
    "retired packet does not belong to the chunk of its tag";
  assert mt[s.tag].countdown > 0 "chunk counted below zero";

  mt[s.tag].countdown := mt[s.tag].countdown - 1;
  if mt[s.tag].countdown = 0 then
    assert !mt[s.tag].done "chunk done twice";
    mt[s.tag].done := true;
  endif;
  undefine flow[f].slot[r];
end;

-- Move every relative PSN of flow f back by advance, as the oldest PSN moves up.
procedure shift(f : flow_t; advance : span_t);
var from : 0..2*WINDOW+AGE;
begin
  for r : rel_t do
    from := r + advance;
    if from < WINDOW then
      flow[f].acked[r]    := flow[f].acked[from];
      flow[f].resend[r]   := flow[f].resend[from];
      flow[f].received[r] := flow[f].received[from];
      if isundefined(flow[f].slot[from].tag) then
        undefine flow[f].slot[r];
      else
        flow[f].slot[r] := flow[f].slot[from];
      endif;
    else
      flow[f].acked[r]    := false;
      flow[f].resend[r]   := false;
      flow[f].received[r] := false;
      undefine flow[f].slot[r];
    endif;
  endfor;

  for i : net_t do
    from := i + advance;
    if from <= AGE + WINDOW - 1 then
      flow[f].packets[i] := flow[f].packets[from];
    else
      flow[f].packets[i] := false;
    endif;
  endfor;

  for c : cum_t do
    for p : pattern_t do
      if advance > 0 then
        if c + advance <= AGE + WINDOW then
          flow[f].acks[c][p] := flow[f].acks[c + advance][p];
        else
          flow[f].acks[c][p] := false;
        endif;
      endif;
    endfor;
  endfor;

  flow[f].span := flow[f].span - advance;
end;

-- A new timer stamp makes a pending expiry of the flow stale, because the
-- confirmation compares the current time against the stamp.
procedure restamp(f : flow_t);
begin
  if rtx.busy then
    if rtx.flow = f then
      rtx.stale := true;
    endif;
  endif;
  for r : rel_t do
    flow[f].resent[r] := false;
  endfor;
end;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------

startstate "reset"
var assigned : boolean;
begin
  for q : queue_t do
    undefine queue[q];
    queue[q].posted    := 0;
    queue[q].completed := 0;
    queue[q].segmenter.state := SEG_IDLE;
    queue[q].segmenter.sent  := 0;
  endfor;

  -- One reserved tail tag per queue, the rest free
  for t : tag_t do
    clear_entry(t);
    assigned := false;
    for q : queue_t do
      if !assigned & isundefined(queue[q].tail) then
        queue[q].tail := t;
        queue[q].head := t;
        assigned := true;
      endif;
    endfor;
    free[t] := !assigned;
  endfor;

  for f : flow_t do
    undefine flow[f];
    flow[f].span    := 0;
    flow[f].timer   := TIMER_OFF;
    flow[f].ack_due := false;
    for r : rel_t do
      flow[f].acked[r]    := false;
      flow[f].resend[r]   := false;
      flow[f].resent[r]   := false;
      flow[f].received[r] := false;
    endfor;
    for i : net_t do
      flow[f].packets[i] := false;
    endfor;
    for c : cum_t do
      for p : pattern_t do
        flow[f].acks[c][p] := false;
      endfor;
    endfor;
  endfor;

  undefine rtx;
  rtx.busy := false;
  posts := 0;
  faults := 0;
end;

-- --------------------------------------------------------------------------
-- Intake
-- --------------------------------------------------------------------------

ruleset q : queue_t; length : length_t do

  ruleset target : tag_t do
    rule "post, fresh tail"
      posts < POSTS & !isundefined(queue[q].tail) & free[target]
      & posted_length(length)
    ==>
    var t : tag_t;
    begin
      t := queue[q].tail;
      free[target] := false;

      mt[t].valid       := true;
      mt[t].queue       := q;
      mt[t].cookie      := queue[q].posted;
      mt[t].status      := (length = 0) ? STATUS_DISABLED : STATUS_OK;
      mt[t].first_index := 0;
      mt[t].length      := min_value(length, CHUNK);
      mt[t].remaining   := length - mt[t].length;
      mt[t].countdown   := mt[t].length;
      mt[t].next.kind   := LINK_TAG;
      mt[t].next.target := target;
      mt[t].chunk_wait  := false;
      mt[t].done        := (length = 0);

      queue[q].length[queue[q].posted] := length;
      queue[q].posted := queue[q].posted + 1;
      posts := posts + 1;
      queue[q].tail := target;

      if queue[q].segmenter.state = SEG_IDLE then
        load(q, t);
      endif;
    end;
  endruleset;

  rule "post, pending tail"
    posts < POSTS & !isundefined(queue[q].tail) & free_count() = 0
    & posted_length(length)
  ==>
  var t : tag_t;
  begin
    t := queue[q].tail;

    mt[t].valid       := true;
    mt[t].queue       := q;
    mt[t].cookie      := queue[q].posted;
    mt[t].status      := (length = 0) ? STATUS_DISABLED : STATUS_OK;
    mt[t].first_index := 0;
    mt[t].length      := min_value(length, CHUNK);
    mt[t].remaining   := length - mt[t].length;
    mt[t].countdown   := mt[t].length;
    mt[t].next.kind   := LINK_PENDING;
    undefine mt[t].next.target;
    mt[t].chunk_wait  := false;
    mt[t].done        := (length = 0);

    queue[q].length[queue[q].posted] := length;
    queue[q].posted := queue[q].posted + 1;
    posts := posts + 1;
    undefine queue[q].tail;
    queue[q].pending := t;

    if queue[q].segmenter.state = SEG_IDLE then
      load(q, t);
    endif;
  end;

endruleset;

-- --------------------------------------------------------------------------
-- Tag waits
-- --------------------------------------------------------------------------

ruleset q : queue_t; target : tag_t do

  rule "pending tail link resolves"
    !isundefined(queue[q].pending) & free[target]
  ==>
  var t : tag_t;
  begin
    t := queue[q].pending;
    assert mt[t].valid & mt[t].queue = q & mt[t].next.kind = LINK_PENDING
      "pending link held by a foreign entry";
    free[target] := false;
    mt[t].next.target := target;
    mt[t].next.kind   := LINK_TAG;
    queue[q].tail := target;
    undefine queue[q].pending;
  end;

  rule "next chunk takes a freed tag"
    queue[q].segmenter.state != SEG_IDLE
    & mt[queue[q].segmenter.tag].chunk_wait & free[target]
  ==>
  var t : tag_t;
  begin
    t := queue[q].segmenter.tag;
    link_chunk(q, t, target);
    if queue[q].segmenter.state = SEG_WAIT then
      load(q, target);
    endif;
  end;

endruleset;

ruleset q : queue_t do

  -- Proposed rule (a): with no tag free, a message reuses its current
  -- chunk's tag for the next chunk once that chunk is fully acked.
  rule "next chunk reuses its acked tag"
    REUSE_CHUNK_TAG
    & queue[q].segmenter.state = SEG_WAIT & free_count() = 0
    & mt[queue[q].segmenter.tag].done
  ==>
  var t : tag_t;
  begin
    t := queue[q].segmenter.tag;
    assert mt[t].chunk_wait & mt[t].remaining > 0 "reused tag has no next chunk";
    mt[t].first_index := mt[t].first_index + mt[t].length;
    mt[t].length      := min_value(mt[t].remaining, CHUNK);
    mt[t].remaining   := mt[t].remaining - mt[t].length;
    mt[t].countdown   := mt[t].length;
    mt[t].chunk_wait  := false;
    mt[t].done        := false;
    load(q, t);
  end;

endruleset;

-- --------------------------------------------------------------------------
-- Segmenter and flow selector
-- --------------------------------------------------------------------------

ruleset q : queue_t; f : flow_t do
  rule "grant"
    queue[q].segmenter.state = SEG_SEND
    & flow[f].span < WINDOW
    & forall g : flow_t do flow[f].span <= flow[g].span endforall
  ==>
  var t : tag_t;
      r : rel_t;
      e : entry_t;
  begin
    t := queue[q].segmenter.tag;
    r := flow[f].span;
    assert mt[t].valid & mt[t].queue = q "segmenter sends from a foreign entry";
    assert isundefined(flow[f].slot[r].tag) "window slot overwritten";

    -- Slot write and send
    flow[f].slot[r].tag    := t;
    flow[f].slot[r].queue  := q;
    flow[f].slot[r].cookie := mt[t].cookie;
    flow[f].slot[r].index  := mt[t].first_index + queue[q].segmenter.sent;
    send_packet(f, r);
    flow[f].span := flow[f].span + 1;
    if flow[f].timer = TIMER_OFF then
      flow[f].timer := TIMER_ARMED;
    endif;

    -- Chunk end
    queue[q].segmenter.sent := queue[q].segmenter.sent + 1;
    if queue[q].segmenter.sent = mt[t].length then
      e := mt[t];
      if e.remaining > 0 then
        if e.chunk_wait then
          queue[q].segmenter.state := SEG_WAIT;
        else
          load(q, e.next.target);
        endif;
      elsif e.next.kind = LINK_TAG & mt[e.next.target].valid then
        load(q, e.next.target);
      else
        queue[q].segmenter.state := SEG_IDLE;
        undefine queue[q].segmenter.tag;
        queue[q].segmenter.sent := 0;
      endif;
    endif;
  end;
endruleset;

-- --------------------------------------------------------------------------
-- Network
-- --------------------------------------------------------------------------

ruleset f : flow_t; i : net_t; keep : boolean do
  rule "packet arrives"
    flow[f].packets[i] & (!keep | LOSSY & faults < FAULTS)
  ==>
  begin
    flow[f].packets[i] := keep;
    if keep then
      faults := faults + 1;
    endif;
    if i >= AGE then
      flow[f].received[i - AGE] := true;
    endif;
    flow[f].ack_due := true;
  end;
endruleset;

ruleset f : flow_t; i : net_t do
  rule "packet lost"
    LOSSY & faults < FAULTS & flow[f].packets[i]
  ==>
  begin
    flow[f].packets[i] := false;
    faults := faults + 1;
  end;
endruleset;

ruleset f : flow_t do
  rule "receiver acks"
    flow[f].ack_due
  ==>
  begin
    if network_load() < NET_CAPACITY then
      flow[f].acks[AGE + receiver_cum(f)][receiver_pattern(f)] := true;
    else
      assert LOSSY "reliable network overflows";
    endif;
    flow[f].ack_due := false;
  end;
endruleset;

ruleset f : flow_t; c : cum_t; p : pattern_t do
  rule "ack lost"
    LOSSY & faults < FAULTS & flow[f].acks[c][p]
  ==>
  begin
    flow[f].acks[c][p] := false;
    faults := faults + 1;
  end;
endruleset;

-- --------------------------------------------------------------------------
-- Ack demultiplexer
-- --------------------------------------------------------------------------

ruleset f : flow_t; c : cum_t; p : pattern_t; keep : boolean do
  rule "ack arrives"
    flow[f].acks[c][p] & (!keep | LOSSY & faults < FAULTS)
  ==>
  var advance : span_t;
  begin
    flow[f].acks[c][p] := keep;
    if keep then
      faults := faults + 1;
    endif;

    -- Stale or future acks are dropped and counted
    if c >= AGE & c - AGE <= flow[f].span then
      advance := c - AGE;

      -- Cumulative part
      for r : rel_t do
        if r < advance & !flow[f].acked[r] then
          retire(f, r);
        endif;
      endfor;
      if advance > 0 then
        shift(f, advance);
      endif;

      -- Selective part, relative to the new oldest PSN
      for bit : rel_t do
        if bit > 0 & bit < flow[f].span then
          if sack_bit(p, bit) & !flow[f].acked[bit] then
            retire(f, bit);
            flow[f].acked[bit] := true;
          endif;
        endif;
      endfor;

      -- Deadline and timer stamp
      if advance > 0 then
        restamp(f);
        if flow[f].span = 0 then
          flow[f].timer := TIMER_OFF;
        else
          flow[f].timer := TIMER_ARMED;
        endif;
      endif;
    endif;
  end;
endruleset;

-- --------------------------------------------------------------------------
-- Retransmit timer scan
-- --------------------------------------------------------------------------

ruleset f : flow_t do

  rule "deadline passes"
    LOSSY & flow[f].timer = TIMER_ARMED & (EARLY_TIMEOUTS | flow_quiet(f))
  ==>
  begin
    flow[f].timer := TIMER_EXPIRED;
  end;

  rule "scan finds expiry"
    flow[f].timer = TIMER_EXPIRED & !rtx.busy
  ==>
  begin
    rtx.busy  := true;
    rtx.flow  := f;
    rtx.stale := false;
  end;

endruleset;

rule "expiry checked against the timer stamp"
  rtx.busy
==>
var f : flow_t;
begin
  f := rtx.flow;
  if !rtx.stale then
    assert flow[f].span > 0 & flow[f].timer = TIMER_EXPIRED "confirmed expiry of an idle flow";
    for r : rel_t do
      if r < flow[f].span & !flow[f].acked[r] then
        flow[f].resend[r] := true;
      endif;
    endfor;
    if REARM_ON_EXPIRY then
      flow[f].timer := TIMER_ARMED;
      restamp(f);
    endif;
  endif;
  undefine rtx;
  rtx.busy := false;
end;

ruleset f : flow_t; r : rel_t do
  rule "retransmit"
    flow[f].resend[r]
  ==>
  var s : slot_t;
  begin
    flow[f].resend[r] := false;

    -- Sacked while queued, dropped
    if !flow[f].acked[r] then
      assert r < flow[f].span "retransmit beyond the span";
      s := flow[f].slot[r];
      assert !isundefined(s.tag) "retransmit of an empty slot";
      assert mt[s.tag].valid & mt[s.tag].queue = s.queue & mt[s.tag].cookie = s.cookie
        "retransmit reads a tag that another message owns";
      assert s.index >= mt[s.tag].first_index & s.index < mt[s.tag].first_index + mt[s.tag].length
        "retransmit reads the wrong chunk";
      assert !flow[f].resent[r] "second retransmission in one timeout period";
      flow[f].resent[r] := true;
      send_packet(f, r);
    endif;
  end;
endruleset;

-- --------------------------------------------------------------------------
-- Completion walk
-- --------------------------------------------------------------------------

ruleset q : queue_t do
  rule "walk"
    mt[queue[q].head].valid & mt[queue[q].head].done
    & !(HOLD_UNLINKED_CHUNK & mt[queue[q].head].chunk_wait)
    & !(!KEEP_PENDING_TAIL & mt[queue[q].head].remaining = 0
        & mt[queue[q].head].next.kind = LINK_PENDING)
  ==>
  var h : tag_t;
      e : entry_t;
  begin
    h := queue[q].head;
    e := mt[h];
    assert e.queue = q "walk reads a foreign entry";

    if e.remaining > 0 then
      -- Inner chunk
      assert e.next.kind = LINK_TAG "inner chunk without a next chunk";
      release_tag(h);
      queue[q].head := e.next.target;
      assert mt[queue[q].head].valid & mt[queue[q].head].queue = q
        & mt[queue[q].head].cookie = e.cookie
        "walk left a message before its last chunk";
    else
      -- Completion in posting order
      assert e.cookie = queue[q].completed "completion out of posting order";
      assert (e.status = STATUS_DISABLED) = (queue[q].length[e.cookie] = 0)
        "completion with the wrong status";
      assert e.first_index + e.length = queue[q].length[e.cookie]
        "completion before every packet was sent";
      undefine queue[q].length[e.cookie];
      queue[q].completed := queue[q].completed + 1;

      if e.next.kind = LINK_TAG then
        release_tag(h);
        queue[q].head := e.next.target;
      else
        -- Proposed rule (b): the pending link is cancelled and the tag
        -- stays with the queue as its empty head and tail.
        assert queue[q].pending = h "pending link not at the queue's tail";
        clear_entry(h);
        undefine queue[q].pending;
        queue[q].tail := h;
        queue[q].head := h;
      endif;
    endif;
  end;
endruleset;

rule "all requests completed"
  posts = POSTS & forall q : queue_t do queue[q].completed = queue[q].posted endforall
==>
begin
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

-- Every tag has exactly one owner: the free map, one queue's tail, or a chunk.
invariant "tag ownership"
  forall t : tag_t do
    (free[t] ? 1 : 0) + (mt[t].valid ? 1 : 0)
    + (exists q : queue_t do !isundefined(queue[q].tail) & queue[q].tail = t endexists ? 1 : 0)
    = 1
  endforall;

invariant "window slot ownership"
  forall f : flow_t do
    forall r : rel_t do
      (r < flow[f].span & !flow[f].acked[r]) = !isundefined(flow[f].slot[r].tag)
    endforall
  endforall;

invariant "chunk countdown covers its packets in flight"
  forall t : tag_t do
    mt[t].valid -> mt[t].countdown >= packets_in_flight(t)
  endforall;

liveness "every posted request completes"
  !CHECK_LIVENESS | forall q : queue_t do queue[q].completed = queue[q].posted endforall;
