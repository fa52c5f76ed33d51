// Boxer-ACD reference model for the top-level testbench

package acd_model_pkg;

  import acd_pkg::*;

  localparam logic [KEEP_BITS-1:0] KEEP_FULL = '1;
  localparam int WORDS = DATA_BITS / 32;

  typedef struct packed {
    logic [TID_BITS-1:0] tid;
    logic [DATA_BITS-1:0] data;
    logic [KEEP_BITS-1:0] keep;
    logic last;
  } beat_t;

  // data patterns

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // An engine passes its input through, XORed with its own constant.
  function automatic logic [DATA_BITS-1:0] engine_constant(int engine);
    logic [DATA_BITS-1:0] value;
    for (int w = 0; w < WORDS; w++) begin
      value[32*w +: 32] = mix32(32'hC0DE_0000 + 32'(engine * WORDS + w));
    end
    return value;
  endfunction

  function automatic logic [DATA_BITS-1:0] source_data(int serial, int index);
    logic [DATA_BITS-1:0] value;
    logic [31:0] seed;
    seed = mix32(32'(serial) ^ 32'h5EED_0000);
    for (int w = 0; w < WORDS; w++) begin
      value[32*w +: 32] = mix32(seed ^ 32'(index * WORDS + w));
    end
    return value;
  endfunction

  // stream format

  function automatic logic [KEEP_BITS-1:0] keep_run(int bytes);
    if (bytes >= KEEP_BITS) begin
      return KEEP_FULL;
    end
    return (KEEP_BITS'(1) << bytes) - KEEP_BITS'(1);
  endfunction

  function automatic bit keep_is_run(logic [KEEP_BITS-1:0] keep);
    logic [KEEP_BITS-1:0] next;
    next = keep + KEEP_BITS'(1);
    return (next & keep) == '0;
  endfunction

  function automatic bit beat_format_ok(logic [KEEP_BITS-1:0] keep, bit last);
    if (last) begin
      return keep_is_run(keep);
    end
    return keep == KEEP_FULL;
  endfunction

  // xorshift generator, so both simulators draw the same sequence
  class prng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == '0) begin
        state = 64'd1;
      end
      repeat (4) void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit percent(int chance);
      return (next() % 32'd100) < 32'(chance);
    endfunction

    function logic [DATA_BITS-1:0] wide();
      logic [DATA_BITS-1:0] value;
      for (int w = 0; w < WORDS; w++) begin
        value[32*w +: 32] = next();
      end
      return value;
    endfunction
  endclass

  // One descriptor, the job that its first engine emits, and what every
  // consumer of the chain must receive.
  class chain_job;
    int chain;
    int count;
    int engine [MAX_ENGINES];
    logic [31:0] tag;
    logic [13:0] reserved_low;
    logic [63:0] reserved_high;

    int length;
    int last_bytes;
    int error_hop;
    int error_beat;
    logic [KEEP_BITS-1:0] error_keep;
    int serial;

    // test controls
    bit hold;
    int start_delay;
    bit preloaded;
    int group;

    // prediction
    bit taken;
    int status;
    int emit_length [MAX_HOPS];
    logic [KEEP_BITS-1:0] emit_last_keep [MAX_HOPS];
    int bad_beat [MAX_HOPS];
    int deliver_length [MAX_HOPS];
    logic [KEEP_BITS-1:0] deliver_last_keep [MAX_HOPS];

    // progress at the ports
    bit accepted;
    longint accept_cycle;
    int received [MAX_HOPS];
    bit hop_done [MAX_HOPS];
    longint hop_done_cycle [MAX_HOPS];
    longint emit_start_cycle [MAX_HOPS];
    longint emit_end_cycle [MAX_HOPS];

    function new(int chain, int count, int e0, int e1, int e2, int e3, int length, int last_bytes);
      this.chain = chain;
      this.count = count;
      engine[0] = e0;
      engine[1] = e1;
      engine[2] = e2;
      engine[3] = e3;
      this.length = length;
      this.last_bytes = last_bytes;
      tag = '0;
      reserved_low = '0;
      reserved_high = '0;
      error_hop = -1;
      error_beat = 0;
      error_keep = '0;
      serial = 0;
      hold = 0;
      start_delay = 0;
      preloaded = 0;
      group = -1;
      taken = 0;
      status = 0;
      accepted = 0;
      accept_cycle = 0;
      for (int h = 0; h < MAX_HOPS; h++) begin
        emit_length[h] = 0;
        emit_last_keep[h] = '0;
        bad_beat[h] = -1;
        deliver_length[h] = 0;
        deliver_last_keep[h] = '0;
        received[h] = 0;
        hop_done[h] = 0;
        hop_done_cycle[h] = 0;
        emit_start_cycle[h] = -1;
        emit_end_cycle[h] = -1;
      end
    endfunction

    function logic [DESC_BITS-1:0] pack();
      logic [DESC_BITS-1:0] value;
      value = '0;
      value[3:0] = 4'(chain);
      value[5:4] = 2'(count);
      for (int i = 0; i < MAX_ENGINES; i++) begin
        value[DESC_ENGINE_LSB + 3*i +: 3] = 3'(engine[i]);
      end
      value[31:18] = reserved_low;
      value[63:32] = tag;
      value[127:64] = reserved_high;
      return value;
    endfunction

    function int hops();
      return count;
    endfunction

    function int producer(int hop);
      return engine[hop];
    endfunction

    function int consumer(int hop);
      return engine[hop + 1];
    endfunction

    // the rejection rules, first match wins
    function int reject_status(bit chain_active);
      if (count == 0) begin
        return STATUS_SHORT_CHAIN;
      end
      if (chain_active) begin
        return STATUS_CHAIN_BUSY;
      end
      for (int i = 0; i < count; i++) begin
        for (int j = i + 1; j < count; j++) begin
          if (engine[i] == engine[j]) begin
            return STATUS_ENGINE_REPEATED;
          end
        end
      end
      for (int i = 1; i <= count; i++) begin
        for (int j = i + 1; j <= count; j++) begin
          if (engine[i] == engine[j]) begin
            return STATUS_ENGINE_REPEATED;
          end
        end
      end
      return STATUS_OK;
    endfunction

    function logic [KEEP_BITS-1:0] emitted_keep(int hop, int index);
      if (hop == error_hop && index == error_beat) begin
        return error_keep;
      end
      if (index == emit_length[hop] - 1) begin
        return emit_last_keep[hop];
      end
      return KEEP_FULL;
    endfunction

    // Hop h's producer emits its input (or the source data) XORed with its
    // constant; the tile cuts the stream at the first bad beat.
    function void prepare();
      status = STATUS_OK;
      for (int h = 0; h < count; h++) begin
        if (h == 0) begin
          emit_length[h] = length;
          emit_last_keep[h] = keep_run(last_bytes);
        end else begin
          emit_length[h] = deliver_length[h - 1];
          emit_last_keep[h] = deliver_last_keep[h - 1];
        end
        bad_beat[h] = -1;
        for (int k = 0; k < emit_length[h]; k++) begin
          if (!beat_format_ok(emitted_keep(h, k), k == emit_length[h] - 1)) begin
            bad_beat[h] = k;
            break;
          end
        end
        if (bad_beat[h] >= 0) begin
          deliver_length[h] = bad_beat[h] + 1;
          deliver_last_keep[h] = '0;
          status = STATUS_STREAM_FORMAT;
        end else begin
          deliver_length[h] = emit_length[h];
          deliver_last_keep[h] = emit_last_keep[h];
        end
      end
    endfunction

    function logic [DATA_BITS-1:0] hop_data(int hop, int index);
      logic [DATA_BITS-1:0] value;
      value = source_data(serial, index);
      for (int i = 1; i <= hop; i++) begin
        value = value ^ engine_constant(engine[i]);
      end
      return value;
    endfunction

    function beat_t emitted_beat(int hop, int index);
      beat_t beat;
      beat.tid = 4'(chain);
      beat.data = hop_data(hop, index);
      beat.keep = emitted_keep(hop, index);
      beat.last = index == emit_length[hop] - 1;
      return beat;
    endfunction

    function beat_t expected_beat(int hop, int index);
      beat_t beat;
      beat.tid = 4'(chain);
      beat.data = hop_data(hop, index);
      beat.last = index == deliver_length[hop] - 1;
      beat.keep = beat.last ? deliver_last_keep[hop] : KEEP_FULL;
      return beat;
    endfunction

    function bit all_hops_done();
      for (int h = 0; h < count; h++) begin
        if (!hop_done[h]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function longint done_cycle();
      longint latest;
      latest = 0;
      for (int h = 0; h < count; h++) begin
        if (hop_done_cycle[h] > latest) begin
          latest = hop_done_cycle[h];
        end
      end
      return latest;
    endfunction

    function string describe();
      string text;
      text = $sformatf("chain %0d tag %08h engines %0d", chain, tag, engine[0]);
      for (int i = 1; i <= count; i++) begin
        text = {text, $sformatf("->%0d", engine[i])};
      end
      return {text, $sformatf(" length %0d", length)};
    endfunction
  endclass

  class hop_ref;
    chain_job job;
    int hop;
    int next;

    function new(chain_job job, int hop);
      this.job = job;
      this.hop = hop;
      next = 0;
    endfunction
  endclass

  class expected_completion;
    int chain;
    logic [31:0] tag;
    int status;
    chain_job job;
    longint queue_cycle;

    function new(int chain, logic [31:0] tag, int status, chain_job job, longint queue_cycle);
      this.chain = chain;
      this.tag = tag;
      this.status = status;
      this.job = job;
      this.queue_cycle = queue_cycle;
    endfunction

    // a chain's completion is queued once its last hop has ended
    function longint queued_at();
      if (job == null) begin
        return queue_cycle;
      end
      if (!job.all_hops_done()) begin
        return -1;
      end
      return job.done_cycle();
    endfunction
  endclass

  // Chain table, consumer ports and completion queue as seen at the ports.
  class acd_model;
    chain_job active [NUM_CHAINS];
    hop_ref consumer_queue [NUM_TILES][$];
    expected_completion pending [$];
    int descriptors_taken;
    int completions_taken;
    int rejected;
    int beats_checked;
    int order_slack;
    chain_job last_job;

    function new();
      order_slack = 16;
      beats_checked = 0;
      last_job = null;
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < NUM_CHAINS; c++) begin
        active[c] = null;
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        consumer_queue[t].delete();
      end
      pending.delete();
      descriptors_taken = 0;
      completions_taken = 0;
      rejected = 0;
    endfunction

    function int outstanding();
      return descriptors_taken - completions_taken;
    endfunction

    // The chain id is free inside the block once its completion is queued,
    // which the ports do not show until the completion is taken.
    function bit chain_ambiguous(int chain);
      return active[chain] != null && active[chain].all_hops_done();
    endfunction

    function int take_descriptor(chain_job job, longint cycle);
      int status;
      expected_completion entry;
      descriptors_taken++;
      status = job.reject_status(active[job.chain] != null);
      job.accept_cycle = cycle;
      job.taken = 1;
      if (status != STATUS_OK) begin
        job.status = status;
        rejected++;
        entry = new(job.chain, job.tag, status, null, cycle);
        pending.push_back(entry);
        return status;
      end
      job.prepare();
      job.accepted = 1;
      active[job.chain] = job;
      for (int h = 0; h < job.hops(); h++) begin
        hop_ref entry;
        entry = new(job, h);
        consumer_queue[job.consumer(h)].push_back(entry);
      end
      entry = new(job.chain, job.tag, job.status, job, 0);
      pending.push_back(entry);
      return status;
    endfunction

    function string check_beat(int port, beat_t beat, longint cycle);
      hop_ref head;
      beat_t wanted;
      string problem;
      if (consumer_queue[port].size() == 0) begin
        return $sformatf("port %0d delivered tid %0d with no hop expected", port, beat.tid);
      end
      head = consumer_queue[port][0];
      wanted = head.job.expected_beat(head.hop, head.next);
      problem = "";
      if (beat.tid != wanted.tid) begin
        problem = {problem, $sformatf(" tid %0d", beat.tid)};
      end
      if (beat.last != wanted.last) begin
        problem = {problem, $sformatf(" tlast %0b", beat.last)};
      end
      if (beat.keep != wanted.keep) begin
        problem = {problem, $sformatf(" tkeep %08h (expected %08h)", beat.keep, wanted.keep)};
      end
      for (int b = 0; b < KEEP_BITS; b++) begin
        if (wanted.keep[b] && beat.data[8*b +: 8] !== wanted.data[8*b +: 8]) begin
          problem = {problem, $sformatf(" byte %0d %02h (expected %02h)", b, beat.data[8*b +: 8], wanted.data[8*b +: 8])};
          break;
        end
      end
      head.next++;
      head.job.received[head.hop]++;
      beats_checked++;
      if (wanted.last) begin
        head.job.hop_done[head.hop] = 1;
        head.job.hop_done_cycle[head.hop] = cycle;
        void'(consumer_queue[port].pop_front());
      end
      if (problem != "") begin
        return $sformatf("port %0d, %s hop %0d beat %0d:%s", port, head.job.describe(), head.hop, head.next - 1, problem);
      end
      return "";
    endfunction

    function string check_completion(logic [CMPL_BITS-1:0] data, longint cycle);
      int chain;
      int status;
      logic [31:0] tag;
      int found;
      expected_completion entry;
      longint queued;
      chain = int'(data[3:0]);
      status = int'(data[7:4]);
      tag = data[63:32];
      completions_taken++;
      last_job = null;
      if (data[31:8] != '0) begin
        return $sformatf("completion %016h has reserved bits set", data);
      end
      found = -1;
      foreach (pending[i]) begin
        if (pending[i].chain == chain && pending[i].tag == tag) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        return $sformatf("unexpected completion chain %0d status %0d tag %08h", chain, status, tag);
      end
      entry = pending[found];
      pending.delete(found);
      last_job = entry.job;
      if (entry.job != null) begin
        active[chain] = null;
      end
      if (status != entry.status) begin
        return $sformatf("completion chain %0d tag %08h status %0d, expected %0d", chain, tag, status, entry.status);
      end
      if (entry.job != null && !entry.job.all_hops_done()) begin
        return $sformatf("completion for %s before its last hop ended", entry.job.describe());
      end
      queued = entry.queued_at();
      foreach (pending[i]) begin
        longint other;
        other = pending[i].queued_at();
        if (other >= 0 && other + order_slack < queued) begin
          return $sformatf("completion chain %0d tag %08h overtook chain %0d tag %08h queued %0d cycles earlier",
                           chain, tag, pending[i].chain, pending[i].tag, queued - other);
        end
      end
      return "";
    endfunction

    function bit idle();
      for (int t = 0; t < NUM_TILES; t++) begin
        if (consumer_queue[t].size() != 0) begin
          return 0;
        end
      end
      return pending.size() == 0;
    endfunction

    function int active_mask();
      int mask;
      mask = 0;
      for (int c = 0; c < NUM_CHAINS; c++) begin
        if (active[c] != null) begin
          mask |= 1 << c;
        end
      end
      return mask;
    endfunction
  endclass

  // register ring

  typedef struct packed {
    logic response;
    logic write;
    logic [3:0] node;
    logic [7:0] address;
    logic [1:0] status;
  } ring_header_t;

  localparam int NODE_TOP = 0;
  localparam int TOP_ID = 16'hACD0;
  localparam int TILE_ID_BASE = 16'hAC10;

  localparam int REG_ID = 8'h00;
  localparam int REG_SCRATCH = 8'h01;
  localparam int REG_ACTIVE = 8'h02;
  localparam int REG_DEPTH = 8'h03;
  localparam int REG_REJECTED = 8'h04;
  localparam int REG_COMPLETED = 8'h05;
  localparam int REG_STATUS = 8'h02;
  localparam int REG_HELD = 8'h03;

  function automatic int tile_node(int tile);
    return 1 + tile;
  endfunction

  function automatic int register_id(int node);
    if (node == NODE_TOP) begin
      return TOP_ID;
    end
    return TILE_ID_BASE + node - 1;
  endfunction

endpackage
