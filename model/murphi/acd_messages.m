-- Message model of chains, segments, credits and completions

const
  ENGINES: 3;
  CHAINS: 2;
  MAX_HOPS: 2;
  SEGMENTS: 2;
  SEGMENT_UNITS: 2;
  FIFO_DEPTH: 2;
  CREDIT_INIT: FIFO_DEPTH - 1;
  MAX_UNITS: 3;
  SHAPES: 8;
  KEEP_POSTING_ORDER: 1;
  LAST_JOB_WAITS: 0;
  SCENARIO: 0;

  NO_CHAIN: CHAINS;
  NO_HOP: MAX_HOPS;
  FLIGHT_SLOTS: CREDIT_INIT;
  MAX_CREDIT: FIFO_DEPTH + 1;

type
  engine_t: 0..ENGINES-1;
  chain_t: 0..CHAINS-1;
  chain_or_none_t: 0..CHAINS;
  hop_t: 0..MAX_HOPS-1;
  hop_or_none_t: 0..MAX_HOPS;
  position_t: 0..MAX_HOPS;
  segment_t: 0..SEGMENTS-1;
  fill_t: 0..SEGMENT_UNITS;
  order_t: 0..(MAX_UNITS - 1) / SEGMENT_UNITS;
  count_t: 0..MAX_UNITS;
  length_t: 1..MAX_UNITS;
  seq_t: 0..MAX_UNITS-1;
  credit_t: 0..MAX_CREDIT;
  shape_t: 0..SHAPES-1;

  chain_status_t: enum { IDLE, ACTIVE, QUEUED, RETIRED };

  chain_rec: record
    status: chain_status_t;
    engines: 2..MAX_HOPS+1;
    engine: array [position_t] of engine_t;
    length: array [hop_t] of length_t;
    hops_done: 0..MAX_HOPS;
  end;

  hop_rec: record
    written: count_t;
    readable: count_t;
    issued: count_t;
    arrived: count_t;
    taken: count_t;
  end;

  entry_state_t: enum { EMPTY, HELD, OWNED };

  entry_rec: record
    state: entry_state_t;
    chain: chain_t;
    hop: hop_t;
    order: order_t;
    fill: fill_t;
    last: boolean;
    read: fill_t;
  end;

  -- A flight item is a read issue until the producer tile reads the unit,
  -- then a crossbar transfer until the consumer's FIFO takes it.
  flight_rec: record
    chain: chain_t;
    seq: seq_t;
    on_crossbar: boolean;
    segment: segment_t;
    segment_end: boolean;
    last: boolean;
  end;

  fifo_rec: record
    chain: chain_t;
    seq: seq_t;
    segment: segment_t;
    segment_end: boolean;
    last: boolean;
  end;

var
  chain: array [chain_t] of chain_rec;
  hop: array [chain_t] of array [hop_t] of hop_rec;

  -- allocator
  free_map: array [engine_t] of array [segment_t] of boolean;

  -- producer tiles
  entry: array [engine_t] of array [segment_t] of entry_rec;
  live: array [engine_t] of array [segment_t] of fill_t;

  -- credit unit and consumer tiles
  credit: array [engine_t] of credit_t;
  flight: array [engine_t] of array [1..FLIGHT_SLOTS] of flight_rec;
  flight_count: array [engine_t] of 0..FLIGHT_SLOTS;
  fifo: array [engine_t] of array [1..FIFO_DEPTH] of fifo_rec;
  fifo_count: array [engine_t] of 0..FIFO_DEPTH;

  -- engines
  working: array [engine_t] of chain_or_none_t;

-- chain shapes

function shape_engines(shape: shape_t): position_t;
begin
  if shape < 4 then
    return 2;
  end;
  return 3;
end;

function shape_engine(shape: shape_t; position: position_t): engine_t;
var
  engines: array [0..SHAPES-1] of array [position_t] of engine_t;
