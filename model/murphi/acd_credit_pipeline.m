-- Cycle model of the allocator and the credit unit

const
  TILES: 3;
  PRODUCERS: 2;
  HOPS: 3;
  MAX_BEATS: 3;
  SEGMENT_BEATS: 2;
  SEGMENTS: 3;
  FIFO_DEPTH: 3;
  CREDIT_INIT: FIFO_DEPTH - 1;

  -- cycles counted from the issue decision
  READ_AGE: 2;
  FIRST_BEAT_AGE: 8;
  PATH_SKEW: 0;
  SLOW_TILE: 0;
  FULL_UNIT_SLOT: 2;
  DRAIN_LIMIT: 64;

  MAX_UNITS: (MAX_BEATS + 1) / 2;
  SEGMENT_UNITS: SEGMENT_BEATS / 2;
  NO_HOP: HOPS;
  MAX_AGE: FIRST_BEAT_AGE + PATH_SKEW + 2;

type
  tile_t: 0..TILES-1;
  producer_t: 0..PRODUCERS-1;
  hop_t: 0..HOPS-1;
  hop_or_none_t: 0..HOPS;
  segment_t: 0..SEGMENTS-1;
  beats_t: 0..MAX_BEATS;
  length_t: 1..MAX_BEATS;
  units_t: 0..MAX_UNITS;
  seq_t: 0..MAX_UNITS-1;
  fill_t: 0..SEGMENT_BEATS;
  order_t: 0..(MAX_UNITS - 1) / SEGMENT_UNITS;
  age_t: 0..MAX_AGE;
  slot_t: 0..FULL_UNIT_SLOT;
  credit_t: 0..FIFO_DEPTH + 1;

  entry_state_t: enum { EMPTY, HELD, OWNED };

  entry_rec: record
    state: entry_state_t;
    hop: hop_t;
    order: order_t;
    fill: fill_t;
    read: 0..SEGMENT_UNITS;
    last: boolean;
  end;

  unit_rec: record
    hop: hop_t;
    seq: seq_t;
    beats: 1..2;
    segment: segment_t;
    segment_end: boolean;
    last: boolean;
  end;

  flight_rec: record
    unit: unit_rec;
    age: age_t;
  end;

  fifo_rec: record
    unit: unit_rec;
    beats_in: 0..2;
    beats_out: 0..2;
  end;

  report_rec: record
    valid: boolean;
    hop: hop_t;
    last: boolean;
    single: boolean;
  end;

  segment_ref_rec: record
    valid: boolean;
    tile: producer_t;
    segment: segment_t;
  end;

  state_rec: record
    length: array [hop_t] of length_t;

    -- producer tiles
    written: array [hop_t] of beats_t;
    entry: array [producer_t] of array [segment_t] of entry_rec;
    live: array [producer_t] of array [segment_t] of 0..SEGMENT_BEATS;
    report: array [producer_t] of report_rec;
    request: array [producer_t] of boolean;

    -- allocator
    free_map: array [producer_t] of array [segment_t] of boolean;
    pick_valid: boolean;
    pick_tile: producer_t;
    pick_last: producer_t;
    grant: array [producer_t] of segment_ref_rec;

    -- credit unit
    readable: array [hop_t] of units_t;
    total_known: array [hop_t] of boolean;
    last_single: array [hop_t] of boolean;
    issued: array [hop_t] of units_t;
    head: array [tile_t] of hop_or_none_t;
    credit: array [tile_t] of credit_t;
    producer_busy: array [producer_t] of slot_t;
    consumer_busy: array [tile_t] of slot_t;
    round_robin: array [producer_t] of hop_t;

    -- read path and consumer tiles
    flight: array [tile_t] of array [1..FIFO_DEPTH + 1] of flight_rec;
    flight_count: array [tile_t] of 0..FIFO_DEPTH + 1;
    fifo: array [tile_t] of array [1..FIFO_DEPTH] of fifo_rec;
    fifo_count: array [tile_t] of 0..FIFO_DEPTH;
    arrived: array [hop_t] of units_t;
    credit_return: array [tile_t] of boolean;
    free_return: array [tile_t] of segment_ref_rec;
    done: array [hop_t] of boolean;
  end;

