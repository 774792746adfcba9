-- =============================================================================
-- syncache_messages.m : handshake messages between peers and one bucket
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  PEERS      : 3;
  WAYS       : 2;
  SLOTS      : 4;
  RTO        : 1;
  RETX_LIMIT : 2;
  ISNS       : 1;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  peer_id    : scalarset(PEERS);
  way_id     : 0..WAYS-1;
  way_search : 0..WAYS;
  way_count  : 0..WAYS;
  slot_id    : 0..SLOTS-1;
  isn_id     : 0..ISNS-1;
  retx_count : 0..RETX_LIMIT;

  -- A local ISN is kept as the inputs of F, which is taken as injective.
  local_isn : record
    key : peer_id;
    irs : isn_id;
  end;

  entry : record
    valid : boolean;
    key   : peer_id;
    irs   : isn_id;
    retx  : retx_count;
    due   : slot_id;
    age   : way_id;
  end;

  peer_phase : enum { CLOSED, SYN_SENT, ESTABLISHED };

  peer : record
    phase    : peer_phase;
    attempts : 0..ISNS;
    isn      : isn_id;
    iss      : local_isn;
  end;

  -- The network holds at most one copy of each segment of one handshake.
  segments : record
    syn        : boolean;
    ack        : boolean;
    synack     : boolean;
    ack_iss    : local_isn;
    synack_iss : local_isn;
  end;

  connection : record
    open : boolean;
    irs  : isn_id;
    iss  : local_isn;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  bucket    : array [way_id] of entry;
  wheel     : array [slot_id] of boolean;
  sweeping  : boolean;
  tick_held : boolean;
  peers     : array [peer_id] of peer;
  network   : array [peer_id] of array [isn_id] of segments;
  table     : array [peer_id] of connection;
  restarts  : 0..1;

-- -----------------------------------------------------------------------------
-- Bucket operations
-- -----------------------------------------------------------------------------

function isn_of(key : peer_id; irs : isn_id) : local_isn;
var
  result : local_isn;
begin
  result.key := key;
  result.irs := irs;
  return result;
end;

function match_way(key : peer_id) : way_search;
begin
  for w : way_id do
    if bucket[w].valid & bucket[w].key = key then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function valid_ways() : way_count;
var
  count : way_count;
begin
  count := 0;
  for w : way_id do
    if bucket[w].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure free_way(w : way_id);
var
  age : way_id;
begin
  age := bucket[w].age;
  undefine bucket[w];
  bucket[w].valid := false;
  for v : way_id do
    if bucket[v].valid & bucket[v].age > age then
      bucket[v].age := bucket[v].age - 1;
    endif;
  endfor;
end;

procedure send_synack(key : peer_id; irs : isn_id);
begin
  if network[key][irs].synack then
    assert network[key][irs].synack_iss = isn_of(key, irs)
      "two SYN-ACKs of one handshake carry different ISNs";
  endif;
  network[key][irs].synack := true;
  network[key][irs].synack_iss := isn_of(key, irs);
end;

-- A cover of an event that the sizes rule out counts as hit, so that one
-- file serves both configurations.
procedure handle_syn(key : peer_id; irs : isn_id);
var
  target  : way_search;
  evicted : boolean;
begin
  target := match_way(key);
  if target != WAYS then
    cover "duplicate SYN dropped" bucket[target].irs = irs;
    cover "duplicate SYN with a new ISN dropped" bucket[target].irs != irs | ISNS = 1;
    return;
  endif;

  target := WAYS;
  for w : way_id do
    if target = WAYS & !bucket[w].valid then
      target := w;
    endif;
  endfor;
  evicted := target = WAYS;
  cover "entry evicted" evicted | PEERS <= WAYS;
  if evicted then
    for w : way_id do
      if bucket[w].age = 0 then
        target := w;
      endif;
    endfor;
    free_way(target);
  endif;

  bucket[target].age := valid_ways();
  bucket[target].valid := true;
  bucket[target].key := key;
  bucket[target].irs := irs;
  bucket[target].retx := 0;
  bucket[target].due := RTO;
  wheel[RTO] := true;
  send_synack(key, irs);
end;

-- F is recomputed from the stored record and compared with the ACK's.
function ack_way(key : peer_id; seq : isn_id; iss_key : peer_id; iss_irs : isn_id) : way_search;
var
  w : way_search;
