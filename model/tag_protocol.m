-- CONFIGURATION
const
  PEERS: 2;
  TAGS: 3;
  CHUNKS: 3;                      -- reads per peer
  POOL: 5;                        -- receive-buffer credits
  CAP: 2;                         -- reads in flight per peer
  MAX_BEATS: 2;

  -- Setting a switch breaks one rule, for the failing runs of make model-broken.
  EARLY_QUIET_END: false;         -- quiet time counted from reset release
  OLD_BEAT_CREDITS: false;        -- source returns credits for beats of reads issued before rst_n
  HELD_CREDITS_DROPPED: false;    -- credits of an unaccepted descriptor lost at isolation

type
  peer_t: scalarset(PEERS);
  tag_t: scalarset(TAGS);
  chunk_t: 0..CHUNKS - 1;
  count_t: 0..MAX_BEATS;
  credit_t: 0..2 * POOL;
  phase_t: enum { RUN, QUIET, OFF };

  read_t: record
    peer: peer_t;
    chunk: chunk_t;
  end;

  tag_entry_t: record             -- per-tag flops and tag macro
    used: boolean;
    owner: read_t;
    count: count_t;
    expected: count_t;
  end;

  flight_t: record                -- one read as seen from the link
    active: boolean;
    owner: read_t;
    sent: count_t;                -- beats delivered to the receive buffer
    taken: count_t;               -- beats accepted by the engine
    credited: boolean;            -- its beats still hold credits
  end;

var
  -- ENGINE
  phase: phase_t;
  next_chunk: array[peer_t] of 0..CHUNKS;
  inflight: array[peer_t] of 0..CAP;
  handed_valid: boolean;          -- read handed over, waiting for its claim
  handed: read_t;
  desc_valid: boolean;            -- descriptor output register
  desc_tag: tag_t;
  tags: array[tag_t] of tag_entry_t;

  -- ALWAYS-ON CREDITS
  credits: credit_t;
  held: count_t;                  -- credits of the claimed, unaccepted descriptor

  -- LINK AND CREDIT SOURCE
  returning: credit_t;            -- credits on their way back on crd_count
  current: array[tag_t] of flight_t;   -- reads issued since the last engine reset
  older: array[tag_t] of flight_t;     -- reads issued before it

  -- HOST MEMORY
  placed: array[peer_t] of array[chunk_t] of count_t;

-- HELPERS
function beats(chunk: chunk_t): count_t;
begin
  if chunk = CHUNKS - 1 then
    return 1;
  end;
  return MAX_BEATS;
end;

procedure clear_flight(var flight: flight_t);
begin
  undefine flight;
  flight.active := false;
end;

procedure clear_tag(var entry: tag_entry_t);
begin
  undefine entry;
  entry.used := false;
end;

-- Every engine reset reposts the same work, so that new reads follow the old ones.
procedure clear_engine();
begin
  for p: peer_t do
    next_chunk[p] := 0;
    inflight[p] := 0;
    for c: chunk_t do
      placed[p][c] := 0;
    end;
  end;
  handed_valid := false;
  undefine handed;
  desc_valid := false;
  undefine desc_tag;
  for t: tag_t do
    clear_tag(tags[t]);
  end;
end;

-- The reads in flight at a reset can still answer. They move to the older set.
procedure age_reads(credited: boolean);
begin
  for t: tag_t do
    if current[t].active then
      if older[t].active then
        error "two reads of one tag issued before a reset are still in flight";
      end;
      older[t] := current[t];
      clear_flight(current[t]);
    end;
    if older[t].active & !credited then
      older[t].credited := false;
    end;
  end;
end;

procedure accept_beat(t: tag_t; var flight: flight_t; is_old: boolean);
var
  index: count_t;
  owner: read_t;
begin
  index := flight.taken;
  owner := flight.owner;
  flight.taken := flight.taken + 1;
  if flight.credited then
    returning := returning + 1;
  end;
  if flight.taken = beats(owner.chunk) then
    clear_flight(flight);
  end;

  if !tags[t].used then
    if !is_old then
      error "beat of a current read finds its tag free";
    end;
    return;
  end;

  if is_old then
    error "beat of a read issued before the reset is placed in a new read";
  end;
  if tags[t].owner.peer != owner.peer | tags[t].owner.chunk != owner.chunk then
    error "beat is placed at the address of another read";
  end;
  if tags[t].count != index | placed[owner.peer][owner.chunk] != index then
    error "beat is placed out of order";
  end;

  placed[owner.peer][owner.chunk] := index + 1;
  tags[t].count := index + 1;
  if tags[t].count = tags[t].expected then
    inflight[owner.peer] := inflight[owner.peer] - 1;
    clear_tag(tags[t]);
  end;
end;

function old_reads_left(): boolean;
begin
  for t: tag_t do
    if older[t].active then
      if !EARLY_QUIET_END | older[t].sent < beats(older[t].owner.chunk) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- START
startstate
begin
  phase := RUN;
  clear_engine();
  for t: tag_t do
    clear_flight(current[t]);
    clear_flight(older[t]);
  end;
  credits := POOL;
  held := 0;
  returning := 0;
end;

