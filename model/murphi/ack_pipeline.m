-- ==========================================================================
-- ack_pipeline.m: FAS, WB and MT countdown pipelines by cycle
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  NUM_WORDS    : 2;
  WINDOW       : 2;
  RETIRE_WIDTH : 1;
  MT_QUEUE     : 2;
  ACKS         : 5;

  -- Forwarding and write rules under test. FORWARD_DEPTH counts the landed
  -- writes that the compute stage compares, after the write stage itself.
  FORWARD_DEPTH              : 2;
  LANDED_MOVES_WITH_PIPELINE : true;
  WRITE_MASK                 : true;
  MT_FORWARD                 : true;

-- --------------------------------------------------------------------------
-- Types
-- --------------------------------------------------------------------------

type
  word_t   : scalarset(NUM_WORDS);
  half_t   : scalarset(2);
  psn_t    : 0..WINDOW-1;
  oldest_t : 0..WINDOW;
  count_t  : 0..2*NUM_WORDS;
  fill_t   : 0..MT_QUEUE;
  chunk_t  : enum { CHUNK_A, CHUNK_B };
  depth_t  : 1..2;

  -- One flow's half of a FAS word and of a WB word
  flow_word_t : record
    oldest : oldest_t;
    map    : array [psn_t] of boolean;
  end;

  word_value_t : array [half_t] of flow_word_t;
  psn_set_t    : array [psn_t] of boolean;

  op_t : record
    valid    : boolean;
    word     : word_t;
    half     : half_t;
    cum      : oldest_t;
    sack     : boolean;
    data     : word_value_t;
    written  : boolean;
    retire   : psn_set_t;
  end;

  mt_op_t : record
    valid : boolean;
    chunk : chunk_t;
    value : count_t;
  end;

var
  fas_wb    : array [word_t] of word_value_t;
  reference : array [word_t] of word_value_t;
  retired   : array [word_t] of array [half_t] of psn_set_t;

  read_stage    : op_t;
  data_stage    : op_t;
  write_stage   : op_t;
  landed        : array [depth_t] of op_t;

  mt            : array [chunk_t] of count_t;
  mt_queue      : array [0..MT_QUEUE-1] of chunk_t;
  mt_fill       : fill_t;
  mt_read       : mt_op_t;
  mt_write      : mt_op_t;
  done          : array [chunk_t] of boolean;
  acks_left     : 0..ACKS;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

-- PSN 0 of every flow belongs to chunk A and PSN 1 to chunk B, so acks for
-- one chunk arrive on four flows.
function chunk_of(p : psn_t) : chunk_t;
begin
  return (p = 0) ? CHUNK_A : CHUNK_B;
end;

function acked(v : flow_word_t; p : psn_t) : boolean;
begin
  if p < v.oldest then
    return true;
  endif;
  return v.map[p - v.oldest];
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_mt_op(var op : mt_op_t);
begin
  undefine op;
  op.valid := false;
end;

-- New flow word after one ack, and the PSNs that it newly acks. An ack
-- behind the oldest PSN changes nothing.
procedure apply_ack(old : flow_word_t; cum : oldest_t; sack : boolean;
                    var next : flow_word_t; var fresh : psn_set_t);
var now_acked : boolean;
begin
  next := old;
  for p : psn_t do
    fresh[p] := false;
  endfor;

  if cum >= old.oldest then
    next.oldest := cum;
    for p : psn_t do
      now_acked := acked(old, p) | p < cum | (sack & p = cum + 1);
      fresh[p] := now_acked & !acked(old, p);
    endfor;
    for i : psn_t do
      if cum + i < WINDOW then
        next.map[i] := acked(old, cum + i) | (sack & i = 1);
      else
        next.map[i] := false;
      endif;
    endfor;
  endif;
end;

function pipeline_empty() : boolean;
begin
  return !read_stage.valid & !data_stage.valid & !write_stage.valid
         & mt_fill = 0 & !mt_read.valid & !mt_write.valid;
