-- =============================================================================
-- syncache_pipeline.m : shard pipeline, cycle by cycle, against a reference
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and switches
-- -----------------------------------------------------------------------------

-- REMOVE_FORWARD takes the last-write forward out of S2, and the model must
-- then fail.
const
  REMOVE_FORWARD : false;
  BUCKETS        : 2;
  WAYS           : 2;
  SLOTS          : 4;
  RTO            : 1;
  RETX_LIMIT     : 2;
  RESULTS        : 2;
  TUPLES         : 4;
  FAIR_SLOT      : 3;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  bucket_id   : 0..BUCKETS-1;
  bucket_scan : 0..BUCKETS;
  way_id      : 0..WAYS-1;
  way_search  : 0..WAYS;
  way_count   : 0..WAYS;
  slot_id     : 0..SLOTS-1;
  tuple_id    : 0..TUPLES-1;
  retx_count  : 0..RETX_LIMIT;
  fingerprint : 0..1;
  result_fill : 0..RESULTS;
  fair_count  : 0..FAIR_SLOT;

  tag_way : record
    valid : boolean;
    fp    : fingerprint;
    retx  : retx_count;
    due   : slot_id;
    age   : way_id;
  end;

  tag_word    : array [way_id] of tag_way;
  record_word : array [way_id] of tuple_id;
  wheel_word  : array [bucket_id] of boolean;

  op_kind : enum { IDLE, SYN, ACK, SWEEP, TICK };

  operation : record
    kind          : op_kind;
    bucket        : bucket_id;
    key           : tuple_id;
    now           : slot_id;
    slot          : slot_id;
    forward_tag   : boolean;
    forward_wheel : boolean;
    tag           : tag_word;
    rec           : record_word;
    wheel         : wheel_word;
  end;

  result_kind : enum { SYNACK, PROMOTION };

  result : record
    kind    : result_kind;
    key     : tuple_id;
    retries : retx_count;
  end;

  last_write : record
    tag          : tag_word;
    record_valid : boolean;
    record_way   : way_id;
    rec          : tuple_id;
    wheel        : wheel_word;
  end;

  tables : record
    tag   : array [bucket_id] of tag_word;
    rec   : array [bucket_id] of record_word;
    wheel : array [slot_id] of wheel_word;
    sweep : wheel_word;
  end;

  issue_choice : enum { NOTHING, REQUEST, SWEEP_OP, TICK_OP };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  shard       : tables;
  last        : last_write;
  in_flight   : operation;
  queue_fill  : result_fill;
  req_pending : boolean;
  tick_held   : boolean;
  fair        : fair_count;
  ref_now     : slot_id;

-- -----------------------------------------------------------------------------
-- Hash of a tuple
-- -----------------------------------------------------------------------------

-- Tuples 0 to 2 share bucket 0 so that a third SYN evicts, and tuples 0 and 1
-- share a fingerprint so that only the full-key compare tells them apart.
function bucket_of(key : tuple_id) : bucket_id;
begin
  if key = TUPLES - 1 then
    return 1;
  endif;
  return 0;
end;

function fp_of(key : tuple_id) : fingerprint;
begin
  if key = 2 then
    return 1;
  endif;
  return 0;
end;

-- -----------------------------------------------------------------------------
-- Bucket operation
-- -----------------------------------------------------------------------------

function valid_ways(tag : tag_word) : way_count;
var
  count : way_count;
begin
  count := 0;
  for w : way_id do
    if tag[w].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function match_way(tag : tag_word; rec : record_word; key : tuple_id) : way_search;
begin
  for w : way_id do
    if tag[w].valid & tag[w].fp = fp_of(key) then
      if rec[w] = key then
        return w;
      endif;
    endif;
  endfor;
  return WAYS;
end;

function due_way(tag : tag_word; now : slot_id; skip : way_search) : way_search;
begin
  for w : way_id do
    if w != skip & tag[w].valid then
      if tag[w].due = now then
        return w;
      endif;
    endif;
  endfor;
  return WAYS;