begin
  -- Engine 0 is the DMA engine and only starts chains. Odd shapes swap
  -- engines 1 and 2 of the even shape before them, so the first chain takes
  -- only even shapes and the swapped cases are not explored twice.
  engines[0][0] := 0; engines[0][1] := 1; engines[0][2] := 1;
  engines[1][0] := 0; engines[1][1] := 2; engines[1][2] := 2;
  engines[2][0] := 1; engines[2][1] := 2; engines[2][2] := 2;
  engines[3][0] := 2; engines[3][1] := 1; engines[3][2] := 1;
  engines[4][0] := 0; engines[4][1] := 1; engines[4][2] := 2;
  engines[5][0] := 0; engines[5][1] := 2; engines[5][2] := 1;
  engines[6][0] := 1; engines[6][1] := 2; engines[6][2] := 1;
  engines[7][0] := 2; engines[7][1] := 1; engines[7][2] := 2;
  return engines[shape][position];
end;

-- chain queries

function posted(c: chain_t): boolean;
begin
  return chain[c].status != IDLE;
end;

function all_posted(): boolean;
begin
  return forall c: chain_t do chain[c].status != IDLE end;
end;

function hops(c: chain_t): position_t;
begin
  return chain[c].engines - 1;
end;

function producer(c: chain_t; h: hop_t): engine_t;
begin
  return chain[c].engine[h];
end;

function consumer(c: chain_t; h: hop_t): engine_t;
begin
  return chain[c].engine[h + 1];
end;

function hop_into(c: chain_t; e: engine_t): hop_or_none_t;
begin
  for h: hop_t do
    if h < hops(c) & consumer(c, h) = e then
      return h;
    end;
  end;
  return NO_HOP;
end;

function hop_out_of(c: chain_t; e: engine_t): hop_or_none_t;
begin
  for h: hop_t do
    if h < hops(c) & producer(c, h) = e then
      return h;
    end;
  end;
  return NO_HOP;
end;

-- consumer port order

function issue_head(e: engine_t): chain_or_none_t;
var
  h: hop_or_none_t;
begin
  for c: chain_t do
    if chain[c].status = ACTIVE then
      h := hop_into(c, e);
      if h != NO_HOP then
        if !(hop[c][h].issued = hop[c][h].readable
             & hop[c][h].readable = chain[c].length[h]) then
          return c;
        end;
      end;
    end;
  end;
  return NO_CHAIN;
end;

function arrival_head(e: engine_t): chain_or_none_t;
var
  h: hop_or_none_t;
begin
  for c: chain_t do
    if chain[c].status = ACTIVE then
      h := hop_into(c, e);
      if h != NO_HOP then
        if hop[c][h].arrived < chain[c].length[h] then
          return c;
        end;
      end;
    end;
  end;
  return NO_CHAIN;
end;

function take_head(e: engine_t): chain_or_none_t;
var
  h: hop_or_none_t;
begin
  for c: chain_t do
    if chain[c].status = ACTIVE then
      h := hop_into(c, e);
      if h != NO_HOP then
        if hop[c][h].taken < chain[c].length[h] then
          return c;
        end;
      end;
    end;
  end;
  return NO_CHAIN;
end;

-- engine jobs

function job_finished(c: chain_t; e: engine_t): boolean;
var
  h: hop_or_none_t;
begin
  h := hop_out_of(c, e);
  if hop[c][h].written < chain[c].length[h] then
    return false;
  end;
  if h > 0 then
    return hop[c][h - 1].taken = chain[c].length[h - 1];
  end;
  return true;
end;

function job_pending(c: chain_t; e: engine_t): boolean;
begin
  if chain[c].status != ACTIVE then
    return false;
  end;
  if hop_out_of(c, e) = NO_HOP then
    return false;
  end;
  return !job_finished(c, e);
end;

function starts_chain(c: chain_t; e: engine_t): boolean;
begin
  return chain[c].engine[0] = e;
end;

function first_pending_job(e: engine_t; any_kind: boolean): chain_or_none_t;
begin
  for c: chain_t do
    if job_pending(c, e) then
      if any_kind | starts_chain(c, e) then
        return c;
      end;
    end;
  end;
  return NO_CHAIN;
end;

-- producer tile lookups

function held_segments(t: engine_t): 0..SEGMENTS;
var
  n: 0..SEGMENTS;
