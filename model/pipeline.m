-- CONFIGURATION
const
  PEERS: 2;
  TAGS: 3;
  CHUNKS: 3;                      -- reads per peer
  MAX_BEATS: 3;
  POOL: 7;                        -- receive-buffer credits
  CAP: 2;                         -- reads in flight per peer
  REUSE_CYCLES: 5;                -- last beat accepted to req_valid with the tag

  -- Clearing a switch removes one mechanism, for the failing runs of make model-broken.
  BYPASS: true;                   -- R2 to R1 beat-count bypass
  FORWARD: true;                  -- cursor forwarding of a pending write-back
  HANDOVER_COUNTS: true;          -- in-flight count and chunks left change at hand-over
  MASK_CLAIMED: true;             -- next-free search skips the tag claimed in the cycle

type
  peer_t: 0..PEERS - 1;
  tag_t: scalarset(TAGS);
  chunk_t: 0..CHUNKS - 1;
  cursor_t: 0..CHUNKS;
  count_t: 0..MAX_BEATS;
  credit_t: 0..POOL;
  reads_t: 0..CHUNKS;
  age_t: 0..REUSE_CYCLES - 1;     -- cycles since the last beat was accepted

  tag_entry_t: record             -- per-tag flops and tag macro
    used: boolean;
    count: count_t;
    expected: count_t;
    peer: peer_t;
    chunk: chunk_t;
  end;

  beat_t: record                  -- R0 register, with the identity of the beat
    valid: boolean;
    tag: tag_t;
    peer: peer_t;
    chunk: chunk_t;
    index: count_t;
  end;

  stage_t: record                 -- R1 register
    valid: boolean;
    tag: tag_t;
    count: count_t;
    expected: count_t;
    destination_peer: peer_t;
    destination_chunk: chunk_t;
    peer: peer_t;
    chunk: chunk_t;
    index: count_t;
  end;

  pick_t: record
    valid: boolean;
    tag: tag_t;
  end;

  flight_t: record                -- read on the link, beats delivered so far
    active: boolean;
    peer: peer_t;
    chunk: chunk_t;
    sent: count_t;
  end;

var
  -- SCHEDULER
  slot: 0..1;                     -- hand-over allowed when 0
  pointer: peer_t;
  left: array[peer_t] of reads_t;
  inflight: array[peer_t] of reads_t;

  -- CURSOR
  selected: record valid: boolean; peer: peer_t; end;
  fetched: record valid: boolean; peer: peer_t; value: cursor_t; end;
  prepared: record valid: boolean; peer: peer_t; chunk: chunk_t; end;
  writeback: record valid: boolean; peer: peer_t; value: cursor_t; end;
  cursor_macro: array[peer_t] of cursor_t;

  -- TAGS AND CREDITS
  candidate: record valid: boolean; tag: tag_t; end;
  tags: array[tag_t] of tag_entry_t;
  credits: credit_t;
  desc: record valid: boolean; tag: tag_t; peer: peer_t; chunk: chunk_t; end;

  -- RESPONSE PATH
  r0: beat_t;
  r1: stage_t;

  -- LINK
  returning: credit_t;
  link: array[tag_t] of flight_t;

  -- CHECKS
  issued: array[peer_t] of reads_t;
  port_inflight: array[peer_t] of reads_t;
  watch: record valid: boolean; tag: tag_t; age: age_t; reused: boolean; end;

-- HELPERS
function beats(chunk: chunk_t): count_t;
begin
  if chunk = CHUNKS - 1 then
    return MAX_BEATS - 1;
  end;
  return MAX_BEATS;
end;

function eligible(p: peer_t): boolean;
begin
  return left[p] > 0 & inflight[p] < CAP;
end;

function claim_fires(req_in: boolean): boolean;
begin
  if !prepared.valid | !candidate.valid then
    return false;
  end;
  if desc.valid & !req_in then
    return false;
  end;
  return credits >= beats(prepared.chunk);
end;

function may_be_candidate(t: tag_t; req_in: boolean): boolean;
begin
  if tags[t].used then
    return false;
  end;
  if MASK_CLAIMED & claim_fires(req_in) then
    return candidate.tag != t;
  end;
  return true;