var
  acd: state_rec;

-- hop table: posting order is the hop index

function hop_producer(h: hop_t): producer_t;
begin
  if h = 1 then
    return 1;
  end;
  return 0;
end;

function hop_consumer(h: hop_t): tile_t;
begin
  if h = 2 then
    return 1;
  end;
  return 2;
end;

function first_beat_age(p: producer_t): age_t;
begin
  if p = SLOW_TILE then
    return FIRST_BEAT_AGE + PATH_SKEW;
  end;
  return FIRST_BEAT_AGE;
end;

function units_of(h: hop_t): units_t;
begin
  return (acd.length[h] + 1) / 2;
end;

function next_hop_into(c: tile_t; after: hop_or_none_t): hop_or_none_t;
begin
  for h: hop_t do
    if (after = NO_HOP | h > after) & hop_consumer(h) = c then
      return h;
    end;
  end;
  return NO_HOP;
end;

function arrival_hop(c: tile_t): hop_or_none_t;
begin
  for h: hop_t do
    if hop_consumer(h) = c & acd.arrived[h] < units_of(h) then
      return h;
    end;
  end;
  return NO_HOP;
end;

function emitting_hop(p: producer_t): hop_or_none_t;
begin
  for h: hop_t do
    if hop_producer(h) = p & acd.written[h] < acd.length[h] then
      return h;
    end;
  end;
  return NO_HOP;
end;

function held(p: producer_t): 0..SEGMENTS;
var
  n: 0..SEGMENTS;
begin
  n := 0;
  for s: segment_t do
    if acd.entry[p][s].state = HELD then
      n := n + 1;
    end;
  end;
  return n;
end;

function eligible(h: hop_t): boolean;
var
  c: tile_t;
begin
  c := hop_consumer(h);
  return acd.head[c] = h & acd.readable[h] > acd.issued[h] & acd.credit[c] > 0 & acd.consumer_busy[c] = 0;
end;

function all_done(): boolean;
begin
  return forall h: hop_t do acd.done[h] end;
end;

procedure clear_entry(p: producer_t; s: segment_t);
begin
  acd.entry[p][s].state := EMPTY;
  undefine acd.entry[p][s].hop;
  undefine acd.entry[p][s].order;
  undefine acd.entry[p][s].fill;
  undefine acd.entry[p][s].read;
  undefine acd.entry[p][s].last;
end;

ruleset l0: length_t; l1: length_t; l2: length_t do
  startstate "reset"
  begin
    acd.length[0] := l0;
    acd.length[1] := l1;
    acd.length[2] := l2;
    for h: hop_t do
      acd.written[h] := 0;
      acd.readable[h] := 0;
      acd.total_known[h] := false;
      acd.last_single[h] := false;
      acd.issued[h] := 0;
      acd.arrived[h] := 0;
      acd.done[h] := false;
    end;
    for p: producer_t do
      for s: segment_t do
        clear_entry(p, s);
        acd.live[p][s] := 0;
        acd.free_map[p][s] := true;
      end;
      acd.report[p].valid := false;
      undefine acd.report[p].hop;
      undefine acd.report[p].last;
      undefine acd.report[p].single;
      acd.request[p] := false;
      acd.grant[p].valid := false;
      undefine acd.grant[p].tile;
      undefine acd.grant[p].segment;
      acd.producer_busy[p] := 0;
      acd.round_robin[p] := 0;
    end;
    acd.pick_valid := false;
    undefine acd.pick_tile;
    acd.pick_last := PRODUCERS - 1;
    for c: tile_t do
      acd.head[c] := next_hop_into(c, NO_HOP);
      acd.credit[c] := CREDIT_INIT;
      acd.consumer_busy[c] := 0;
      undefine acd.flight[c];
      acd.flight_count[c] := 0;
      undefine acd.fifo[c];
      acd.fifo_count[c] := 0;
      acd.credit_return[c] := false;
      acd.free_return[c].valid := false;
      undefine acd.free_return[c].tile;
      undefine acd.free_return[c].segment;
    end;
  end;