begin
  n := 0;
  for s: segment_t do
    if entry[t][s].state = HELD then
      n := n + 1;
    end;
  end;
  return n;
end;

function owned_matches(t: engine_t; c: chain_t; h: hop_t; order: order_t): 0..SEGMENTS;
var
  n: 0..SEGMENTS;
begin
  n := 0;
  for s: segment_t do
    if entry[t][s].state = OWNED then
      if entry[t][s].chain = c & entry[t][s].hop = h & entry[t][s].order = order then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function owned_segment(t: engine_t; c: chain_t; h: hop_t; order: order_t): segment_t;
begin
  for s: segment_t do
    if entry[t][s].state = OWNED then
      if entry[t][s].chain = c & entry[t][s].hop = h & entry[t][s].order = order then
        return s;
      end;
    end;
  end;
  error "no segment of the hop with this order";
end;

function in_flight(): boolean;
begin
  for e: engine_t do
    if flight_count[e] > 0 | fifo_count[e] > 0 then
      return true;
    end;
  end;
  return false;
end;

procedure finish_job(c: chain_t; e: engine_t);
begin
  if working[e] = c & job_finished(c, e) then
    working[e] := NO_CHAIN;
  end;
end;

startstate "reset"
begin
  for c: chain_t do
    chain[c].status := IDLE;
    undefine chain[c].engines;
    undefine chain[c].engine;
    undefine chain[c].length;
    undefine chain[c].hops_done;
    undefine hop[c];
  end;
  for e: engine_t do
    for s: segment_t do
      free_map[e][s] := true;
      entry[e][s].state := EMPTY;
      undefine entry[e][s].chain;
      undefine entry[e][s].hop;
      undefine entry[e][s].order;
      undefine entry[e][s].fill;
      undefine entry[e][s].last;
      undefine entry[e][s].read;
      live[e][s] := 0;
    end;
    credit[e] := CREDIT_INIT;
    undefine flight[e];
    flight_count[e] := 0;
    undefine fifo[e];
    fifo_count[e] := 0;
    working[e] := NO_CHAIN;
  end;
end;

-- descriptor post

ruleset c: chain_t; shape: shape_t; length: length_t do
  rule "descriptor post"
    chain[c].status = IDLE
    & (c = 0 | posted(c - 1))
    & (c != 0 | shape % 2 = 0)
    & (SCENARIO != 1 | c = 0 & shape = 4 | c = 1 & shape = 2)
    & (SCENARIO != 2 | shape = 6)
  ==>
  begin
    chain[c].status := ACTIVE;
    chain[c].engines := shape_engines(shape);
    for p: position_t do
      chain[c].engine[p] := shape_engine(shape, p);
    end;
    chain[c].hops_done := 0;
    for h: hop_t do
      if h < hops(c) then
        chain[c].length[h] := length;
        hop[c][h].written := 0;
        hop[c][h].readable := 0;
        hop[c][h].issued := 0;
        hop[c][h].arrived := 0;
        hop[c][h].taken := 0;
      end;
    end;
  end;
end;

-- allocator grants the first free segment of a tile that asks

ruleset t: engine_t do
  rule "segment grant"
    all_posted()
    & held_segments(t) < 2 & exists s: segment_t do free_map[t][s] end
  ==>
  var
    s: segment_t;
    found: boolean;
  begin
    found := false;
    for candidate: segment_t do
      if !found & free_map[t][candidate] then
        s := candidate;
        found := true;
      end;
    end;
    free_map[t][s] := false;

    if entry[t][s].state != EMPTY then
      error "grant of a segment that the tile still holds";
    end;
    if live[t][s] != 0 then
      error "grant of a segment whose data is not yet taken";
    end;
    entry[t][s].state := HELD;
  end;
end;

-- engines start jobs one at a time

-- With KEEP_POSTING_ORDER at 0 an engine may start a chain of its own ahead
-- of earlier jobs that it takes from input, which breaks engine rule 2.
ruleset e: engine_t; c: chain_t do
  rule "job start"
    all_posted()
    & working[e] = NO_CHAIN
    & job_pending(c, e)
    & first_pending_job(e, KEEP_POSTING_ORDER = 1 | !starts_chain(c, e)) = c
  ==>
  begin
    working[e] := c;
  end;