end;

function no_candidate(req_in: boolean): boolean;
begin
  for t: tag_t do
    if may_be_candidate(t, req_in) then
      return false;
    end;
  end;
  return true;
end;

-- The newest cursor of a peer is the write-back of its youngest read still in the cursor unit.
function cursor_value(p: peer_t): cursor_t;
begin
  if FORWARD then
    if fetched.valid then
      if fetched.peer = p then
        return fetched.value + 1;
      end;
    end;
    if prepared.valid then
      if prepared.peer = p then
        return prepared.chunk + 1;
      end;
    end;
  end;
  return cursor_macro[p];
end;

function last_beat(t: tag_t): boolean;
begin
  if !link[t].active then
    return false;
  end;
  return link[t].sent + 1 = beats(link[t].chunk);
end;

-- ONE CLOCK CYCLE
procedure clock(pick: pick_t; beat: pick_t; credit_in: boolean; req_in: boolean; watch_on: boolean);
var
  req_fire: boolean;
  claim_fire: boolean;
  prepare_fire: boolean;
  read_fire: boolean;
  handover_fire: boolean;
  handover_peer: peer_t;
  read_value: cursor_t;
  next_r1: stage_t;
  t: tag_t;
  found: boolean;
  p: peer_t;
begin
  -- DECISIONS ON THE REGISTERS OF THIS CYCLE
  req_fire := desc.valid & req_in;
  claim_fire := claim_fires(req_in);
  prepare_fire := fetched.valid & (!prepared.valid | claim_fire);
  read_fire := selected.valid & !writeback.valid & (!fetched.valid | prepare_fire);

  handover_fire := false;
  undefine handover_peer;
  if slot = 0 & !selected.valid then
    found := false;
    p := pointer;
    for i: 0..PEERS - 1 do
      if !found & eligible(p) then
        found := true;
        handover_peer := p;
      end;
      p := (p + 1) % PEERS;
    end;
    handover_fire := found;
  end;

  if read_fire then
    read_value := cursor_value(selected.peer);
  else
    undefine read_value;
  end;

  if claim_fire then
    if tags[candidate.tag].used | link[candidate.tag].active then
      error "tag claimed while in use";
    end;
  end;

  -- R1: BEAT COUNT FROM THE FLOPS OR FROM R2
  undefine next_r1;
  next_r1.valid := false;
  if r0.valid then
    t := r0.tag;
    if !tags[t].used then
      error "beat of a tag not in use";
    end;
    next_r1.valid := true;
    next_r1.tag := t;
    next_r1.peer := r0.peer;
    next_r1.chunk := r0.chunk;
    next_r1.index := r0.index;
    next_r1.expected := tags[t].expected;
    next_r1.destination_peer := tags[t].peer;
    next_r1.destination_chunk := tags[t].chunk;
    next_r1.count := tags[t].count;
    if BYPASS & r1.valid then
      if r1.tag = t then
        if r1.count + 1 = r1.expected then
          error "beat follows the last beat of its tag";
        end;
        next_r1.count := r1.count + 1;
      end;
    end;
  end;

  -- R2: HOST ADDRESS, COUNT WRITE-BACK, FREE ON THE LAST BEAT
  if r1.valid then
    if r1.destination_peer != r1.peer | r1.destination_chunk != r1.chunk then
      error "beat is placed at the address of another read";
    end;
    if r1.count != r1.index then
      error "beat is placed at the wrong offset (lost or doubled count)";
    end;
    t := r1.tag;
    if r1.count + 1 = r1.expected then
      inflight[tags[t].peer] := inflight[tags[t].peer] - 1;
      undefine tags[t];
      tags[t].used := false;
    else
      tags[t].count := r1.count + 1;
    end;
  end;

  -- REQUEST PORT
  if req_fire then
    if desc.chunk != issued[desc.peer] then
      error "chunk issued out of order or twice";
    end;
    issued[desc.peer] := issued[desc.peer] + 1;
    if link[desc.tag].active then
      error "descriptor carries a tag whose read is still on the link";
    end;
    link[desc.tag].active := true;
    link[desc.tag].peer := desc.peer;
    link[desc.tag].chunk := desc.chunk;
    link[desc.tag].sent := 0;
    undefine desc;
    desc.valid := false;
  end;

  -- REUSE WATCH
  if watch.valid then
    if watch.reused | watch.age = REUSE_CYCLES - 1 then
      undefine watch;
      watch.valid := false;
    else
      watch.age := watch.age + 1;
    end;
  end;

  -- CLAIM
  if claim_fire then
    t := candidate.tag;
    if watch.valid then
      if watch.tag = t then
        if watch.age < REUSE_CYCLES - 1 then
          error "tag reused sooner than planned";
        end;
        watch.reused := true;
      end;
    end;
    tags[t].used := true;
    tags[t].count := 0;
    tags[t].expected := beats(prepared.chunk);
    tags[t].peer := prepared.peer;
    tags[t].chunk := prepared.chunk;
    credits := credits - beats(prepared.chunk);
    desc.valid := true;
    desc.tag := t;
    desc.peer := prepared.peer;
    desc.chunk := prepared.chunk;
    port_inflight[prepared.peer] := port_inflight[prepared.peer] + 1;
    if !HANDOVER_COUNTS then
      inflight[prepared.peer] := inflight[prepared.peer] + 1;
      left[prepared.peer] := left[prepared.peer] - 1;
    end;
  end;

  -- CURSOR MACRO PORT: A PENDING WRITE-BACK GOES FIRST
  if writeback.valid then
    cursor_macro[writeback.peer] := writeback.value;
    undefine writeback;
    writeback.valid := false;
  end;
  if claim_fire then
    writeback.valid := true;
    writeback.peer := prepared.peer;
    writeback.value := prepared.chunk + 1;
  end;

  -- CURSOR STAGES
  if claim_fire then
    undefine prepared;
    prepared.valid := false;
  end;
  if prepare_fire then
    if fetched.value >= CHUNKS then
      error "read past the last chunk of a peer";
    end;
    prepared.valid := true;
    prepared.peer := fetched.peer;
    prepared.chunk := fetched.value;
    undefine fetched;
    fetched.valid := false;
  end;
  if read_fire then
    fetched.valid := true;
    fetched.peer := selected.peer;
    fetched.value := read_value;
    undefine selected;
    selected.valid := false;
  end;

  -- HAND-OVER
  if handover_fire then
    selected.valid := true;
    selected.peer := handover_peer;
    pointer := (handover_peer + 1) % PEERS;
    if HANDOVER_COUNTS then
      inflight[handover_peer] := inflight[handover_peer] + 1;
      left[handover_peer] := left[handover_peer] - 1;
    end;
  end;
  slot := 1 - slot;

  -- NEXT-FREE CANDIDATE
  candidate := pick;

  -- RESPONSE PORT
  r1 := next_r1;
  undefine r0;
  r0.valid := false;
  if beat.valid then
    t := beat.tag;
    r0.valid := true;
    r0.tag := t;
    r0.peer := link[t].peer;
    r0.chunk := link[t].chunk;
    r0.index := link[t].sent;
    link[t].sent := link[t].sent + 1;
    returning := returning + 1;
    if link[t].sent = beats(link[t].chunk) then
      port_inflight[link[t].peer] := port_inflight[link[t].peer] - 1;
      undefine link[t];
      link[t].active := false;
      if watch_on then
        watch.valid := true;
        watch.tag := t;
        watch.age := 0;
        watch.reused := false;
      end;
    end;
  end;

  -- CREDIT RETURN
  if credit_in then
    credits := credits + 1;
    returning := returning - 1;
  end;