end;

function retires_left(op : op_t) : 0..WINDOW;
var count : 0..WINDOW;
begin
  count := 0;
  for p : psn_t do
    if op.retire[p] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function retired_count(c : chunk_t) : count_t;
var count : count_t;
begin
  count := 0;
  for w : word_t do
    for h : half_t do
      for p : psn_t do
        if retired[w][h][p] & chunk_of(p) = c then
          count := count + 1;
        endif;
      endfor;
    endfor;
  endfor;
  return count;
end;

-- Forward an older write into a view of the word
procedure forward(var view : word_value_t; op : op_t; source : op_t);
begin
  if source.valid then
    if source.word = op.word then
      for x : half_t do
        if source.half = x | !WRITE_MASK then
          view[x] := source.data[x];
        endif;
      endfor;
    endif;
  endif;
end;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------

startstate "reset"
begin
  for w : word_t do
    for h : half_t do
      fas_wb[w][h].oldest := 0;
      reference[w][h].oldest := 0;
      for p : psn_t do
        fas_wb[w][h].map[p] := false;
        reference[w][h].map[p] := false;
        retired[w][h][p] := false;
      endfor;
    endfor;
  endfor;

  clear_op(read_stage);
  clear_op(data_stage);
  clear_op(write_stage);
  for d : depth_t do
    clear_op(landed[d]);
  endfor;

  for c : chunk_t do
    mt[c] := 2 * NUM_WORDS;
    done[c] := false;
  endfor;
  undefine mt_queue;
  mt_fill := 0;
  clear_mt_op(mt_read);
  clear_mt_op(mt_write);
  acks_left := ACKS;
end;

-- --------------------------------------------------------------------------
-- One clock cycle
-- --------------------------------------------------------------------------

procedure clock(take : boolean; w : word_t; h : half_t; cum : oldest_t; sack : boolean);
var advance     : boolean;
    wrote       : boolean;
    retired_now : 0..RETIRE_WIDTH;
    snapshot    : array [word_t] of word_value_t;
    base        : count_t;
    next_write  : mt_op_t;
    view        : word_value_t;
    updated     : flow_word_t;
    fresh       : psn_set_t;
    computed    : op_t;
    incoming    : op_t;
    ref_fresh   : psn_set_t;
    ref_next    : flow_word_t;