end;

-- producer engine emits a unit into its tile

function can_emit(e: engine_t): boolean;
var
  c: chain_t;
  h: hop_t;
  k: count_t;
begin
  if working[e] = NO_CHAIN then
    return false;
  end;
  c := working[e];
  h := hop_out_of(c, e);
  k := hop[c][h].written;
  if k = chain[c].length[h] then
    return false;
  end;

  -- a middle engine emits unit k only after taking input unit k
  if h > 0 then
    if !(k < hop[c][h - 1].taken | hop[c][h - 1].taken = chain[c].length[h - 1]) then
      return false;
    end;
  end;

  -- a new segment is needed every SEGMENT_UNITS units
  if k % SEGMENT_UNITS != 0 then
    return true;
  end;
  return held_segments(e) > 0;
end;

ruleset e: engine_t do
  rule "unit write"
    can_emit(e)
  ==>
  var
    c: chain_t;
    h: hop_t;
    k: count_t;
    order: order_t;
    s: segment_t;
    found: boolean;
  begin
    c := working[e];
    h := hop_out_of(c, e);
    k := hop[c][h].written;
    order := k / SEGMENT_UNITS;

    if k % SEGMENT_UNITS = 0 then
      found := false;
      for candidate: segment_t do
        if !found & entry[e][candidate].state = HELD then
          s := candidate;
          found := true;
        end;
      end;
      if live[e][s] != 0 | free_map[e][s] then
        error "segment written while it is free or holds live data";
      end;
      if owned_matches(e, c, h, order) != 0 then
        error "two segments of one hop with the same order";
      end;
      entry[e][s].state := OWNED;
      entry[e][s].chain := c;
      entry[e][s].hop := h;
      entry[e][s].order := order;
      entry[e][s].fill := 0;
      entry[e][s].last := false;
      entry[e][s].read := 0;
    else
      if owned_matches(e, c, h, order) != 1 then
        error "hop lost its open segment";
      end;
      s := owned_segment(e, c, h, order);
    end;

    entry[e][s].fill := entry[e][s].fill + 1;
    live[e][s] := live[e][s] + 1;
    hop[c][h].written := k + 1;
    if k + 1 = chain[c].length[h] then
      entry[e][s].last := true;
    end;
    finish_job(c, e);

    -- Unit report, delivered in this step. Reports, credit returns, segment
    -- frees and hop done only enable later work, so a delay in flight adds
    -- no behaviour that the interleaving of the other rules does not cover.
    if chain[c].status != ACTIVE then
      error "unit report for a chain that is not active";
    end;
    hop[c][h].readable := hop[c][h].readable + 1;
  end;
end;

-- credit unit issues a read for the hop at the head of a consumer

function can_issue(e: engine_t): boolean;
var
  c: chain_t;
  h: hop_t;
begin
  if issue_head(e) = NO_CHAIN | credit[e] = 0 then
    return false;
  end;
  c := issue_head(e);
  h := hop_into(c, e);
  return hop[c][h].issued < hop[c][h].readable;
end;

ruleset e: engine_t do
  rule "read issue"
    can_issue(e)
  ==>
  var
    c: chain_t;
    h: hop_t;
  begin
    c := issue_head(e);
    h := hop_into(c, e);
    if flight_count[e] = FLIGHT_SLOTS then
      error "more reads outstanding than credits";
    end;
    credit[e] := credit[e] - 1;
    flight_count[e] := flight_count[e] + 1;
    flight[e][flight_count[e]].chain := c;
    flight[e][flight_count[e]].seq := hop[c][h].issued;
    flight[e][flight_count[e]].on_crossbar := false;
    hop[c][h].issued := hop[c][h].issued + 1;
  end;
end;

-- producer tile reads the unit and sends it on the crossbar