begin
  w := match_way(key);
  if w != WAYS then
    if bucket[w].irs != seq | bucket[w].key != iss_key | bucket[w].irs != iss_irs then
      return WAYS;
    endif;
  endif;
  return w;
end;

procedure handle_ack(key : peer_id; seq : isn_id; iss : local_isn);
var
  w : way_search;
begin
  w := ack_way(key, seq, iss.key, iss.irs);
  cover "ACK misses" w = WAYS;
  if w = WAYS then
    return;
  endif;

  cover "promotion after a retransmit" bucket[w].retx > 0;
  assert !table[key].open "promotion of a tuple that already has a connection";
  assert peers[key].phase = ESTABLISHED & peers[key].isn = seq & peers[key].iss = iss
    "promotion without the SYN-ACK that the peer acknowledged";
  table[key].open := true;
  table[key].irs := seq;
  table[key].iss := iss;
  free_way(w);
end;

-- Slot numbers are kept relative to the slot pointer, which stays at 0. A
-- tick turns the wheel and every due slot back by one instead of advancing
-- the pointer, so the rotations of one wheel state are stored once.
procedure take_tick();
var
  first : boolean;
begin
  first := wheel[0];
  for s : 0..SLOTS-2 do
    wheel[s] := wheel[s + 1];
  endfor;
  wheel[SLOTS - 1] := first;
  for w : way_id do
    if bucket[w].valid then
      bucket[w].due := (bucket[w].due + SLOTS - 1) % SLOTS;
    endif;
  endfor;

  sweeping := wheel[0];
  wheel[0] := false;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine bucket;
  for w : way_id do
    bucket[w].valid := false;
  endfor;
  for s : slot_id do
    wheel[s] := false;
  endfor;
  sweeping := false;
  tick_held := false;

  undefine peers;
  undefine network;
  undefine table;
  for p : peer_id do
    peers[p].phase := CLOSED;
    peers[p].attempts := 0;
    table[p].open := false;
    for i : isn_id do
      network[p][i].syn := false;
      network[p][i].ack := false;
      network[p][i].synack := false;
    endfor;
  endfor;
  restarts := 1;
end;

-- -----------------------------------------------------------------------------
-- Peers
-- -----------------------------------------------------------------------------

ruleset p : peer_id do

  -- One peer in all may open a second time, with a new ISN, after giving up.
  rule "peer opens"
    peers[p].phase = CLOSED & peers[p].attempts < ISNS & (peers[p].attempts = 0 | restarts > 0)
  ==>
  begin
    if peers[p].attempts > 0 then
      restarts := 0;
    endif;
    peers[p].isn := peers[p].attempts;
    peers[p].attempts := peers[p].attempts + 1;
    peers[p].phase := SYN_SENT;
    network[p][peers[p].isn].syn := true;
  end;

  rule "peer resends SYN"
    peers[p].phase = SYN_SENT & !network[p][peers[p].isn].syn
  ==>
  begin
    network[p][peers[p].isn].syn := true;
  end;

  rule "peer gives up"
    peers[p].phase = SYN_SENT
  ==>
  begin
    peers[p].phase := CLOSED;
    undefine peers[p].isn;
  end;

  -- A peer closes only once no segment of its handshake is in flight. This
  -- stands for TCP's maximum segment lifetime, which keeps old segments from
  -- reaching a connection that has closed.
  rule "peer closes"
    peers[p].phase = ESTABLISHED &
    forall i : isn_id do
      !network[p][i].syn & !network[p][i].ack & !network[p][i].synack
    end
  ==>
  begin
    peers[p].phase := CLOSED;
    peers[p].attempts := ISNS;
    undefine peers[p].isn;
    undefine peers[p].iss;
    undefine table[p];
    table[p].open := false;
  end;

  ruleset i : isn_id do

    rule "peer receives SYN-ACK"
      network[p][i].synack
    ==>
    var
      iss : local_isn;
    begin
      iss := network[p][i].synack_iss;
      network[p][i].synack := false;
      undefine network[p][i].synack_iss;
      assert i < peers[p].attempts "SYN-ACK for an ISN that the peer never sent";

      if peers[p].phase = SYN_SENT & peers[p].isn = i then
        assert iss = isn_of(p, i) "SYN-ACK carries a wrong local ISN";
        peers[p].phase := ESTABLISHED;
        peers[p].iss := iss;
        network[p][i].ack := true;
        network[p][i].ack_iss := iss;
      elsif peers[p].phase = ESTABLISHED & peers[p].isn = i then
        assert iss = peers[p].iss "retransmitted SYN-ACK changes the local ISN";
        cover "SYN-ACK reaches an established peer" true;
        network[p][i].ack := true;
        network[p][i].ack_iss := iss;
      else
        cover "stale SYN-ACK ignored" true;
      endif;
    end;

    rule "network loses SYN-ACK"
      network[p][i].synack
    ==>
    begin
      network[p][i].synack := false;
      undefine network[p][i].synack_iss;
    end;