end;

-- START
-- Peer 0 is always posted, and the last peer may be left out so that one peer runs alone.
ruleset all_posted: boolean do
startstate
begin
  slot := 0;
  pointer := 0;
  for p: peer_t do
    left[p] := CHUNKS;
    inflight[p] := 0;
    cursor_macro[p] := 0;
    issued[p] := 0;
    port_inflight[p] := 0;
  end;
  if !all_posted then
    left[PEERS - 1] := 0;
    cursor_macro[PEERS - 1] := CHUNKS;
    issued[PEERS - 1] := CHUNKS;
  end;
  undefine selected;
  selected.valid := false;
  undefine fetched;
  fetched.valid := false;
  undefine prepared;
  prepared.valid := false;
  undefine writeback;
  writeback.valid := false;
  undefine candidate;
  candidate.valid := false;
  for t: tag_t do
    undefine tags[t];
    tags[t].used := false;
    undefine link[t];
    link[t].active := false;
  end;
  credits := POOL;
  returning := 0;
  undefine desc;
  desc.valid := false;
  undefine r0;
  r0.valid := false;
  undefine r1;
  r1.valid := false;
  undefine watch;
  watch.valid := false;
end;
end;

-- CLOCK
-- Every cycle chooses the inputs: the next-free candidate, a response beat, a returned credit,
-- req_ready, and whether to time the reuse of a tag freed by this beat.
function inputs_legal(credit_in: boolean; req_in: boolean): boolean;
begin
  return (!credit_in | returning > 0) & (!req_in | desc.valid);