ruleset e: engine_t; i: 1..FLIGHT_SLOTS do
  rule "read at producer tile"
    i <= flight_count[e]
    & !flight[e][i].on_crossbar
    & (i = 1 | flight[e][i - 1].on_crossbar)
  ==>
  var
    c: chain_t;
    h: hop_t;
    t: engine_t;
    order: order_t;
    unit: fill_t;
    s: segment_t;
  begin
    c := flight[e][i].chain;
    h := hop_into(c, e);
    t := producer(c, h);
    order := flight[e][i].seq / SEGMENT_UNITS;
    unit := flight[e][i].seq % SEGMENT_UNITS;
    if owned_matches(t, c, h, order) != 1 then
      error "read of a segment that the hop does not own";
    end;
    s := owned_segment(t, c, h, order);
    if free_map[t][s] then
      error "read of a freed segment";
    end;
    if unit >= entry[t][s].fill then
      error "read of an unwritten unit";
    end;
    if unit != entry[t][s].read then
      error "unit read twice or out of order";
    end;

    entry[t][s].read := entry[t][s].read + 1;
    flight[e][i].on_crossbar := true;
    flight[e][i].segment := s;
    flight[e][i].last := entry[t][s].last & entry[t][s].read = entry[t][s].fill;
    flight[e][i].segment_end := entry[t][s].read = SEGMENT_UNITS | flight[e][i].last;

    -- the entry is dropped once read out, so a later chain with the same id
    -- and hop cannot match it
    if flight[e][i].segment_end then
      entry[t][s].state := EMPTY;
      undefine entry[t][s].chain;
      undefine entry[t][s].hop;
      undefine entry[t][s].order;
      undefine entry[t][s].fill;
      undefine entry[t][s].last;
      undefine entry[t][s].read;
    end;
  end;
end;

-- crossbar delivers into the receive FIFO

ruleset e: engine_t do
  rule "crossbar transfer"
    flight_count[e] > 0 & flight[e][1].on_crossbar
  ==>
  var
    c: chain_t;
    h: hop_t;
  begin
    c := flight[e][1].chain;
    h := hop_into(c, e);
    if fifo_count[e] = FIFO_DEPTH then
      error "receive FIFO overflow";
    end;
    if arrival_head(e) != c then
      error "unit arrived for a hop that the consumer is not serving";
    end;
    if flight[e][1].seq != hop[c][h].arrived then
      error "unit arrived out of order within its hop";
    end;

    fifo_count[e] := fifo_count[e] + 1;
    fifo[e][fifo_count[e]].chain := c;
    fifo[e][fifo_count[e]].seq := flight[e][1].seq;
    fifo[e][fifo_count[e]].segment := flight[e][1].segment;
    fifo[e][fifo_count[e]].segment_end := flight[e][1].segment_end;
    fifo[e][fifo_count[e]].last := flight[e][1].last;
    hop[c][h].arrived := hop[c][h].arrived + 1;

    for j: 1..FLIGHT_SLOTS do
      if j < flight_count[e] then
        flight[e][j] := flight[e][j + 1];
      end;
    end;
    undefine flight[e][flight_count[e]];
    flight_count[e] := flight_count[e] - 1;
  end;
end;

-- consumer engine takes a unit

function can_take(e: engine_t): boolean;
var
  c: chain_t;
  h: hop_t;
  out: hop_or_none_t;
begin
  if fifo_count[e] = 0 then
    return false;
  end;
  c := fifo[e][1].chain;
  h := hop_into(c, e);

  -- The last engine of a chain takes its input whatever its output side is
  -- doing. With LAST_JOB_WAITS at 1 it waits until it has emitted every job
  -- posted before and its own start of the same chain.
  if h + 1 = hops(c) then
    if LAST_JOB_WAITS = 0 then
      return true;
    end;
    return working[e] = NO_CHAIN
           & forall earlier: chain_t do earlier > c | !job_pending(earlier, e) end;
  end;
  out := h + 1;

  -- a middle engine takes unit k + 1 only after emitting unit k
  if working[e] != c then
    return false;
  end;
  return hop[c][h].taken <= hop[c][out].written
         | hop[c][out].written = chain[c].length[out];
end;