-- -----------------------------------------------------------------------------
-- Parser and shard
-- -----------------------------------------------------------------------------

    -- Segments of a tuple with an open connection are steered to the
    -- connection table. Without this a delayed copy of the SYN recreates the
    -- entry, and the peer's ACK to its SYN-ACK promotes the tuple twice.
    rule "connection table takes segment"
      table[p].open & (network[p][i].syn | network[p][i].ack)
    ==>
    begin
      network[p][i].syn := false;
      network[p][i].ack := false;
      undefine network[p][i].ack_iss;
    end;

    rule "shard takes SYN"
      network[p][i].syn & !table[p].open
    ==>
    begin
      network[p][i].syn := false;
      handle_syn(p, i);
    end;

    rule "shard takes ACK"
      network[p][i].ack & !table[p].open
    ==>
    var
      iss : local_isn;
    begin
      iss := network[p][i].ack_iss;
      network[p][i].ack := false;
      undefine network[p][i].ack_iss;
      handle_ack(p, i, iss);
    end;

  end;

end;

-- -----------------------------------------------------------------------------
-- Timer wheel
-- -----------------------------------------------------------------------------

-- A tick that arrives while one is held is dropped and changes nothing here.
rule "tick"
  !tick_held
==>
begin
  if sweeping then
    tick_held := true;
  else
    take_tick();
  endif;
end;

rule "held tick taken"
  tick_held & !sweeping
==>
begin
  tick_held := false;
  take_tick();
end;

rule "sweep"
  sweeping
==>
var
  target : way_search;
begin
  target := WAYS;
  for w : way_id do
    if target = WAYS & bucket[w].valid then
      if bucket[w].due = 0 then
        target := w;
      endif;
    endif;
  endfor;

  if target = WAYS then
    sweeping := false;
  elsif bucket[target].retx < RETX_LIMIT then
    bucket[target].retx := bucket[target].retx + 1;
    bucket[target].due := RTO;
    wheel[RTO] := true;
    cover "last retransmit" bucket[target].retx = RETX_LIMIT;
    send_synack(bucket[target].key, bucket[target].irs);
  else
    cover "entry expires" true;
    free_way(target);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one entry per tuple"
  forall v : way_id do
    forall w : way_id do
      (v != w & bucket[v].valid & bucket[w].valid) -> bucket[v].key != bucket[w].key
    end
  end;

invariant "entry and connection never held together"
  forall p : peer_id do
    table[p].open -> match_way(p) = WAYS
  end;

invariant "connection agrees with its peer"
  forall p : peer_id do
    table[p].open ->
      (peers[p].phase = ESTABLISHED & peers[p].isn = table[p].irs & peers[p].iss = table[p].iss)
  end;

invariant "ACK with another tuple's ISN never matches"
  forall w : way_id do
    forall q : peer_id do
      (bucket[w].valid & bucket[w].key != q) ->
        ack_way(bucket[w].key, bucket[w].irs, q, bucket[w].irs) = WAYS
    end
  end;

invariant "ages dense"
  forall w : way_id do
    bucket[w].valid ->
      (bucket[w].age < valid_ways() &
       forall v : way_id do
         (v != w & bucket[v].valid) -> bucket[v].age != bucket[w].age
       end)
  end;

invariant "every entry found by the wheel or the sweep"
  forall w : way_id do
    bucket[w].valid ->
      ((bucket[w].due = 0 & sweeping) | (bucket[w].due != 0 & wheel[bucket[w].due]))
  end;

cover "tick held during a sweep" tick_held;

liveness "bucket and links drain"
  !sweeping & !tick_held & valid_ways() = 0 &
  forall p : peer_id do
    peers[p].phase = CLOSED &
    forall i : isn_id do
      !network[p][i].syn & !network[p][i].ack & !network[p][i].synack
    end
  end;