end;

procedure free_way(var tag : tag_word; var rec : record_word; w : way_id);
var
  age : way_id;
begin
  age := tag[w].age;
  undefine tag[w];
  tag[w].valid := false;
  undefine rec[w];
  for v : way_id do
    if tag[v].valid then
      if tag[v].age > age then
        tag[v].age := tag[v].age - 1;
      endif;
    endif;
  endfor;
end;

-- One operation on one bucket and one wheel word. The pipeline runs it on its
-- forwarded view and the reference on the tables as they stand. The record of
-- a freed way is undefined here, where the SRAM keeps it, to keep the state
-- small.
procedure apply(op : operation; var tag : tag_word; var rec : record_word;
                var wheel : wheel_word; var sweep : wheel_word;
                var written : way_search; var has_out : boolean;
                var out : result);
var
  target : way_search;
begin
  written := WAYS;
  has_out := false;
  undefine out;

  switch op.kind
  case SYN:
    cover "duplicate SYN dropped" match_way(tag, rec, op.key) != WAYS;
    if match_way(tag, rec, op.key) = WAYS then
      target := WAYS;
      for w : way_id do
        if target = WAYS & !tag[w].valid then
          target := w;
        endif;
      endfor;
      if target = WAYS then
        for w : way_id do
          if tag[w].age = 0 then
            target := w;
          endif;
        endfor;
        cover "entry evicted" true;
        free_way(tag, rec, target);
      endif;
      tag[target].age := valid_ways(tag);
      tag[target].valid := true;
      tag[target].fp := fp_of(op.key);
      tag[target].retx := 0;
      tag[target].due := op.slot;
      rec[target] := op.key;
      wheel[op.bucket] := true;
      written := target;
      has_out := true;
      out.kind := SYNACK;
      out.key := op.key;
      out.retries := 0;
    endif;

  case ACK:
    target := match_way(tag, rec, op.key);
    cover "ACK misses" target = WAYS;
    if target != WAYS then
      has_out := true;
      out.kind := PROMOTION;
      out.key := rec[target];
      out.retries := tag[target].retx;
      free_way(tag, rec, target);
      written := target;
    endif;

  case SWEEP:
    target := due_way(tag, op.now, WAYS);
    if target != WAYS then
      if tag[target].retx < RETX_LIMIT then
        cover "entry retransmitted" true;
        tag[target].retx := tag[target].retx + 1;
        tag[target].due := op.slot;
        wheel[op.bucket] := true;
        has_out := true;
        out.kind := SYNACK;
        out.key := rec[target];
        out.retries := tag[target].retx;
      else
        cover "entry expires" true;
        free_way(tag, rec, target);
        written := target;
      endif;
    endif;
    cover "sweep operation finds no due way" target = WAYS;
    cover "bucket kept for another due way" due_way(tag, op.now, target) != WAYS;
    if due_way(tag, op.now, target) = WAYS then
      sweep[op.bucket] := false;
    endif;

  case TICK:
    for b : bucket_id do
      assert !sweep[b] "tick loads a sweep register still in use";
    endfor;
    sweep := wheel;
    for b : bucket_id do
      wheel[b] := false;
    endfor;

  else
    error "operation of unknown kind";
  endswitch;
end;

-- S2 forward mux, then S3. The flags were set at issue against the operation
-- before, which loaded the last-write register one edge earlier.
procedure execute(op : operation; var tag : tag_word; var rec : record_word;
                  var wheel : wheel_word; var sweep : wheel_word;
                  var written : way_search; var has_out : boolean;
                  var out : result);
begin
  tag := op.tag;
  rec := op.rec;
  wheel := op.wheel;
  if !REMOVE_FORWARD & op.forward_tag then
    tag := last.tag;
    if last.record_valid then
      if isundefined(last.rec) then
        undefine rec[last.record_way];
      else
        rec[last.record_way] := last.rec;
      endif;
    endif;
  endif;
  if !REMOVE_FORWARD & op.forward_wheel then
    wheel := last.wheel;
  endif;
  apply(op, tag, rec, wheel, sweep, written, has_out, out);