end;

function beat_legal(t: tag_t; watch_on: boolean): boolean;
begin
  if !link[t].active then
    return false;
  end;
  return !watch_on | (!watch.valid & last_beat(t));
end;

ruleset credit_in: boolean; req_in: boolean do
  rule "clk"
    inputs_legal(credit_in, req_in) & no_candidate(req_in)
  ==>
  var
    none: pick_t;
  begin
    undefine none;
    none.valid := false;
    clock(none, none, credit_in, req_in, false);
  end;

  ruleset c: tag_t do
    rule "clk, candidate"
      inputs_legal(credit_in, req_in) & may_be_candidate(c, req_in)
    ==>
    var
      none: pick_t;
      pick: pick_t;
    begin
      undefine none;
      none.valid := false;
      pick.valid := true;
      pick.tag := c;
      clock(pick, none, credit_in, req_in, false);
    end;
  end;

  ruleset b: tag_t; watch_on: boolean do
    rule "clk, beat"
      inputs_legal(credit_in, req_in) & beat_legal(b, watch_on) & no_candidate(req_in)
    ==>
    var
      none: pick_t;
      beat: pick_t;
    begin
      undefine none;
      none.valid := false;
      beat.valid := true;
      beat.tag := b;
      clock(none, beat, credit_in, req_in, watch_on);
    end;

    ruleset c: tag_t do
      rule "clk, candidate, beat"
        inputs_legal(credit_in, req_in) & beat_legal(b, watch_on) & may_be_candidate(c, req_in)
      ==>
      var
        beat: pick_t;
        pick: pick_t;
      begin
        beat.valid := true;
        beat.tag := b;
        pick.valid := true;
        pick.tag := c;
        clock(pick, beat, credit_in, req_in, watch_on);
      end;
    end;
  end;
end;

-- PROPERTIES
function cap_kept(): boolean;
begin
  for p: peer_t do
    if port_inflight[p] > CAP | inflight[p] > CAP then
      return false;
    end;
  end;
  return true;
end;

function tags_consistent(): boolean;
begin
  for t: tag_t do
    if link[t].active & !tags[t].used then
      return false;
    end;
  end;
  if desc.valid then
    if !tags[desc.tag].used then
      return false;
    end;
  end;
  return true;
end;

function credits_out(): credit_t;
var
  total: credit_t;
begin
  total := credits + returning;
  if desc.valid then
    total := total + beats(desc.chunk);
  end;
  for t: tag_t do
    if link[t].active then
      total := total + beats(link[t].chunk) - link[t].sent;
    end;
  end;
  return total;
end;

invariant "credits conserved"
  credits_out() = POOL;

invariant "cap never exceeded"
  cap_kept();

invariant "a tag in use on the link is held in the table"
  tags_consistent();

cover "tag reused exactly as planned"
  watch.valid & watch.reused;

liveness "all posted work is done"
  !selected.valid & !fetched.valid & !prepared.valid & !writeback.valid & !desc.valid
  & !r0.valid & !r1.valid & credits = POOL
  & forall p: peer_t do left[p] = 0 & inflight[p] = 0 & issued[p] = CHUNKS end
  & forall t: tag_t do !tags[t].used & !link[t].active end;
