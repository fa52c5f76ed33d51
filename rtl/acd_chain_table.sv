// Chain table, hop queues and completion queue
//
// A descriptor is captured at the port and checked in the next cycle. An accepted chain puts one
// entry into the hop queue of each of its consumers, in posting order, and shows up in the producer
// maps of its producer tiles. Every descriptor also takes one of 16 slots that holds its chain id,
// tag and status until its completion leaves, so a chain id can be reused while its completion still
// waits. Completions queue as batches of slots: the slots of one cycle leave in slot order, and the
// batches leave in the order in which they arose.

module acd_chain_table
  import acd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_ahead,
  input  logic scan_en,

  // descriptors and completions
  input  logic desc_valid,
  output logic desc_ready,
  // only the chain, count, engine and tag fields are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DESC_BITS-1:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic cmpl_valid,
  input  logic cmpl_ready,
  output logic [CMPL_BITS-1:0] cmpl_data,

  // producer maps of the tiles
  output logic [NUM_TILES-1:0][NUM_CHAINS-1:0] producer_map,
  output logic [NUM_TILES-1:0][2*NUM_CHAINS-1:0] producer_hop,

  // hop ends and stream format errors from the tiles
  input  logic [NUM_TILES-1:0] hop_done_valid,
  input  logic [NUM_TILES-1:0][3:0] hop_done_chain,
  input  logic [NUM_TILES-1:0][1:0] hop_done_hop,
  input  logic [NUM_TILES-1:0] error_valid,
  input  logic [NUM_TILES-1:0][3:0] error_chain,

  // hop queues towards the issue unit
  output logic [NUM_TILES-1:0] feed_valid,
  output logic [NUM_TILES-1:0][3:0] feed_chain,
  output logic [NUM_TILES-1:0][1:0] feed_hop,
  output logic [NUM_TILES-1:0][2:0] feed_producer,
  input  logic [NUM_TILES-1:0] second_valid,
  output logic accept_valid,
  output logic [3:0] accept_chain,

  // register view
  output logic [NUM_CHAINS-1:0] active,
  output logic [15:0] rejected_count,
  output logic [15:0] completed_count
);

  localparam int SLOTS = NUM_CHAINS;
  localparam int OCCUPANCY_BITS = $clog2(SLOTS + 1);
  localparam int BATCH_DEPTH = SLOTS - 1;
  localparam int BATCH_POINTER_BITS = $clog2(BATCH_DEPTH);
  localparam int BATCH_COUNT_BITS = $clog2(BATCH_DEPTH + 1);
  localparam int QUEUE_DEPTH = NUM_CHAINS - 2;
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int STATUS_BITS = 3;

  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < SLOTS; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] slot_number(input logic [SLOTS-1:0] onehot);
    logic [3:0] number;
    number = '0;
    for (int s = 0; s < SLOTS; s++) begin
      number = number | (4'(s) & {4{onehot[s]}});
    end
    return number;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Descriptor port

  // Every descriptor taken counts until its completion is given, which bounds the active chains plus
  // the queued completions at 16.
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [OCCUPANCY_BITS-1:0] occupancy_up;
  logic [OCCUPANCY_BITS-1:0] occupancy_down;
  logic ready_q;
  logic desc_take;
  logic cmpl_give;

  // desc_ready and cmpl_valid come straight from registers, for the 435 ps output budget. Each
  // register is cleared from reset_ahead, the stage before the final reset register, so it holds the
  // final reset register's value ANDed with the port's own condition.
  assign desc_ready = ready_q;
  assign desc_take = desc_valid && desc_ready;
  assign occupancy_up = occupancy + 1'b1;
  assign occupancy_down = occupancy - 1'b1;
  assign cmpl_give = cmpl_valid && cmpl_ready;

  always_ff @(posedge clk) begin
    if (reset_ahead) begin
      occupancy <= '0;
      ready_q <= 1'b0;
    end else if (reset) begin
      occupancy <= '0;
      ready_q <= 1'b1;
    end else begin
      if (desc_take && !cmpl_give) begin
        occupancy <= occupancy_up;
        ready_q <= occupancy < OCCUPANCY_BITS'(SLOTS - 1);
      end else if (!desc_take && cmpl_give) begin
        occupancy <= occupancy_down;
        ready_q <= 1'b1;
      end else begin
        ready_q <= occupancy < OCCUPANCY_BITS'(SLOTS);
      end
    end
  end

  // capture
  logic capture_clk;
  logic check_valid;
  logic [3:0] desc_chain;
  logic [1:0] desc_count;
  logic [MAX_ENGINES-1:0][2:0] desc_engine;
  logic [31:0] desc_tag;
  logic engine_repeated;

  acd_clock_gate u_capture_gate (
    .clk(clk),
    .enable(desc_take),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    desc_chain <= desc_data[DESC_CHAIN_LSB +: 4];
    desc_count <= desc_data[DESC_COUNT_LSB +: 2];
    desc_engine <= desc_data[DESC_ENGINE_LSB +: 3*MAX_ENGINES];
    desc_tag <= desc_data[DESC_TAG_LSB +: 32];
  end

  // Engines named twice are found in the check cycle from the captured fields, beside the chain
  // lookup, so that every descriptor bit goes from its pin straight to a capture register.
  // Producers are engines 0 to count - 1, consumers engines 1 to count.
  always_comb begin
    logic three_engines;
    logic four_engines;
    three_engines = desc_count >= 2'd2;
    four_engines = desc_count == 2'd3;
    engine_repeated = (three_engines && (desc_engine[0] == desc_engine[1] || desc_engine[1] == desc_engine[2]))
        || (four_engines && (desc_engine[0] == desc_engine[2] || desc_engine[1] == desc_engine[3]
        || desc_engine[2] == desc_engine[3]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= desc_take;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Check

  logic short_chain;
  logic chain_busy;
  status_t check_status;
  logic accept;
  logic reject;
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] new_slot;

  always_comb begin
    short_chain = desc_count == 2'd0;
    chain_busy = active[desc_chain];

    if (short_chain) begin
      check_status = STATUS_SHORT_CHAIN;
    end else if (chain_busy) begin
      check_status = STATUS_CHAIN_BUSY;
    end else if (engine_repeated) begin
      check_status = STATUS_ENGINE_REPEATED;
    end else begin
      check_status = STATUS_OK;
    end
    accept = check_valid && check_status == STATUS_OK;
    reject = check_valid && check_status != STATUS_OK;

    // the occupancy count guarantees a free slot for every descriptor in the check
    new_slot = lowest_slot(~slot_busy);
  end

  // ---------------------------------------------------------------------------------------------
  // Chains

  // Only the active bit is set in the check cycle, so that the next descriptor sees it. The rest of
  // the descriptor and the check result are written a cycle later from registers, and the chain
  // counts towards its producer maps and its completion from then on (mapped). This keeps the
  // check's result off all but a few loads.
  logic acc_valid;
  logic [3:0] acc_chain;
  logic [1:0] acc_count;
  logic [MAX_ENGINES-1:0][2:0] acc_engine;
  logic [SLOTS-1:0] checked_slot;
  logic [3:0] acc_slot;
  logic rejected_q;
  logic [STATUS_BITS-1:0] rejected_status;
  logic [NUM_CHAINS-1:0] mapped;
  logic [NUM_CHAINS-1:0][1:0] chain_count;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0][2:0] chain_producer;
  logic [NUM_CHAINS-1:0][3:0] chain_slot;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] hop_done;
  logic [NUM_CHAINS-1:0] format_error;
  logic [NUM_CHAINS-1:0] complete;
  logic [NUM_CHAINS-1:0] complete_q;
  logic [NUM_CHAINS-1:0] complete_error_q;
  logic [NUM_CHAINS-1:0][MAX_HOPS-1:0] done_set;
  logic [NUM_CHAINS-1:0] error_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_valid <= 1'b0;
      rejected_q <= 1'b0;
    end else begin
      acc_valid <= accept;
      rejected_q <= reject;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      acc_chain <= desc_chain;
      acc_count <= desc_count;
      acc_engine <= desc_engine;
      checked_slot <= new_slot;
      rejected_status <= STATUS_BITS'(check_status);
    end
  end

  assign acc_slot = slot_number(checked_slot);

  assign accept_valid = acc_valid;
  assign accept_chain = acc_chain;

  // input registers
  logic [NUM_TILES-1:0] hop_done_valid_q;
  logic [NUM_TILES-1:0][3:0] hop_done_chain_q;
  logic [NUM_TILES-1:0][1:0] hop_done_hop_q;
  logic [NUM_TILES-1:0] error_valid_q;
  logic [NUM_TILES-1:0][3:0] error_chain_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      hop_done_valid_q <= '0;
      hop_done_chain_q <= '0;
      hop_done_hop_q <= '0;
      error_valid_q <= '0;
      error_chain_q <= '0;
    end else begin
      hop_done_valid_q <= hop_done_valid;
      hop_done_chain_q <= hop_done_chain;
      hop_done_hop_q <= hop_done_hop;
      error_valid_q <= error_valid;
      error_chain_q <= error_chain;
    end
  end

  // A chain completes when the consumer of each of its hops has taken TLAST.
  always_comb begin
    done_set = '0;
    error_set = '0;
    for (int k = 0; k < NUM_CHAINS; k++) begin
      logic [MAX_HOPS-1:0] needed;
      for (int t = 0; t < NUM_TILES; t++) begin
        error_set[k] = error_set[k] | (error_valid_q[t] && error_chain_q[t] == 4'(k));
        for (int h = 0; h < MAX_HOPS; h++) begin
          done_set[k][h] = done_set[k][h]
              | (hop_done_valid_q[t] && hop_done_chain_q[t] == 4'(k) && hop_done_hop_q[t] == 2'(h));
        end
      end
      for (int h = 0; h < MAX_HOPS; h++) begin
        needed[h] = chain_count[k] > 2'(h);
      end
      complete[k] = mapped[k] && ((hop_done[k] | done_set[k]) & needed) == needed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
      mapped <= '0;
      complete_q <= '0;
      complete_error_q <= '0;
      hop_done <= '0;
      format_error <= '0;
      chain_count <= '0;
      chain_producer <= '0;
      chain_slot <= '0;
    end else begin
      for (int k = 0; k < NUM_CHAINS; k++) begin
        complete_q[k] <= complete[k];
        complete_error_q[k] <= format_error[k] || error_set[k];
        if (accept && desc_chain == 4'(k)) begin
          active[k] <= 1'b1;
        end else if (complete[k]) begin
          active[k] <= 1'b0;
        end
        if (acc_valid && acc_chain == 4'(k)) begin
          mapped[k] <= 1'b1;
          hop_done[k] <= '0;
          format_error[k] <= 1'b0;
          chain_count[k] <= acc_count;
          chain_producer[k] <= acc_engine[MAX_HOPS-1:0];
          chain_slot[k] <= acc_slot;
        end else begin
          if (complete[k]) begin
            mapped[k] <= 1'b0;
          end
          hop_done[k] <= hop_done[k] | done_set[k];
          format_error[k] <= format_error[k] || error_set[k];
        end
      end
    end
  end

  // producer maps
  logic [NUM_TILES-1:0][NUM_CHAINS-1:0] map_next;
  logic [NUM_TILES-1:0][2*NUM_CHAINS-1:0] hop_next;

  always_comb begin
    map_next = '0;
    hop_next = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      for (int k = 0; k < NUM_CHAINS; k++) begin
        for (int h = 0; h < MAX_HOPS; h++) begin
          if (mapped[k] && chain_count[k] > 2'(h) && chain_producer[k][h] == 3'(t)) begin
            map_next[t][k] = 1'b1;
            hop_next[t][2*k +: 2] = hop_next[t][2*k +: 2] | 2'(h);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      producer_map <= '0;
      producer_hop <= '0;
    end else begin
      producer_map <= map_next;
      producer_hop <= hop_next;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Hop queues, one per consumer

  logic [NUM_TILES-1:0] push;
  logic [NUM_TILES-1:0][1:0] push_hop;
  logic [NUM_TILES-1:0][2:0] push_producer;
  logic [NUM_TILES-1:0] take;
  logic [NUM_TILES-1:0][QUEUE_DEPTH-1:0][3:0] queue_chain;
  logic [NUM_TILES-1:0][QUEUE_DEPTH-1:0][1:0] queue_hop;
  logic [NUM_TILES-1:0][QUEUE_DEPTH-1:0][2:0] queue_producer;
  logic [NUM_TILES-1:0][QUEUE_COUNT_BITS-1:0] queue_count;

  // Hop h goes to the queue of engine h + 1. The engine check leaves at most one hop per queue.
  always_comb begin
    for (int c = 0; c < NUM_TILES; c++) begin
      push[c] = 1'b0;
      push_hop[c] = '0;
      push_producer[c] = '0;
      for (int h = 0; h < MAX_HOPS; h++) begin
        if (acc_count > 2'(h) && acc_engine[h+1] == 3'(c)) begin
          push[c] = acc_valid;
          push_hop[c] = push_hop[c] | 2'(h);
          push_producer[c] = push_producer[c] | acc_engine[h];
        end
      end
      take[c] = feed_valid[c] && !second_valid[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_TILES; c++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push[c] && queue_count[c] - QUEUE_COUNT_BITS'(take[c]) == QUEUE_COUNT_BITS'(i)) begin
          queue_chain[c][i] <= acc_chain;
          queue_hop[c][i] <= push_hop[c];
          queue_producer[c][i] <= push_producer[c];
        end else if (take[c] && i < QUEUE_DEPTH - 1) begin
          queue_chain[c][i] <= queue_chain[c][i+1];
          queue_hop[c][i] <= queue_hop[c][i+1];
          queue_producer[c][i] <= queue_producer[c][i+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      feed_valid <= '0;
    end else begin
      for (int c = 0; c < NUM_TILES; c++) begin
        queue_count[c] <= queue_count[c] + QUEUE_COUNT_BITS'(push[c]) - QUEUE_COUNT_BITS'(take[c]);
        feed_valid[c] <= push[c] || queue_count[c] > QUEUE_COUNT_BITS'(1)
            || (queue_count[c] == QUEUE_COUNT_BITS'(1) && !take[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_TILES; c++) begin
      feed_chain[c] = queue_chain[c][0];
      feed_hop[c] = queue_hop[c][0];
      feed_producer[c] = queue_producer[c][0];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Slots

  logic [SLOTS-1:0][3:0] slot_chain;
  logic [SLOTS-1:0][31:0] slot_tag;
  logic [SLOTS-1:0][STATUS_BITS-1:0] slot_status;
  logic [SLOTS-1:0] done_slot;
  logic [SLOTS-1:0] done_error;
  logic [SLOTS-1:0] drain_slot;
  logic drain;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      done_slot[s] = 1'b0;
      done_error[s] = 1'b0;
      for (int k = 0; k < NUM_CHAINS; k++) begin
        done_slot[s] = done_slot[s] | (complete_q[k] && chain_slot[k] == 4'(s));
        done_error[s] = done_error[s] | (complete_q[k] && complete_error_q[k] && chain_slot[k] == 4'(s));
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic [3:0] stored_chain;
    logic [31:0] stored_tag;

    acd_clock_gate u_slot_gate (
      .clk(clk),
      .enable(check_valid && new_slot[s]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_chain <= desc_chain;
      stored_tag <= desc_tag;
    end

    assign slot_chain[s] = stored_chain;
    assign slot_tag[s] = stored_tag;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy[s] <= 1'b0;
      end else if (check_valid && new_slot[s]) begin
        slot_busy[s] <= 1'b1;
      end else if (drain && drain_slot[s]) begin
        slot_busy[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rejected_q && checked_slot[s]) begin
        slot_status[s] <= rejected_status;
      end else if (done_slot[s]) begin
        slot_status[s] <= done_error[s] ? STATUS_BITS'(STATUS_STREAM_FORMAT) : STATUS_BITS'(STATUS_OK);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Completion queue

  logic [SLOTS-1:0] batch_in;
  logic [SLOTS-1:0] current;
  logic [SLOTS-1:0] remaining;
  logic [BATCH_DEPTH-1:0][SLOTS-1:0] batch_fifo;
  logic [SLOTS-1:0] batch_head;
  logic [BATCH_POINTER_BITS-1:0] batch_read;
  logic [BATCH_POINTER_BITS-1:0] batch_write;
  logic [BATCH_COUNT_BITS-1:0] batch_count;
  logic batch_push;
  logic batch_pop;
  logic skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_in <= '0;
    end else begin
      batch_in <= (checked_slot & {SLOTS{rejected_q}}) | done_slot;
    end
  end

  always_comb begin
    batch_head = '0;
    for (int e = 0; e < BATCH_DEPTH; e++) begin
      batch_head = batch_head | (batch_fifo[e] & {SLOTS{batch_read == BATCH_POINTER_BITS'(e)}});
    end
    drain_slot = lowest_slot(current);
    drain = (|current) && !skid_valid;
    remaining = current & ~(drain_slot & {SLOTS{drain}});
    batch_pop = remaining == '0 && batch_count != '0;
    batch_push = batch_in != '0 && !(remaining == '0 && batch_count == '0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current <= '0;
      batch_read <= '0;
      batch_write <= '0;
      batch_count <= '0;
    end else begin
      if (remaining != '0) begin
        current <= remaining;
      end else if (batch_count != '0) begin
        current <= batch_head;
      end else begin
        current <= batch_in;
      end
      if (batch_pop) begin
        batch_read <= batch_read == BATCH_POINTER_BITS'(BATCH_DEPTH - 1) ? '0 : batch_read + 1'b1;
      end
      if (batch_push) begin
        batch_write <= batch_write == BATCH_POINTER_BITS'(BATCH_DEPTH - 1) ? '0 : batch_write + 1'b1;
      end
      batch_count <= batch_count + BATCH_COUNT_BITS'(batch_push) - BATCH_COUNT_BITS'(batch_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BATCH_DEPTH; e++) begin
      if (batch_push && batch_write == BATCH_POINTER_BITS'(e)) begin
        batch_fifo[e] <= batch_in;
      end
    end
  end

  // output register with a skid entry, so that cmpl_ready only steers this stage
  logic main_valid;
  logic [3:0] main_chain;
  logic [STATUS_BITS-1:0] main_status;
  logic [31:0] main_tag;
  logic [3:0] skid_chain;
  logic [STATUS_BITS-1:0] skid_status;
  logic [31:0] skid_tag;
  logic [3:0] drain_chain;
  logic [STATUS_BITS-1:0] drain_status;
  logic [31:0] drain_tag;

  always_comb begin
    drain_chain = '0;
    drain_status = '0;
    drain_tag = '0;
    for (int s = 0; s < SLOTS; s++) begin
      drain_chain = drain_chain | (slot_chain[s] & {4{drain_slot[s]}});
      drain_status = drain_status | (slot_status[s] & {STATUS_BITS{drain_slot[s]}});
      drain_tag = drain_tag | (slot_tag[s] & {32{drain_slot[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reset_ahead) begin
      main_valid <= 1'b0;
      main_chain <= '0;
      main_status <= '0;
      main_tag <= '0;
      skid_valid <= 1'b0;
    end else if (!main_valid || cmpl_give) begin
      if (skid_valid) begin
        main_valid <= 1'b1;
        main_chain <= skid_chain;
        main_status <= skid_status;
        main_tag <= skid_tag;
        skid_valid <= 1'b0;
      end else begin
        main_valid <= drain;
        if (drain) begin
          main_chain <= drain_chain;
          main_status <= drain_status;
          main_tag <= drain_tag;
        end
      end
    end else if (drain) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      skid_chain <= drain_chain;
      skid_status <= drain_status;
      skid_tag <= drain_tag;
    end
  end

  assign cmpl_valid = main_valid;
  assign cmpl_data = {main_tag, 24'd0, 1'b0, main_status, main_chain};

  // ---------------------------------------------------------------------------------------------
  // Counters for the ring registers

  logic [15:0] rejected_count_up;
  logic [15:0] completed_count_up;

  assign rejected_count_up = rejected_count + 1'b1;
  assign completed_count_up = completed_count + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      rejected_count <= '0;
      completed_count <= '0;
    end else begin
      if (rejected_q) begin
        rejected_count <= rejected_count_up;
      end
      if (cmpl_give) begin
        completed_count <= completed_count_up;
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
  a_slot_free : assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_armed !== 1'b1)
      !(check_valid && slot_busy == '1));
  for (genvar c = 0; c < NUM_TILES; c++) begin : g_check_queue
    a_queue_room : assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_armed !== 1'b1)
        !(push[c] && !take[c] && queue_count[c] == QUEUE_COUNT_BITS'(QUEUE_DEPTH)));
  end

endmodule
