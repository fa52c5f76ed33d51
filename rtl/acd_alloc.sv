// Segment allocator and read issue unit
//
// The allocator grants staging segments round-robin over the tiles that ask, one grant every two
// cycles: stage one picks a tile, stage two takes the first free segment of its map. The issue side
// holds, for every consumer port, the hop at the head of its queue and the hop behind it, with
// registered flags that say whether the head has a readable unit and whether that unit ends the hop.
// Each producer then picks among the consumers whose head hop it produces, so the decision in the
// issue cycle is a short arbitration over registered state. We count units in a 48-entry table, one
// entry per chain and hop, from the producers' unit reports less the reads already issued.

module acd_alloc
  import acd_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // segment requests, grants and frees
  input  logic [NUM_TILES-1:0] segment_request,
  output logic [NUM_TILES-1:0] grant_valid,
  output logic [$clog2(SEGMENTS)-1:0] grant_segment,
  input  logic [NUM_TILES-1:0] free_valid,
  input  segment_free_t [NUM_TILES-1:0] free,

  // readable units from the producers
  input  logic [NUM_TILES-1:0] unit_valid,
  input  unit_report_t [NUM_TILES-1:0] unit,

  // hop queues of the chain table, one per consumer
  input  logic [NUM_TILES-1:0] feed_valid,
  input  logic [NUM_TILES-1:0][3:0] feed_chain,
  input  logic [NUM_TILES-1:0][1:0] feed_hop,
  input  logic [NUM_TILES-1:0][2:0] feed_producer,
  output logic [NUM_TILES-1:0] second_valid,

  // a chain accepted by the chain table starts its hop counts from zero
  input  logic accept_valid,
  input  logic [3:0] accept_chain,

  // credits from the consumers and reads to the producers
  input  logic [NUM_TILES-1:0] credit,
  output logic [NUM_TILES-1:0] read_valid,
  output read_issue_t [NUM_TILES-1:0] read
);

  localparam int SEGMENT_BITS = $clog2(SEGMENTS);
  localparam int UNIT_BITS = $clog2(UNITS_PER_SEGMENT);
  localparam int INDEX_BITS = ORDER_BITS + UNIT_BITS;
  localparam int CREDIT_BITS = $clog2(XBAR_FIFO_DEPTH);
  localparam int PAIRS = NUM_TILES * (NUM_TILES - 1) / 2;
  localparam int ENTRIES = NUM_CHAINS * MAX_HOPS;

  function automatic logic [NUM_TILES-1:0] lowest_tile(input logic [NUM_TILES-1:0] bits);
    logic [NUM_TILES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < NUM_TILES; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [NUM_TILES-1:0] tiles_above(input logic [NUM_TILES-1:0] onehot);
    logic [NUM_TILES-1:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < NUM_TILES; i++) begin
      above[i] = above[i-1] | onehot[i-1];
    end
    return above;
  endfunction

  // Each bit looks at all bits below it at once, which keeps the search out of a ripple chain.
  function automatic logic [SEGMENTS-1:0] lowest_segment(input logic [SEGMENTS-1:0] bits);
    logic [SEGMENTS-1:0] found;
    for (int i = 0; i < SEGMENTS; i++) begin
      found[i] = bits[i] && !(|(bits & ((SEGMENTS'(1) << i) - 1'b1)));
    end
    return found;
  endfunction

  // Bits that toggle when one is added: bit i toggles when all bits below it are one.
  function automatic logic [INDEX_BITS-1:0] carry_mask(input logic [INDEX_BITS-1:0] value);
    logic [INDEX_BITS-1:0] mask;
    mask[0] = 1'b1;
    for (int i = 1; i < INDEX_BITS; i++) begin
      mask[i] = mask[i-1] & value[i-1];
    end
    return mask;
  endfunction

  // Position of the pair (i, j), i < j, in the triangle of a priority matrix.
  function automatic int pair_index(input int i, input int j);
    return i * (2 * NUM_TILES - i - 1) / 2 + (j - i - 1);
  endfunction

  // input registers
  logic [NUM_TILES-1:0] request_q;
  logic [NUM_TILES-1:0] free_valid_q;
  segment_free_t [NUM_TILES-1:0] free_q;
  logic [NUM_TILES-1:0] unit_valid_q;
  logic [NUM_TILES-1:0] unit_last_q;
  logic [NUM_TILES-1:0] unit_single_q;
  logic [NUM_TILES-1:0][NUM_CHAINS-1:0] unit_chain_select;
  logic [NUM_TILES-1:0][MAX_HOPS-1:0] unit_hop_select;

  // Reports are decoded on their way in, since each one reaches all 48 entries of the unit table.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= '0;
      free_valid_q <= '0;
      free_q <= '0;
      unit_valid_q <= '0;
      unit_last_q <= '0;
      unit_single_q <= '0;
      unit_chain_select <= '0;
      unit_hop_select <= '0;
    end else begin
      request_q <= segment_request;
      free_valid_q <= free_valid;
      free_q <= free;
      unit_valid_q <= unit_valid;
      for (int t = 0; t < NUM_TILES; t++) begin
        unit_last_q[t] <= unit[t].last;
        unit_single_q[t] <= unit[t].single;
        unit_chain_select[t] <= NUM_CHAINS'(1) << unit[t].chain;
        unit_hop_select[t] <= MAX_HOPS'(1) << unit[t].hop;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Segment allocator

  logic [NUM_TILES-1:0][SEGMENTS-1:0] free_map;
  logic [NUM_TILES-1:0][SEGMENTS-1:0] freed;
  logic [NUM_TILES-1:0] tile_mask;
  logic [NUM_TILES-1:0] candidate;
  logic [NUM_TILES-1:0] pick;
  logic [NUM_TILES-1:0] pick_q;
  logic pick_valid_q;
  logic [NUM_TILES-1:0][SEGMENT_BITS-1:0] first_free;
  logic [NUM_TILES-1:0][SEGMENT_BITS-1:0] first_free_q;
  logic [SEGMENT_BITS-1:0] picked_segment;
  logic [NUM_TILES-1:0][SEGMENTS-1:0] taken_segment;

  // frees from the consumers, up to one per tile in a cycle
  always_comb begin
    freed = '0;
    for (int c = 0; c < NUM_TILES; c++) begin
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int s = 0; s < SEGMENTS; s++) begin
          freed[t][s] = freed[t][s]
              | (free_valid_q[c] && free_q[c].source_tile == 3'(t) && free_q[c].segment == 5'(s));
        end
      end
    end
  end

  // stage one: pick a tile
  //
  // Whether a map has a free segment is registered from the map as it is loaded, after stage two's
  // clear, so a tile that holds no free segment is never picked. A tile's request is registered in
  // the tile and again here, and the tile counts a grant two edges after stage two, so a pick sees
  // the tile's queue as it stood before the grants of the two picks before it. The tile asks
  // while fewer than four segments are queued, so with those two and this one it holds at most
  // six, which its queue has room for.
  logic [NUM_TILES-1:0] pick_above;
  logic [NUM_TILES-1:0] has_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      has_free <= '0;
    end else begin
      for (int t = 0; t < NUM_TILES; t++) begin
        has_free[t] <= |(free_map[t] & ~taken_segment[t]) || |freed[t];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      candidate[t] = request_q[t] && has_free[t];
    end
    if (|(candidate & tile_mask)) begin
      pick = lowest_tile(candidate & tile_mask);
    end else begin
      pick = lowest_tile(candidate);
    end
    pick_above = tiles_above(pick);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid_q <= 1'b0;
      pick_q <= '0;
      tile_mask <= '1;
    end else if (pick_valid_q) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= |candidate;
      pick_q <= pick;
      if (|candidate) begin
        tile_mask <= pick_above;
      end
    end
  end

  // stage two: first free segment of the picked tile
  //
  // The first free segment of every tile is registered from the map a cycle ahead of stage two. The
  // map can only have gained frees since then: stage two never runs in two cycles in a row, so its
  // own last clear is already in the map from which the register was loaded.
  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      logic [SEGMENTS-1:0] lowest;
      lowest = lowest_segment(free_map[t]);
      first_free[t] = '0;
      for (int s = 0; s < SEGMENTS; s++) begin
        first_free[t] = first_free[t] | (SEGMENT_BITS'(s) & {SEGMENT_BITS{lowest[s]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    first_free_q <= first_free;
  end

  always_comb begin
    picked_segment = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      picked_segment = picked_segment | (first_free_q[t] & {SEGMENT_BITS{pick_q[t]}});
      taken_segment[t] = SEGMENTS'(pick_valid_q && pick_q[t]) << first_free_q[t];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      grant_valid <= '0;
      grant_segment <= '0;
    end else begin
      for (int t = 0; t < NUM_TILES; t++) begin
        free_map[t] <= (free_map[t] & ~taken_segment[t]) | freed[t];
      end
      grant_valid <= pick_q & {NUM_TILES{pick_valid_q}};
      grant_segment <= picked_segment;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Unit counts for every chain and hop

  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0][INDEX_BITS-1:0] unit_count;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] count_zero;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] count_one;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] count_two;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] last_seen;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] last_single;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] reported;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] reported_last;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] reported_single;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] issued;
  logic [NUM_CHAINS-1:0] chain_clear;

  // reports and issues addressed to each entry
  always_comb begin
    reported = '0;
    reported_last = '0;
    reported_single = '0;
    issued = '0;
    for (int k = 0; k < NUM_CHAINS; k++) begin
      chain_clear[k] = accept_valid && accept_chain == 4'(k);
      for (int h = 0; h < MAX_HOPS; h++) begin
        for (int t = 0; t < NUM_TILES; t++) begin
          logic report_hit;
          report_hit = unit_valid_q[t] && unit_chain_select[t][k] && unit_hop_select[t][h];
          reported[k][h] = reported[k][h] | report_hit;
          reported_last[k][h] = reported_last[k][h] | (report_hit && unit_last_q[t]);
          reported_single[k][h] = reported_single[k][h] | (report_hit && unit_single_q[t]);
          issued[k][h] = issued[k][h] | (read_valid[t] && read[t].chain == 4'(k) && read[t].hop == 2'(h));
        end
      end
    end
  end

  // Both neighbours of each count are formed from the register alone, so the late report and issue
  // decodes only select among them. They are written as carry masks rather than as sums, because a
  // sum would be merged with the select into one adder behind the decodes.
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0][INDEX_BITS-1:0] count_up;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0][INDEX_BITS-1:0] count_down;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] count_three;

  always_comb begin
    for (int k = 0; k < NUM_CHAINS; k++) begin
      for (int h = 0; h < MAX_HOPS; h++) begin
        count_up[k][h] = unit_count[k][h] ^ carry_mask(unit_count[k][h]);
        count_down[k][h] = unit_count[k][h] ^ carry_mask(~unit_count[k][h]);
        count_three[k][h] = unit_count[k][h] == INDEX_BITS'(3);
      end
    end
  end

  // The flags for zero, one and two units move with the count, so a lookup needs no compare.
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_CHAINS; k++) begin
      for (int h = 0; h < MAX_HOPS; h++) begin
        if (reset || chain_clear[k]) begin
          unit_count[k][h] <= '0;
          count_zero[k][h] <= 1'b1;
          count_one[k][h] <= 1'b0;
          count_two[k][h] <= 1'b0;
          last_seen[k][h] <= 1'b0;
          last_single[k][h] <= 1'b0;
        end else begin
          if (reported[k][h] && !issued[k][h]) begin
            unit_count[k][h] <= count_up[k][h];
            count_zero[k][h] <= 1'b0;
            count_one[k][h] <= count_zero[k][h];
            count_two[k][h] <= count_one[k][h];
          end else if (!reported[k][h] && issued[k][h]) begin
            unit_count[k][h] <= count_down[k][h];
            count_zero[k][h] <= count_one[k][h];
            count_one[k][h] <= count_two[k][h];
            count_two[k][h] <= count_three[k][h];
          end
          if (reported[k][h] && reported_last[k][h]) begin
            last_seen[k][h] <= 1'b1;
            last_single[k][h] <= reported_single[k][h];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Head and second hop of every consumer

  // A hop as the issue side holds it. Its table entry is also kept one-hot, and its producer only
  // one-hot, so that the table lookups and the arbitration start from registered selects with few
  // loads each.
  typedef struct packed {
    logic [3:0] chain;
    logic [1:0] hop;
    logic [ENTRIES-1:0] entry;
    logic [NUM_TILES-1:0] producer;
  } hop_ref_t;

  logic [NUM_TILES-1:0] head_valid;
  hop_ref_t [NUM_TILES-1:0] head;
  logic [NUM_TILES-1:0][INDEX_BITS-1:0] head_index;
  logic [NUM_TILES-1:0] head_readable;
  logic [NUM_TILES-1:0] head_final;
  logic [NUM_TILES-1:0] head_single;
  hop_ref_t [NUM_TILES-1:0] second;
  hop_ref_t [NUM_TILES-1:0] feed_ref;

  always_comb begin
    for (int c = 0; c < NUM_TILES; c++) begin
      feed_ref[c].chain = feed_chain[c];
      feed_ref[c].hop = feed_hop[c];
      feed_ref[c].entry = ENTRIES'(1) << (MAX_HOPS * int'(feed_chain[c]) + int'(feed_hop[c]));
      feed_ref[c].producer = NUM_TILES'(1) << feed_producer[c];
    end
  end

  // table lookups for the head and the second hop
  logic [NUM_TILES-1:0] head_zero;
  logic [NUM_TILES-1:0] head_one;
  logic [NUM_TILES-1:0] head_two;
  logic [NUM_TILES-1:0] head_last;
  logic [NUM_TILES-1:0] head_last_single;
  logic [NUM_TILES-1:0] head_report;
  logic [NUM_TILES-1:0] head_report_last;
  logic [NUM_TILES-1:0] head_report_single;
  logic [NUM_TILES-1:0] second_zero;
  logic [NUM_TILES-1:0] second_one;
  logic [NUM_TILES-1:0] second_last;
  logic [NUM_TILES-1:0] second_last_single;
  logic [NUM_TILES-1:0] second_report;
  logic [NUM_TILES-1:0] second_report_last;
  logic [NUM_TILES-1:0] second_report_single;

  always_comb begin
    for (int c = 0; c < NUM_TILES; c++) begin
      head_zero[c] = 1'b0;
      head_one[c] = 1'b0;
      head_two[c] = 1'b0;
      head_last[c] = 1'b0;
      head_last_single[c] = 1'b0;
      second_zero[c] = 1'b0;
      second_one[c] = 1'b0;
      second_last[c] = 1'b0;
      second_last_single[c] = 1'b0;
      for (int k = 0; k < NUM_CHAINS; k++) begin
        for (int h = 0; h < MAX_HOPS; h++) begin
          logic head_hit;
          logic second_hit;
          head_hit = head[c].entry[MAX_HOPS*k + h];
          second_hit = second[c].entry[MAX_HOPS*k + h];
          head_zero[c] = head_zero[c] | (head_hit && count_zero[k][h]);
          head_one[c] = head_one[c] | (head_hit && count_one[k][h]);
          head_two[c] = head_two[c] | (head_hit && count_two[k][h]);
          head_last[c] = head_last[c] | (head_hit && last_seen[k][h]);
          head_last_single[c] = head_last_single[c] | (head_hit && last_single[k][h]);
          second_zero[c] = second_zero[c] | (second_hit && count_zero[k][h]);
          second_one[c] = second_one[c] | (second_hit && count_one[k][h]);
          second_last[c] = second_last[c] | (second_hit && last_seen[k][h]);
          second_last_single[c] = second_last_single[c] | (second_hit && last_single[k][h]);
        end
      end

      // a report in this cycle, which can only come from the hop's own producer
      head_report[c] = |(reported & head[c].entry);
      head_report_last[c] = |(reported_last & head[c].entry);
      head_report_single[c] = |(reported_single & head[c].entry);
      second_report[c] = |(reported & second[c].entry);
      second_report_last[c] = |(reported_last & second[c].entry);
      second_report_single[c] = |(reported_single & second[c].entry);
    end
  end

  // Flags for the next cycle. The table lags the issues by one cycle, so the head's own issue of the
  // last cycle is taken off here. The issue of this cycle is not, which is safe because after a full
  // unit the consumer rests for a cycle, and a single unit always ends the hop.
  logic [NUM_TILES-1:0] stay_readable;
  logic [NUM_TILES-1:0] stay_final;
  logic [NUM_TILES-1:0] stay_single;
  logic [NUM_TILES-1:0] promote_readable;
  logic [NUM_TILES-1:0] promote_final;
  logic [NUM_TILES-1:0] promote_single;
  logic [NUM_TILES-1:0] issued_q;
  logic [NUM_TILES-1:0] popped_q;

  // Each flag is formed for both values of this cycle's report, which arrives last and only selects.
  always_comb begin
    for (int c = 0; c < NUM_TILES; c++) begin
      logic taken;
      logic quiet_zero;
      logic quiet_one;
      logic reported_zero;
      logic reported_one;
      taken = issued_q[c] && !popped_q[c];
      quiet_zero = taken ? head_one[c] : head_zero[c];
      quiet_one = taken ? head_two[c] : head_one[c];
      reported_zero = taken && head_zero[c];
      reported_one = taken ? head_one[c] : head_zero[c];
      if (head_report[c]) begin
        stay_readable[c] = !reported_zero;
        stay_final[c] = reported_one && (head_last[c] || head_report_last[c]);
        stay_single[c] = head_last_single[c] || (head_report_last[c] && head_report_single[c]);
      end else begin
        stay_readable[c] = !quiet_zero;
        stay_final[c] = quiet_one && head_last[c];
        stay_single[c] = head_last_single[c];
      end

      if (second_report[c]) begin
        promote_readable[c] = 1'b1;
        promote_final[c] = second_zero[c] && (second_last[c] || second_report_last[c]);
        promote_single[c] = second_last_single[c] || (second_report_last[c] && second_report_single[c]);
      end else begin
        promote_readable[c] = !second_zero[c];
        promote_final[c] = second_one[c] && second_last[c];
        promote_single[c] = second_last_single[c];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Issue

  logic [NUM_TILES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [NUM_TILES-1:0] credit_ok;
  logic [NUM_TILES-1:0] consumer_busy;
  logic [NUM_TILES-1:0] producer_busy;
  logic [NUM_TILES-1:0][PAIRS-1:0] served_later;
  logic [NUM_TILES-1:0] eligible;
  logic [NUM_TILES-1:0] blocked;
  logic [NUM_TILES-1:0][NUM_TILES-1:0] rival;
  logic [NUM_TILES-1:0] issue;
  logic [NUM_TILES-1:0] pop;
  logic [NUM_TILES-1:0] single_unit;
  logic [NUM_TILES-1:0][NUM_TILES-1:0] grant;

  // Consumer j is a rival of consumer i when both heads have the same producer and j comes first
  // in that producer's least-recently-served order. All of this is registered state.
  always_comb begin
    for (int i = 0; i < NUM_TILES; i++) begin
      eligible[i] = head_valid[i] && head_readable[i] && credit_ok[i] && !consumer_busy[i];
      blocked[i] = |(head[i].producer & producer_busy);
      single_unit[i] = head_final[i] && head_single[i];
      for (int j = 0; j < NUM_TILES; j++) begin
        rival[i][j] = 1'b0;
        for (int p = 0; p < NUM_TILES; p++) begin
          logic shared;
          shared = head[i].producer[p] && head[j].producer[p];
          if (j < i) begin
            rival[i][j] = rival[i][j] | (shared && !served_later[p][pair_index(j, i)]);
          end else if (j > i) begin
            rival[i][j] = rival[i][j] | (shared && served_later[p][pair_index(i, j)]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_TILES; i++) begin
      issue[i] = eligible[i] && !blocked[i] && !(|(eligible & rival[i]));
      pop[i] = issue[i] && head_final[i];
      for (int p = 0; p < NUM_TILES; p++) begin
        grant[p][i] = issue[i] && head[i].producer[p];
      end
    end
  end

  // reads to the producers
  read_issue_t [NUM_TILES-1:0] next_read;

  // The head fields are masked by producer from registers, so the late issue bits only do the last OR.
  always_comb begin
    for (int p = 0; p < NUM_TILES; p++) begin
      next_read[p] = '0;
      for (int c = 0; c < NUM_TILES; c++) begin
        logic take;
        take = issue[c] && head[c].producer[p];
        next_read[p].chain = next_read[p].chain | (head[c].chain & {4{take}});
        next_read[p].hop = next_read[p].hop | (head[c].hop & {2{take}});
        next_read[p].order = next_read[p].order
            | (head_index[c][INDEX_BITS-1:UNIT_BITS] & {ORDER_BITS{take}});
        next_read[p].unit = next_read[p].unit | (head_index[c][UNIT_BITS-1:0] & {UNIT_BITS{take}});
      end
      next_read[p].dest = grant[p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
      read <= '0;
      producer_busy <= '0;
    end else begin
      for (int p = 0; p < NUM_TILES; p++) begin
        read_valid[p] <= |grant[p];
        read[p] <= next_read[p];
        producer_busy[p] <= |(grant[p] & ~single_unit);
      end
    end
  end

  // Least-recently-served order of each producer. A bit is set when the lower consumer of its pair
  // was served later than the higher one.
  always_ff @(posedge clk) begin
    if (reset) begin
      served_later <= '0;
    end else begin
      for (int p = 0; p < NUM_TILES; p++) begin
        for (int i = 0; i < NUM_TILES; i++) begin
          for (int j = i + 1; j < NUM_TILES; j++) begin
            if (grant[p][i]) begin
              served_later[p][pair_index(i, j)] <= 1'b1;
            end else if (grant[p][j]) begin
              served_later[p][pair_index(i, j)] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Credits and next heads

  logic [NUM_TILES-1:0][CREDIT_BITS-1:0] credit_up;
  logic [NUM_TILES-1:0][CREDIT_BITS-1:0] credit_down;
  logic [NUM_TILES-1:0][INDEX_BITS-1:0] index_up;

  always_comb begin
    for (int c = 0; c < NUM_TILES; c++) begin
      credit_up[c] = credit_count[c] + 1'b1;
      credit_down[c] = credit_count[c] - 1'b1;
      index_up[c] = head_index[c] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= {NUM_TILES{CREDIT_BITS'(XBAR_FIFO_DEPTH - 1)}};
      credit_ok <= '1;
      consumer_busy <= '0;
      issued_q <= '0;
      popped_q <= '0;
    end else begin
      for (int c = 0; c < NUM_TILES; c++) begin
        if (credit[c] && !issue[c]) begin
          credit_count[c] <= credit_up[c];
        end else if (!credit[c] && issue[c]) begin
          credit_count[c] <= credit_down[c];
        end
        credit_ok[c] <= credit[c] || (issue[c] ? credit_down[c] != '0 : credit_count[c] != '0);
        consumer_busy[c] <= issue[c] && !single_unit[c];
        issued_q[c] <= issue[c];
        popped_q[c] <= pop[c];
      end
    end
  end

  // The next head is formed both for no pop (keep) and for a pop (move), and the pop, which comes
  // last, only selects. An empty head takes the feed, a full one fills its second from the feed, and
  // a pop moves the second up, or the feed where there is no second. A hop that comes from the feed
  // is not readable for its first cycle, until its own lookup has been made. Hop fields load only
  // from a valid source, so they hold no unknown values in a four-state run.
  logic [NUM_TILES-1:0] keep_valid;
  hop_ref_t [NUM_TILES-1:0] keep_head;
  logic [NUM_TILES-1:0] keep_readable;
  logic [NUM_TILES-1:0] keep_final;
  logic [NUM_TILES-1:0] keep_single;
  logic [NUM_TILES-1:0] keep_second_valid;
  hop_ref_t [NUM_TILES-1:0] keep_second;
  logic [NUM_TILES-1:0] move_valid;
  hop_ref_t [NUM_TILES-1:0] move_head;
  logic [NUM_TILES-1:0] move_readable;
  logic [NUM_TILES-1:0] move_final;
  logic [NUM_TILES-1:0] move_single;
  logic [NUM_TILES-1:0][INDEX_BITS-1:0] next_index;

  always_comb begin
    for (int c = 0; c < NUM_TILES; c++) begin
      if (head_valid[c]) begin
        keep_valid[c] = 1'b1;
        keep_head[c] = head[c];
        keep_readable[c] = stay_readable[c];
        keep_final[c] = stay_final[c];
        keep_single[c] = stay_single[c];
        keep_second_valid[c] = second_valid[c] || feed_valid[c];
        keep_second[c] = (second_valid[c] || !feed_valid[c]) ? second[c] : feed_ref[c];
      end else begin
        keep_valid[c] = feed_valid[c];
        keep_head[c] = feed_valid[c] ? feed_ref[c] : head[c];
        keep_readable[c] = 1'b0;
        keep_final[c] = 1'b0;
        keep_single[c] = 1'b0;
        keep_second_valid[c] = 1'b0;
        keep_second[c] = second[c];
      end

      if (second_valid[c]) begin
        move_valid[c] = 1'b1;
        move_head[c] = second[c];
        move_readable[c] = promote_readable[c];
        move_final[c] = promote_final[c];
        move_single[c] = promote_single[c];
      end else begin
        move_valid[c] = feed_valid[c];
        move_head[c] = feed_valid[c] ? feed_ref[c] : head[c];
        move_readable[c] = 1'b0;
        move_final[c] = 1'b0;
        move_single[c] = 1'b0;
      end

      if (issue[c]) begin
        next_index[c] = head_final[c] ? '0 : index_up[c];
      end else begin
        next_index[c] = head_valid[c] ? head_index[c] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
      head <= '0;
      head_index <= '0;
      head_readable <= '0;
      head_final <= '0;
      head_single <= '0;
      second_valid <= '0;
      second <= '0;
    end else begin
      for (int c = 0; c < NUM_TILES; c++) begin
        head_valid[c] <= pop[c] ? move_valid[c] : keep_valid[c];
        head[c] <= pop[c] ? move_head[c] : keep_head[c];
        head_readable[c] <= pop[c] ? move_readable[c] : keep_readable[c];
        head_final[c] <= pop[c] ? move_final[c] : keep_final[c];
        head_single[c] <= pop[c] ? move_single[c] : keep_single[c];
        head_index[c] <= next_index[c];
        second_valid[c] <= keep_second_valid[c] && !pop[c];
        second[c] <= keep_second[c];
      end
    end
  end

  // The checks start once reset has been held for eight cycles. In gate-level runs from a random
  // power-up state the reset pipeline shows random values for its first cycles, so a single reset
  // cycle proves nothing. These registers feed nothing but the checks.
  logic [2:0] reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset !== 1'b1) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  // checks
  for (genvar c = 0; c < NUM_TILES; c++) begin : g_check_consumer
    a_credit_range : assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_armed !== 1'b1)
        !(credit[c] && !issue[c] && credit_count[c] == CREDIT_BITS'(XBAR_FIFO_DEPTH - 1)));
  end

  for (genvar k = 0; k < NUM_CHAINS; k++) begin : g_check_chain
    for (genvar h = 0; h < MAX_HOPS; h++) begin : g_check_hop
      a_unit_available : assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_armed !== 1'b1)
          !(issued[k][h] && !reported[k][h] && count_zero[k][h]));
    end
  end

endmodule