-- SCHEDULER HAND-OVER
ruleset p: peer_t do
  rule "hand over"
    phase != OFF & !handed_valid & next_chunk[p] < CHUNKS & inflight[p] < CAP
  ==>
  begin
    inflight[p] := inflight[p] + 1;
    handed_valid := true;
    handed.peer := p;
    handed.chunk := next_chunk[p];
    next_chunk[p] := next_chunk[p] + 1;
  end;
end;

-- CLAIM
ruleset t: tag_t do
  rule "claim"
    phase = RUN & handed_valid & !desc_valid & !tags[t].used & credits >= beats(handed.chunk)
  ==>
  begin
    if current[t].active then
      error "tag claimed while its read is in flight";
    end;
    tags[t].used := true;
    tags[t].owner := handed;
    tags[t].count := 0;
    tags[t].expected := beats(handed.chunk);
    credits := credits - beats(handed.chunk);
    held := beats(handed.chunk);
    desc_valid := true;
    desc_tag := t;
    handed_valid := false;
    undefine handed;
  end;
end;

-- REQUEST PORT
rule "descriptor accepted"
  phase = RUN & desc_valid
==>
begin
  current[desc_tag].active := true;
  current[desc_tag].owner := tags[desc_tag].owner;
  current[desc_tag].sent := 0;
  current[desc_tag].taken := 0;
  current[desc_tag].credited := true;
  held := 0;
  desc_valid := false;
  undefine desc_tag;
end;

-- REMOTE AND RECEIVE BUFFER
ruleset t: tag_t do
  rule "current beat arrives"
    current[t].active & current[t].sent < beats(current[t].owner.chunk)
  ==>
  begin
    current[t].sent := current[t].sent + 1;
  end;

  rule "older beat arrives"
    older[t].active & older[t].sent < beats(older[t].owner.chunk)
  ==>
  begin
    older[t].sent := older[t].sent + 1;
  end;

  rule "current beat accepted"
    phase != OFF & current[t].active & current[t].sent > current[t].taken
  ==>
  begin
    accept_beat(t, current[t], false);
  end;

  rule "older beat accepted"
    phase != OFF & older[t].active & older[t].sent > older[t].taken
  ==>
  begin
    accept_beat(t, older[t], true);
  end;
end;

-- CREDIT RETURN
rule "credit returned"
  returning > 0
==>
begin
  if credits >= POOL then
    error "credit returned beyond the pool";
  end;
  credits := credits + 1;
  returning := returning - 1;
end;

-- RESETS AND POWER
rule "rst_n"
  true
==>
begin
  age_reads(OLD_BEAT_CREDITS);
  clear_engine();
  credits := 0;
  held := 0;
  returning := POOL;
  if phase != OFF then
    phase := QUIET;
  end;
end;

rule "forced power-down"
  phase != OFF
==>
begin
  if desc_valid & !HELD_CREDITS_DROPPED then
    credits := credits + held;
  end;
  held := 0;
  age_reads(true);
  clear_engine();
  phase := OFF;
end;

rule "power-up"
  phase = OFF
==>
begin
  phase := QUIET;
end;

rule "quiet time over"
  phase = QUIET & !old_reads_left()
==>
begin
  phase := RUN;
end;

-- PROPERTIES
function credits_in_flight(): credit_t;
var
  total: credit_t;
begin
  total := 0;
  for t: tag_t do
    if current[t].active & current[t].credited then
      total := total + beats(current[t].owner.chunk) - current[t].taken;
    end;
    if older[t].active & older[t].credited then
      total := total + beats(older[t].owner.chunk) - older[t].taken;
    end;
  end;
  return total;
end;

function same_read(a: read_t; b: read_t): boolean;
begin
  return a.peer = b.peer & a.chunk = b.chunk;
end;

function single_owners(): boolean;
begin
  for t: tag_t do
    if current[t].active then
      if !tags[t].used then return false; end;
      if !same_read(tags[t].owner, current[t].owner) then return false; end;
      if desc_valid then
        if desc_tag = t then return false; end;
      end;
    end;
    if tags[t].used & handed_valid then
      if same_read(tags[t].owner, handed) then return false; end;
    end;
    for u: tag_t do
      if t != u & tags[t].used & tags[u].used then
        if same_read(tags[t].owner, tags[u].owner) then return false; end;
      end;
    end;
  end;
  if desc_valid then
    if !tags[desc_tag].used then return false; end;
  end;
  return true;
end;

function counts_match(): boolean;
var
  reads: 0..TAGS + 1;
begin
  for p: peer_t do
    reads := 0;
    if handed_valid then
      if handed.peer = p then reads := reads + 1; end;
    end;
    for t: tag_t do
      if tags[t].used then
        if tags[t].owner.peer = p then reads := reads + 1; end;
      end;
    end;
    if reads != inflight[p] then return false; end;
  end;
  return true;
end;

invariant "credits conserved"
  credits + held + returning + credits_in_flight() = POOL;

invariant "tag owned by at most one read"
  single_owners();

invariant "in-flight count matches the reads of each peer"
  counts_match();

liveness "all posted work is done"
  phase = RUN & !handed_valid & !desc_valid & credits = POOL & returning = 0
  & forall p: peer_t do
      next_chunk[p] = CHUNKS & inflight[p] = 0
      & forall c: chunk_t do placed[p][c] = beats(c) end
    end
  & forall t: tag_t do !tags[t].used & !current[t].active & !older[t].active end;