end;

procedure cycle(valid_0: boolean; valid_1: boolean; ready_1: boolean; ready_2: boolean);
var
  producer_valid: array [producer_t] of boolean;
  consumer_ready: array [tile_t] of boolean;
  old_producer_busy: array [producer_t] of slot_t;
  old_consumer_busy: array [tile_t] of slot_t;
  issuing: array [tile_t] of boolean;
  producer_issued: array [producer_t] of boolean;
  picks: array [producer_t] of hop_or_none_t;
  h: hop_or_none_t;
  pick: hop_or_none_t;
  c: tile_t;
  p: producer_t;
  s: segment_t;
  found: boolean;
  single: boolean;
  slot: slot_t;
  beats_here: 0..FIFO_DEPTH + 1;
  k: 0..MAX_BEATS;
begin
  -- engine handshakes, tile 0 takes no hop
  producer_valid[0] := valid_0;
  producer_valid[1] := valid_1;
  consumer_ready[0] := true;
  consumer_ready[1] := ready_1;
  consumer_ready[2] := ready_2;

  -- issue: round-robin per producer over eligible head hops
  for q: producer_t do
    old_producer_busy[q] := acd.producer_busy[q];
    producer_issued[q] := false;
  end;
  for d: tile_t do
    old_consumer_busy[d] := acd.consumer_busy[d];
    issuing[d] := false;
  end;
  for q: producer_t do
    picks[q] := NO_HOP;
    if old_producer_busy[q] = 0 then
      for step: 1..HOPS do
        h := (acd.round_robin[q] + step) % HOPS;
        if picks[q] = NO_HOP & hop_producer(h) = q & eligible(h) then
          picks[q] := h;
        end;
      end;
    end;
  end;
  for q: producer_t do
    pick := picks[q];
    if pick != NO_HOP then
      c := hop_consumer(pick);
      if issuing[c] then
        error "two producers issue to one consumer in a cycle";
      end;
      issuing[c] := true;
      producer_issued[q] := true;
      acd.round_robin[q] := pick;
      single := acd.total_known[pick] & acd.last_single[pick] & acd.issued[pick] + 1 = acd.readable[pick];
      if single then
        slot := 1;
      else
        slot := FULL_UNIT_SLOT;
      end;
      acd.producer_busy[q] := slot - 1;
      acd.consumer_busy[c] := slot - 1;
      acd.credit[c] := acd.credit[c] - 1;
      if acd.flight_count[c] = FIFO_DEPTH + 1 then
        error "more units in flight than the FIFO holds";
      end;
      acd.flight_count[c] := acd.flight_count[c] + 1;
      acd.flight[c][acd.flight_count[c]].unit.hop := pick;
      acd.flight[c][acd.flight_count[c]].unit.seq := acd.issued[pick];
      if single then
        acd.flight[c][acd.flight_count[c]].unit.beats := 1;
      else
        acd.flight[c][acd.flight_count[c]].unit.beats := 2;
      end;
      acd.flight[c][acd.flight_count[c]].age := 0;
      acd.issued[pick] := acd.issued[pick] + 1;

      -- the consumer moves to its next hop once the last unit is issued
      if acd.total_known[pick] & acd.issued[pick] = acd.readable[pick] then
        acd.head[c] := next_hop_into(c, pick);
      end;
    end;
  end;
  for q: producer_t do
    if !producer_issued[q] & old_producer_busy[q] > 0 then
      acd.producer_busy[q] := old_producer_busy[q] - 1;
    end;
  end;
  for d: tile_t do
    if !issuing[d] & old_consumer_busy[d] > 0 then
      acd.consumer_busy[d] := old_consumer_busy[d] - 1;
    end;
  end;

  -- grant register reaches the tile
  for q: producer_t do
    if acd.grant[q].valid then
      s := acd.grant[q].segment;
      if acd.entry[q][s].state != EMPTY | acd.live[q][s] != 0 then
        error "grant of a segment that is still in use";
      end;
      if held(q) = 4 then
        error "tile holds more than four granted segments";
      end;
      acd.entry[q][s].state := HELD;
      acd.grant[q].valid := false;
      undefine acd.grant[q].tile;
      undefine acd.grant[q].segment;
    end;
  end;

  -- allocator stage two: first free segment of the picked tile
  if acd.pick_valid then
    found := false;
    for candidate: segment_t do
      if !found & acd.free_map[acd.pick_tile][candidate] then
        s := candidate;
        found := true;
      end;
    end;
    if !found then
      error "picked tile has no free segment";
    end;
    acd.free_map[acd.pick_tile][s] := false;
    acd.grant[acd.pick_tile].valid := true;
    acd.grant[acd.pick_tile].tile := acd.pick_tile;
    acd.grant[acd.pick_tile].segment := s;
    acd.pick_valid := false;
    undefine acd.pick_tile;

  -- allocator stage one: round-robin over tiles that ask
  else
    for step: 1..PRODUCERS do
      p := (acd.pick_last + step) % PRODUCERS;
      if !acd.pick_valid & acd.request[p] & exists t: segment_t do acd.free_map[p][t] end then
        acd.pick_valid := true;
        acd.pick_tile := p;
        acd.pick_last := p;
      end;
    end;
  end;

  -- segment free reaches the free map
  for d: tile_t do
    if acd.free_return[d].valid then
      p := acd.free_return[d].tile;
      s := acd.free_return[d].segment;
      if acd.free_map[p][s] then
        error "free of a segment that is already free";
      end;
      if acd.live[p][s] != 0 then
        error "segment freed with data not yet taken";
      end;
      acd.free_map[p][s] := true;
      acd.free_return[d].valid := false;
      undefine acd.free_return[d].tile;
      undefine acd.free_return[d].segment;
    end;
  end;

  -- credit return reaches the counter
  for d: tile_t do
    if acd.credit_return[d] then
      if acd.credit[d] = CREDIT_INIT then
        error "credit count above its start value";
      end;
      acd.credit[d] := acd.credit[d] + 1;
      acd.credit_return[d] := false;
    end;
  end;

  -- unit report reaches the readable count
  for q: producer_t do
    if acd.report[q].valid then
      h := acd.report[q].hop;
      acd.readable[h] := acd.readable[h] + 1;
      if acd.report[q].last then
        acd.total_known[h] := true;
        acd.last_single[h] := acd.report[q].single;
      end;
      acd.report[q].valid := false;
      undefine acd.report[q].hop;
      undefine acd.report[q].last;
      undefine acd.report[q].single;
    end;
    acd.request[q] := held(q) < 2;
  end;

  -- egress: the engine takes one beat
  for d: tile_t do
    if consumer_ready[d] & acd.fifo_count[d] > 0 then
      if acd.fifo[d][1].beats_out < acd.fifo[d][1].beats_in then
        acd.fifo[d][1].beats_out := acd.fifo[d][1].beats_out + 1;
        if acd.fifo[d][1].beats_out = acd.fifo[d][1].unit.beats then
          h := acd.fifo[d][1].unit.hop;
          acd.credit_return[d] := true;
          if acd.fifo[d][1].unit.segment_end then
            p := hop_producer(h);
            s := acd.fifo[d][1].unit.segment;
            acd.live[p][s] := acd.live[p][s] - acd.fifo[d][1].unit.beats;
            acd.free_return[d].valid := true;
            acd.free_return[d].tile := p;
            acd.free_return[d].segment := s;
          else
            p := hop_producer(h);
            s := acd.fifo[d][1].unit.segment;
            acd.live[p][s] := acd.live[p][s] - acd.fifo[d][1].unit.beats;
          end;
          if acd.fifo[d][1].unit.last then
            acd.done[h] := true;
          end;
          for j: 1..FIFO_DEPTH do
            if j < acd.fifo_count[d] then
              acd.fifo[d][j] := acd.fifo[d][j + 1];
            end;
          end;
          undefine acd.fifo[d][acd.fifo_count[d]];
          acd.fifo_count[d] := acd.fifo_count[d] - 1;
        end;
      end;
    end;
  end;

  -- read path: SRAM read at the producer tile, beats into the FIFO
  for d: tile_t do
    beats_here := 0;
    for i: 1..FIFO_DEPTH + 1 do
      if i <= acd.flight_count[d] then
        h := acd.flight[d][i].unit.hop;
        p := hop_producer(h);

        if acd.flight[d][i].age = READ_AGE then
          found := false;
          for candidate: segment_t do
            if acd.entry[p][candidate].state = OWNED then
              if acd.entry[p][candidate].hop = h
                 & acd.entry[p][candidate].order = acd.flight[d][i].unit.seq / SEGMENT_UNITS then
                if found then
                  error "two segments match one read";
                end;
                s := candidate;
                found := true;
              end;
            end;
          end;
          if !found then
            error "read of a segment that the hop does not own";
          end;
          if acd.free_map[p][s] then
            error "read of a freed segment";
          end;
          if acd.entry[p][s].read != acd.flight[d][i].unit.seq % SEGMENT_UNITS then
            error "unit read twice or out of order";
          end;
          if acd.entry[p][s].fill < (acd.entry[p][s].read * 2) + acd.flight[d][i].unit.beats then
            error "read of an unwritten unit";
          end;
          acd.entry[p][s].read := acd.entry[p][s].read + 1;
          acd.flight[d][i].unit.segment := s;
          acd.flight[d][i].unit.last := acd.entry[p][s].last & acd.entry[p][s].fill = acd.entry[p][s].read * 2 - 2 + acd.flight[d][i].unit.beats;
          acd.flight[d][i].unit.segment_end := acd.entry[p][s].read = SEGMENT_UNITS | acd.flight[d][i].unit.last;
          if acd.flight[d][i].unit.segment_end then
            clear_entry(p, s);
          end;
        end;

        if acd.flight[d][i].age = first_beat_age(p) then
          beats_here := beats_here + 1;
          if acd.fifo_count[d] = FIFO_DEPTH then
            error "receive FIFO overflow";
          end;
          if arrival_hop(d) != h | acd.arrived[h] != acd.flight[d][i].unit.seq then
            error "unit arrived out of order";
          end;
          acd.arrived[h] := acd.arrived[h] + 1;
          acd.fifo_count[d] := acd.fifo_count[d] + 1;
          acd.fifo[d][acd.fifo_count[d]].unit := acd.flight[d][i].unit;
          acd.fifo[d][acd.fifo_count[d]].beats_in := 1;
          acd.fifo[d][acd.fifo_count[d]].beats_out := 0;
        end;

        if acd.flight[d][i].age = first_beat_age(p) + 1 & acd.flight[d][i].unit.beats = 2 then
          beats_here := beats_here + 1;
          if acd.fifo_count[d] = 0 then
            error "second beat without its unit";
          end;
          if acd.fifo[d][acd.fifo_count[d]].unit != acd.flight[d][i].unit | acd.fifo[d][acd.fifo_count[d]].beats_in != 1 then
            error "beats of two units interleaved";
          end;
          acd.fifo[d][acd.fifo_count[d]].beats_in := 2;
        end;

        acd.flight[d][i].age := acd.flight[d][i].age + 1;
      end;
    end;
    if beats_here > 1 then
      error "two beats reach one consumer in a cycle";
    end;

    -- drop delivered units from the head
    while acd.flight_count[d] > 0
          & acd.flight[d][1].age > first_beat_age(hop_producer(acd.flight[d][1].unit.hop)) + acd.flight[d][1].unit.beats - 1 do
      for j: 1..FIFO_DEPTH do
        if j < acd.flight_count[d] then
          acd.flight[d][j] := acd.flight[d][j + 1];
        end;
      end;
      undefine acd.flight[d][acd.flight_count[d]];
      acd.flight_count[d] := acd.flight_count[d] - 1;
    end;
  end;

  -- ingress: the engine writes one beat
  for q: producer_t do
    h := emitting_hop(q);
    if producer_valid[q] & h != NO_HOP then
      k := acd.written[h];
      found := false;
      if k % SEGMENT_BEATS = 0 then
        for candidate: segment_t do
          if !found & acd.entry[q][candidate].state = HELD then
            s := candidate;
            found := true;
          end;
        end;
        if found then
          if acd.live[q][s] != 0 | acd.free_map[q][s] then
            error "segment written while free or holding live data";
          end;
          acd.entry[q][s].state := OWNED;
          acd.entry[q][s].hop := h;
          acd.entry[q][s].order := k / SEGMENT_BEATS;
          acd.entry[q][s].fill := 0;
          acd.entry[q][s].read := 0;
          acd.entry[q][s].last := false;
        end;
      else
        for candidate: segment_t do
          if acd.entry[q][candidate].state = OWNED then
            if acd.entry[q][candidate].hop = h & acd.entry[q][candidate].order = k / SEGMENT_BEATS then
              s := candidate;
              found := true;
            end;
          end;
        end;
        if !found then
          error "hop lost its open segment";
        end;
      end;

      if found then
        acd.entry[q][s].fill := acd.entry[q][s].fill + 1;
        acd.live[q][s] := acd.live[q][s] + 1;
        acd.written[h] := k + 1;
        if k + 1 = acd.length[h] then
          acd.entry[q][s].last := true;
        end;
        if k % 2 = 1 | k + 1 = acd.length[h] then
          acd.report[q].valid := true;
          acd.report[q].hop := h;
          acd.report[q].last := k + 1 = acd.length[h];
          acd.report[q].single := k % 2 = 0;
        end;
      end;
    end;
  end;