end;

-- -----------------------------------------------------------------------------
-- Slot rotation
-- -----------------------------------------------------------------------------

-- Slot numbers are kept relative to the slot pointer, which therefore stays
-- at 0. A tick turns every slot number back by one instead of advancing the
-- pointer, so the rotations of one wheel state are stored once.
function back(s : slot_id) : slot_id;
begin
  return (s + SLOTS - 1) % SLOTS;
end;

procedure rotate_word(var tag : tag_word);
begin
  for w : way_id do
    if !isundefined(tag[w].valid) then
      if tag[w].valid then
        tag[w].due := back(tag[w].due);
      endif;
    endif;
  endfor;
end;

procedure rotate_all();
var
  first : wheel_word;
begin
  for b : bucket_id do
    rotate_word(shard.tag[b]);
  endfor;
  first := shard.wheel[0];
  for s : 0..SLOTS-2 do
    shard.wheel[s] := shard.wheel[s + 1];
  endfor;
  shard.wheel[SLOTS - 1] := first;
  ref_now := back(ref_now);

  if in_flight.kind != IDLE then
    in_flight.now := back(in_flight.now);
    in_flight.slot := back(in_flight.slot);
    if !isundefined(in_flight.tag[0].valid) then
      rotate_word(in_flight.tag);
    endif;
  endif;
  if !isundefined(last.tag[0].valid) then
    rotate_word(last.tag);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Issue
-- -----------------------------------------------------------------------------

function first_bucket(sweep : wheel_word) : bucket_scan;
begin
  for b : bucket_id do
    if sweep[b] then
      return b;
    endif;
  endfor;
  return BUCKETS;
end;

-- A request or sweep operation holds a place in the result queue from issue,
-- whether or not it makes a result. A tick operation holds none.
function result_room() : boolean;
var
  needed : 1..2;
begin
  needed := 1;
  if in_flight.kind != IDLE & in_flight.kind != TICK then
    needed := 2;
  endif;
  return RESULTS - queue_fill >= needed;
end;

-- The operation in flight was issued one slot before and writes one edge
-- after this issue. A tick operation in flight has not yet loaded the sweep
-- register, so a held tick waits for it. The shard also holds the tick behind
-- any sweep operation in flight, because it tests only the operation's kind,
-- not whether it finds a due way. A tick operation makes no result, so it
-- issues without room in the result queue.
function choose() : issue_choice;
begin
  if first_bucket(shard.sweep) = BUCKETS then
    if tick_held & in_flight.kind != SWEEP & in_flight.kind != TICK then
      return TICK_OP;
    endif;
  elsif !req_pending | fair = FAIR_SLOT then
    if result_room() then
      return SWEEP_OP;
    endif;
    return NOTHING;
  endif;
  if req_pending & result_room() then
    return REQUEST;
  endif;
  return NOTHING;
end;

-- Even edge: one operation issues and reads its SRAM words.
procedure issue(kind : op_kind; key : tuple_id; var op : operation);
var
  choice : issue_choice;