ruleset e: engine_t do
  rule "unit take"
    can_take(e)
  ==>
  var
    c: chain_t;
    h: hop_t;
    t: engine_t;
    s: segment_t;
  begin
    c := fifo[e][1].chain;
    h := hop_into(c, e);
    t := producer(c, h);
    s := fifo[e][1].segment;

    if take_head(e) != c | fifo[e][1].seq != hop[c][h].taken then
      error "consumer took a unit out of posting order";
    end;
    if fifo[e][1].last != (hop[c][h].taken + 1 = chain[c].length[h]) then
      error "TLAST on the wrong unit";
    end;

    hop[c][h].taken := hop[c][h].taken + 1;
    live[t][s] := live[t][s] - 1;

    -- credit return
    if credit[e] = CREDIT_INIT then
      error "credit count above its start value";
    end;
    credit[e] := credit[e] + 1;

    -- segment free
    if fifo[e][1].segment_end then
      if free_map[t][s] then
        error "free of a segment that is already free";
      end;
      if live[t][s] != 0 then
        error "segment freed while the consumer still holds its data";
      end;
      free_map[t][s] := true;
    end;

    -- hop done
    if fifo[e][1].last then
      if chain[c].status != ACTIVE then
        error "hop done for a chain that is not active";
      end;
      chain[c].hops_done := chain[c].hops_done + 1;
      if chain[c].hops_done = hops(c) then
        for g: hop_t do
          if g < hops(c) then
            if hop[c][g].taken != chain[c].length[g] then
              error "completion before every TLAST was taken";
            end;
          end;
        end;
        chain[c].status := QUEUED;
      end;
    end;

    for j: 1..FIFO_DEPTH do
      if j < fifo_count[e] then
        fifo[e][j] := fifo[e][j + 1];
      end;
    end;
    undefine fifo[e][fifo_count[e]];
    fifo_count[e] := fifo_count[e] - 1;
    if h + 1 < hops(c) then
      finish_job(c, e);
    end;
  end;
end;

-- firmware takes the completion

ruleset c: chain_t do
  rule "completion"
    chain[c].status = QUEUED
  ==>
  begin
    chain[c].status := RETIRED;
  end;
end;

-- every chain completed and nothing left in flight

rule "idle"
  (forall c: chain_t do chain[c].status = RETIRED end) & !in_flight()
==>
begin
  for e: engine_t do
    assert credit[e] = CREDIT_INIT "credit lost";
    for s: segment_t do
      assert entry[e][s].state != OWNED "segment still owned after every chain completed";
      assert live[e][s] = 0 "data left in a segment";
    end;
  end;
end;

invariant "credits conserved"
  forall e: engine_t do
    credit[e] + flight_count[e] + fifo_count[e] = CREDIT_INIT
  end;

invariant "engine works on an active chain"
  forall e: engine_t do
    working[e] != NO_CHAIN -> chain[working[e]].status = ACTIVE
  end;

liveness "every posted chain completes"
  forall c: chain_t do chain[c].status = RETIRED end;

cover "receive FIFO holds its committed limit"
  exists e: engine_t do fifo_count[e] = CREDIT_INIT end;

cover "one tile holds data of two hops"
  exists t: engine_t do
    entry[t][0].state = OWNED & entry[t][1].state = OWNED
    & (entry[t][0].chain != entry[t][1].chain | entry[t][0].hop != entry[t][1].hop)
  end;

cover "producer blocked with every segment in use"
  exists e: engine_t do
    working[e] != NO_CHAIN & held_segments(e) = 0
    & forall s: segment_t do !free_map[e][s] end
  end;

cover "consumer switches producer between hops"
  exists e: engine_t do
    fifo_count[e] > 0 & fifo[e][1].seq = 0
    & exists c: chain_t do
        c < fifo[e][1].chain & chain[c].status != IDLE & hop_into(c, e) != NO_HOP
        & producer(c, hop_into(c, e)) != producer(fifo[e][1].chain, hop_into(fifo[e][1].chain, e))
      end
  end;

cover "segment read while its hop still writes it"
  exists t: engine_t do
    exists s: segment_t do
      entry[t][s].state = OWNED
      & entry[t][s].read > 0 & entry[t][s].fill < SEGMENT_UNITS & !entry[t][s].last
    end
  end;