begin
  -- Reads issued this cycle see the macro before this cycle's write
  snapshot := fas_wb;

  -- MT countdown: read at l, modify the registered output at l + 1, write
  -- back at l + 2. Only the read at l + 1 can miss a write-back, so it takes
  -- the pending write-back word.
  clear_mt_op(next_write);
  if mt_read.valid then
    base := mt_read.value;
    if MT_FORWARD & mt_write.valid & mt_write.chunk = mt_read.chunk then
      base := mt_write.value;
    endif;
    assert base > 0 "chunk counted below zero";
    next_write.valid := true;
    next_write.chunk := mt_read.chunk;
    next_write.value := base - 1;
    if base = 1 then
      assert !done[mt_read.chunk] "chunk done twice";
      done[mt_read.chunk] := true;
    endif;
  endif;

  -- MT port: the write-back has priority over the queue head
  if mt_write.valid then
    mt[mt_write.chunk] := mt_write.value;
    clear_mt_op(mt_read);
  elsif mt_fill > 0 then
    mt_read.valid := true;
    mt_read.chunk := mt_queue[0];
    mt_read.value := mt[mt_queue[0]];
    for i : 0..MT_QUEUE-2 do
      if i + 1 < mt_fill then
        mt_queue[i] := mt_queue[i + 1];
      else
        undefine mt_queue[i];
      endif;
    endfor;
    undefine mt_queue[MT_QUEUE-1];
    mt_fill := mt_fill - 1;
  else
    clear_mt_op(mt_read);
  endif;
  mt_write := next_write;

  -- Write stage: masked write in the first cycle, then retire
  wrote := false;
  advance := true;
  if write_stage.valid then
    if !write_stage.written then
      if WRITE_MASK then
        fas_wb[write_stage.word][write_stage.half] := write_stage.data[write_stage.half];
      else
        fas_wb[write_stage.word] := write_stage.data;
      endif;
      write_stage.written := true;
      wrote := true;
    endif;

    retired_now := 0;
    for p : psn_t do
      if write_stage.retire[p] & retired_now < RETIRE_WIDTH & mt_fill < MT_QUEUE then
        assert !retired[write_stage.word][write_stage.half][p] "packet retired twice";
        retired[write_stage.word][write_stage.half][p] := true;
        mt_queue[mt_fill] := chunk_of(p);
        mt_fill := mt_fill + 1;
        write_stage.retire[p] := false;
        retired_now := retired_now + 1;
      endif;
    endfor;
    advance := retires_left(write_stage) = 0;
  endif;

  -- Compute stage, forwarding from the write stage and the landed writes
  if data_stage.valid then
    view := data_stage.data;
    for d := FORWARD_DEPTH to 1 by -1 do
      forward(view, data_stage, landed[d]);
    endfor;
    forward(view, data_stage, write_stage);
    apply_ack(view[data_stage.half], data_stage.cum, data_stage.sack, updated, fresh);
    computed := data_stage;
    computed.data := view;
    computed.data[data_stage.half] := updated;
    computed.retire := fresh;
    computed.written := false;
  else
    clear_op(computed);
  endif;

  -- Landed writes
  if LANDED_MOVES_WITH_PIPELINE then
    if advance then
      landed[2] := landed[1];
      landed[1] := write_stage;
    endif;
  else
    -- A plain delay of the write port, on every clock
    landed[2] := landed[1];
    if wrote then
      landed[1] := write_stage;
    else
      clear_op(landed[1]);
    endif;
  endif;

  if advance then
    write_stage := computed;
    data_stage := read_stage;

    -- The port holds its ack while the pipeline holds
    if take then
      undefine incoming;
      incoming.valid := true;
      incoming.word  := w;
      incoming.half  := h;
      incoming.cum   := cum;
      incoming.sack  := sack;
      incoming.data  := snapshot[w];
      read_stage := incoming;

      acks_left := acks_left - 1;

      -- Atomic reference, in ack order
      apply_ack(reference[w][h], cum, sack, ref_next, ref_fresh);
      reference[w][h] := ref_next;
    else
      clear_op(read_stage);
    endif;
  endif;
end;

-- --------------------------------------------------------------------------
-- Rules
-- --------------------------------------------------------------------------

ruleset w : word_t; h : half_t; cum : oldest_t; sack : boolean do
  rule "cycle with an ack"
    acks_left > 0 & (!sack | cum + 1 < WINDOW)
  ==>
  begin
    clock(true, w, h, cum, sack);
  end;
endruleset;

rule "idle cycle"
  !pipeline_empty() | landed[1].valid | landed[2].valid
==>
var w : word_t;
    h : half_t;
begin
  undefine w;
  undefine h;
  clock(false, w, h, 0, false);
end;

rule "quiet"
  pipeline_empty() & !landed[1].valid & !landed[2].valid
==>
begin
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "no lost update once drained"
  pipeline_empty() ->
    forall w : word_t do
      forall h : half_t do
        fas_wb[w][h] = reference[w][h]
      endforall
    endforall;

invariant "every acked packet retired once drained"
  pipeline_empty() ->
    forall w : word_t do
      forall h : half_t do
        forall p : psn_t do
          retired[w][h][p] = acked(reference[w][h], p)
        endforall
      endforall
    endforall;

invariant "chunk done exactly when all its packets are retired, once drained"
  pipeline_empty() ->
    forall c : chunk_t do
      done[c] = (mt[c] = 0) & mt[c] = 2 * NUM_WORDS - retired_count(c)
    endforall;