begin
  choice := choose();
  cover "sweep takes the fourth slot" choice = SWEEP_OP & req_pending;
  cover "issue waits for the result queue"
    choice = NOTHING & (req_pending | first_bucket(shard.sweep) != BUCKETS);
  cover "held tick waits for a tick operation"
    choice != TICK_OP & tick_held & first_bucket(shard.sweep) = BUCKETS & in_flight.kind = TICK;
  cover "held tick waits for a sweep operation"
    choice != TICK_OP & tick_held & first_bucket(shard.sweep) = BUCKETS & in_flight.kind = SWEEP;
  cover "tick operation issues without result room"
    choice = TICK_OP & !result_room();

  -- requests passed over while sweep work waits
  if first_bucket(shard.sweep) = BUCKETS | choice = SWEEP_OP then
    fair := 0;
  elsif choice = REQUEST then
    fair := fair + 1;
  endif;

  undefine op;
  switch choice
  case NOTHING:
    op.kind := IDLE;
    return;
  case REQUEST:
    op.kind := kind;
    op.key := key;
    op.bucket := bucket_of(key);
    op.slot := RTO;
    req_pending := false;
  case SWEEP_OP:
    op.kind := SWEEP;
    op.bucket := first_bucket(shard.sweep);
    op.slot := RTO;
  case TICK_OP:
    rotate_all();
    op.kind := TICK;
    op.slot := 0;
    tick_held := false;
  endswitch;
  op.now := 0;

  -- SRAM read
  if op.kind != TICK then
    op.tag := shard.tag[op.bucket];
    op.rec := shard.rec[op.bucket];
  endif;
  op.wheel := shard.wheel[op.slot];

  -- address compare against the operation in flight
  op.forward_tag := false;
  op.forward_wheel := false;
  if in_flight.kind != IDLE then
    op.forward_wheel := in_flight.slot = op.slot;
    if op.kind != TICK & in_flight.kind != TICK then
      op.forward_tag := in_flight.bucket = op.bucket;
    endif;
  endif;

  -- Only with RTO 1 does a tick operation share the slot of the operation
  -- before it, so the cover counts as hit otherwise.
  cover "bucket forwarded" op.forward_tag;
  cover "wheel word forwarded to a tick operation" (op.kind = TICK & op.forward_wheel) | RTO > 1;
  cover "wheel word forwarded between buckets"
    op.forward_wheel & !op.forward_tag & op.kind != TICK & in_flight.kind != TICK;

  -- read data that the forward replaces is never used
  if !REMOVE_FORWARD & op.forward_tag then
    undefine op.tag;
  endif;
  if !REMOVE_FORWARD & op.forward_wheel then
    undefine op.wheel;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Write and reference
-- -----------------------------------------------------------------------------

-- Odd edge: the operation in flight writes and registers its result. The
-- atomic reference applies the same operation to the tables before the write.
-- The two are compared after every write, so this is the same as keeping a
-- copy of the tables.
procedure retire(var younger : operation);
var
  tag         : tag_word;
  rec         : record_word;
  wheel       : wheel_word;
  written     : way_search;
  has_out     : boolean;
  out         : result;
  ref_tag     : tag_word;
  ref_rec     : record_word;
  ref_wheel   : wheel_word;
  ref_sweep   : wheel_word;
  ref_written : way_search;
  ref_has_out : boolean;
  ref_out     : result;