end;

ruleset valid_0: boolean; valid_1: boolean; ready_1: boolean; ready_2: boolean do
  rule "cycle"
    !all_done()
  ==>
  begin
    cycle(valid_0, valid_1, ready_1, ready_2);
  end;
end;

-- Deadlock check: from every reachable state, with every engine valid and
-- ready, all hops must finish within DRAIN_LIMIT cycles. The state is put
-- back afterwards, so the rule adds no states.
rule "drain"
  !all_done()
==>
var
  saved: state_rec;
begin
  saved := acd;
  for i := 1 to DRAIN_LIMIT do
    if !all_done() then
      cycle(true, true, true, true);
    end;
  end;
  if !all_done() then
    error "hops stall with every engine valid and ready";
  end;
  acd := saved;
end;

rule "all hops done"
  all_done()
==>
begin
  for q: producer_t do
    for s: segment_t do
      assert acd.entry[q][s].state != OWNED "segment still owned after every hop";
    end;
  end;
end;

function first_beat_due(c: tile_t; i: 1..FIFO_DEPTH + 1): boolean;
begin
  return acd.flight[c][i].age <= first_beat_age(hop_producer(acd.flight[c][i].unit.hop));
end;

function units_outstanding(c: tile_t): 0..FIFO_DEPTH * 2 + 2;
var
  n: 0..FIFO_DEPTH * 2 + 2;
begin
  n := acd.fifo_count[c];
  for i: 1..FIFO_DEPTH + 1 do
    if i <= acd.flight_count[c] then
      if first_beat_due(c, i) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "credits conserved"
  forall c: tile_t do
    acd.credit[c] + (acd.credit_return[c] ? 1 : 0) + units_outstanding(c) = CREDIT_INIT
  end;

cover "two producers feed one consumer back to back"
  acd.flight_count[2] = 2 & acd.flight[2][1].unit.hop = 0 & acd.flight[2][2].unit.hop = 1;

cover "producer picks between two eligible hops"
  eligible(0) & eligible(2) & acd.producer_busy[0] = 0;

cover "receive FIFO at its committed limit"
  exists c: tile_t do acd.fifo_count[c] = CREDIT_INIT end;

cover "tile waits for a grant"
  exists q: producer_t do
    emitting_hop(q) != NO_HOP & held(q) = 0 & acd.written[emitting_hop(q)] % SEGMENT_BEATS = 0
  end;

cover "tile holds three granted segments"
  exists q: producer_t do held(q) = 3 end;