begin
  alias op : in_flight do

    -- reference
    if op.kind = TICK then
      ref_now := op.now;
    endif;
    assert op.now = ref_now "operation retired under another slot pointer";
    undefine ref_tag;
    undefine ref_rec;
    if op.kind != TICK then
      ref_tag := shard.tag[op.bucket];
      ref_rec := shard.rec[op.bucket];
    endif;
    ref_wheel := shard.wheel[op.slot];
    ref_sweep := shard.sweep;
    apply(op, ref_tag, ref_rec, ref_wheel, ref_sweep, ref_written, ref_has_out, ref_out);

    -- S2 and S3
    execute(op, tag, rec, wheel, shard.sweep, written, has_out, out);
    if op.kind != TICK then
      shard.tag[op.bucket] := tag;
      if written != WAYS then
        if isundefined(rec[written]) then
          undefine shard.rec[op.bucket][written];
        else
          shard.rec[op.bucket][written] := rec[written];
        endif;
      endif;
    endif;
    shard.wheel[op.slot] := wheel;

    -- compare
    assert has_out = ref_has_out "result made or lost against the reference";
    if has_out then
      assert out = ref_out "result differs from the reference";
    endif;
    if op.kind != TICK then
      assert shard.tag[op.bucket] = ref_tag "tag word differs from the reference";
      assert shard.rec[op.bucket] = ref_rec "record differs from the reference";
    endif;
    assert shard.wheel[op.slot] = ref_wheel "wheel word differs from the reference";
    assert shard.sweep = ref_sweep "sweep register differs from the reference";

    -- Every operation loads the last-write register, also one that changed
    -- nothing, because the next operation set its flags at issue against it.
    undefine last;
    if op.kind != TICK then
      last.tag := tag;
    endif;
    last.record_valid := written != WAYS;
    if written != WAYS then
      last.record_way := written;
      if !isundefined(rec[written]) then
        last.rec := rec[written];
      endif;
    endif;
    last.wheel := wheel;

    -- result register
    if has_out then
      assert queue_fill < RESULTS "result queue overflow";
      queue_fill := queue_fill + 1;
    endif;
  end;

  -- The register is read only by the next operation and only where its flags
  -- are set, and then the stale record that it replaces is never read, so
  -- both are dropped from the state.
  if younger.kind = IDLE | !younger.forward_tag then
    undefine last.tag;
    undefine last.record_valid;
    undefine last.record_way;
    undefine last.rec;
  elsif !REMOVE_FORWARD & written != WAYS then
    undefine younger.rec[written];
  endif;
  if younger.kind = IDLE | !younger.forward_wheel then
    undefine last.wheel;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine shard;
  for b : bucket_id do
    for w : way_id do
      shard.tag[b][w].valid := false;
    endfor;
    shard.sweep[b] := false;
    for s : slot_id do
      shard.wheel[s][b] := false;
    endfor;
  endfor;
  undefine last;
  undefine in_flight;
  in_flight.kind := IDLE;
  queue_fill := 0;
  req_pending := false;
  tick_held := false;
  fair := 0;
  ref_now := 0;
end;

-- -----------------------------------------------------------------------------
-- Clock and inputs
-- -----------------------------------------------------------------------------

-- One rule fires an even edge, which issues, and the odd edge after it, so
-- every stored state lies between an odd and an even edge. The inputs below
-- change the state between two such rules, which is where the issue logic
-- would see them.
ruleset request : 0..2*TUPLES do
  rule "clock"
    (request = 0) = (choose() != REQUEST)
  ==>
  var
    issued : operation;
  begin
    if request = 0 then
      issue(IDLE, 0, issued);
    elsif request <= TUPLES then
      issue(SYN, request - 1, issued);
    else
      issue(ACK, request - TUPLES - 1, issued);
    endif;
    if in_flight.kind != IDLE then
      retire(issued);
    endif;
    in_flight := issued;
  end;
end;

rule "tick"
  !tick_held
==>
begin
  tick_held := true;
end;

rule "request arrives"
  !req_pending
==>
begin
  req_pending := true;
end;

rule "merge takes a result"
  queue_fill > 0
==>
begin
  queue_fill := queue_fill - 1;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one entry per tuple"
  forall b : bucket_id do
    forall v : way_id do
      forall w : way_id do
        (v != w & shard.tag[b][v].valid & shard.tag[b][w].valid) ->
          shard.rec[b][v] != shard.rec[b][w]
      end
    end
  end;

invariant "ages dense"
  forall b : bucket_id do
    forall w : way_id do
      shard.tag[b][w].valid ->
        (shard.tag[b][w].age < valid_ways(shard.tag[b]) &
         forall v : way_id do
           (v != w & shard.tag[b][v].valid) -> shard.tag[b][v].age != shard.tag[b][w].age
         end)
    end
  end;

invariant "every entry found by the wheel or the sweep"
  forall b : bucket_id do
    forall w : way_id do
      shard.tag[b][w].valid ->
        ((shard.tag[b][w].due = ref_now & shard.sweep[b]) |
         (shard.tag[b][w].due != ref_now & shard.wheel[shard.tag[b][w].due][b]))
    end
  end;

liveness "work drains"
  !req_pending & !tick_held & queue_fill = 0 & first_bucket(shard.sweep) = BUCKETS &
  in_flight.kind = IDLE;
