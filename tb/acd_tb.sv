`timescale 1ns/1ps

// Boxer-ACD top-level testbench

module acd_tb;

  import acd_pkg::*;
  import acd_model_pkg::*;
  import acd_tb_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam int STEADY_DELAY = 8;
  localparam int RING_TIMEOUT = 400;
  localparam int RING_PASS_CYCLES = 9;
  localparam int PROGRESS_LIMIT = 10000;
  localparam int PORT_RATE_PERMILLE = 1000;
  localparam int WRITTEN_DELAY = 12;
  localparam int LAG_CYCLES = 48;

  // clocks, resets and scan
  real period_ns = 0.870;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  wire [TOP_SCAN_CHAINS-1:0] scan_out;

  // engine streams
  logic [NUM_TILES-1:0] s_tvalid = '0;
  wire [NUM_TILES-1:0] s_tready;
  logic [NUM_TILES-1:0][DATA_BITS-1:0] s_tdata = '0;
  logic [NUM_TILES-1:0][KEEP_BITS-1:0] s_tkeep = '0;
  logic [NUM_TILES-1:0] s_tlast = '0;
  logic [NUM_TILES-1:0][TID_BITS-1:0] s_tid = '0;
  wire [NUM_TILES-1:0] m_tvalid;
  logic [NUM_TILES-1:0] m_tready = '0;
  wire [NUM_TILES-1:0][DATA_BITS-1:0] m_tdata;
  wire [NUM_TILES-1:0][KEEP_BITS-1:0] m_tkeep;
  wire [NUM_TILES-1:0] m_tlast;
  wire [NUM_TILES-1:0][TID_BITS-1:0] m_tid;

  // descriptors, completions, bypass and ring
  logic desc_valid = 1'b0;
  wire desc_ready;
  logic [DESC_BITS-1:0] desc_data = '0;
  wire cmpl_valid;
  logic cmpl_ready = 1'b0;
  wire [CMPL_BITS-1:0] cmpl_data;
  logic [BYPASS_BITS-1:0] byp_in = '0;
  wire [BYPASS_BITS-1:0] byp_out;
  logic ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [RING_BITS-1:0] ring_out_data;

  acd_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .eng0_s_tvalid(s_tvalid[0]),
    .eng0_s_tready(s_tready[0]),
    .eng0_s_tdata(s_tdata[0]),
    .eng0_s_tkeep(s_tkeep[0]),
    .eng0_s_tlast(s_tlast[0]),
    .eng0_s_tid(s_tid[0]),
    .eng0_m_tvalid(m_tvalid[0]),
    .eng0_m_tready(m_tready[0]),
    .eng0_m_tdata(m_tdata[0]),
    .eng0_m_tkeep(m_tkeep[0]),
    .eng0_m_tlast(m_tlast[0]),
    .eng0_m_tid(m_tid[0]),
    .eng1_s_tvalid(s_tvalid[1]),
    .eng1_s_tready(s_tready[1]),
    .eng1_s_tdata(s_tdata[1]),
    .eng1_s_tkeep(s_tkeep[1]),
    .eng1_s_tlast(s_tlast[1]),
    .eng1_s_tid(s_tid[1]),
    .eng1_m_tvalid(m_tvalid[1]),
    .eng1_m_tready(m_tready[1]),
    .eng1_m_tdata(m_tdata[1]),
    .eng1_m_tkeep(m_tkeep[1]),
    .eng1_m_tlast(m_tlast[1]),
    .eng1_m_tid(m_tid[1]),
    .eng2_s_tvalid(s_tvalid[2]),
    .eng2_s_tready(s_tready[2]),
    .eng2_s_tdata(s_tdata[2]),
    .eng2_s_tkeep(s_tkeep[2]),
    .eng2_s_tlast(s_tlast[2]),
    .eng2_s_tid(s_tid[2]),
    .eng2_m_tvalid(m_tvalid[2]),
    .eng2_m_tready(m_tready[2]),
    .eng2_m_tdata(m_tdata[2]),
    .eng2_m_tkeep(m_tkeep[2]),
    .eng2_m_tlast(m_tlast[2]),
    .eng2_m_tid(m_tid[2]),
    .eng3_s_tvalid(s_tvalid[3]),
    .eng3_s_tready(s_tready[3]),
    .eng3_s_tdata(s_tdata[3]),
    .eng3_s_tkeep(s_tkeep[3]),
    .eng3_s_tlast(s_tlast[3]),
    .eng3_s_tid(s_tid[3]),
    .eng3_m_tvalid(m_tvalid[3]),
    .eng3_m_tready(m_tready[3]),
    .eng3_m_tdata(m_tdata[3]),
    .eng3_m_tkeep(m_tkeep[3]),
    .eng3_m_tlast(m_tlast[3]),
    .eng3_m_tid(m_tid[3]),
    .eng4_s_tvalid(s_tvalid[4]),
    .eng4_s_tready(s_tready[4]),
    .eng4_s_tdata(s_tdata[4]),
    .eng4_s_tkeep(s_tkeep[4]),
    .eng4_s_tlast(s_tlast[4]),
    .eng4_s_tid(s_tid[4]),
    .eng4_m_tvalid(m_tvalid[4]),
    .eng4_m_tready(m_tready[4]),
    .eng4_m_tdata(m_tdata[4]),
    .eng4_m_tkeep(m_tkeep[4]),
    .eng4_m_tlast(m_tlast[4]),
    .eng4_m_tid(m_tid[4]),
    .eng5_s_tvalid(s_tvalid[5]),
    .eng5_s_tready(s_tready[5]),
    .eng5_s_tdata(s_tdata[5]),
    .eng5_s_tkeep(s_tkeep[5]),
    .eng5_s_tlast(s_tlast[5]),
    .eng5_s_tid(s_tid[5]),
    .eng5_m_tvalid(m_tvalid[5]),
    .eng5_m_tready(m_tready[5]),
    .eng5_m_tdata(m_tdata[5]),
    .eng5_m_tkeep(m_tkeep[5]),
    .eng5_m_tlast(m_tlast[5]),
    .eng5_m_tid(m_tid[5]),
    .eng6_s_tvalid(s_tvalid[6]),
    .eng6_s_tready(s_tready[6]),
    .eng6_s_tdata(s_tdata[6]),
    .eng6_s_tkeep(s_tkeep[6]),
    .eng6_s_tlast(s_tlast[6]),
    .eng6_s_tid(s_tid[6]),
    .eng6_m_tvalid(m_tvalid[6]),
    .eng6_m_tready(m_tready[6]),
    .eng6_m_tdata(m_tdata[6]),
    .eng6_m_tkeep(m_tkeep[6]),
    .eng6_m_tlast(m_tlast[6]),
    .eng6_m_tid(m_tid[6]),
    .eng7_s_tvalid(s_tvalid[7]),
    .eng7_s_tready(s_tready[7]),
    .eng7_s_tdata(s_tdata[7]),
    .eng7_s_tkeep(s_tkeep[7]),
    .eng7_s_tlast(s_tlast[7]),
    .eng7_s_tid(s_tid[7]),
    .eng7_m_tvalid(m_tvalid[7]),
    .eng7_m_tready(m_tready[7]),
    .eng7_m_tdata(m_tdata[7]),
    .eng7_m_tkeep(m_tkeep[7]),
    .eng7_m_tlast(m_tlast[7]),
    .eng7_m_tid(m_tid[7]),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .cmpl_valid(cmpl_valid),
    .cmpl_ready(cmpl_ready),
    .cmpl_data(cmpl_data),
    .byp_in(byp_in),
    .byp_out(byp_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 120000;
  longint progress_cycle = 0;
  int reset_cycles = 48;
  acd_model model;
  engine_model engine [NUM_TILES];
  prng random;
  prng drive_random;
  chain_job post_queue [$];
  int next_serial = 1;

  // core reset edges: F(k) is the (k+1)th low sample, E(k) the (k+1)th high one
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_checks = 1'b0;
  longint core_e0_cycle = 0;

  // ring reset edges
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_checks = 1'b0;
  longint ring_edge = 0;
  longint ring_e0_edge = 0;

  // port monitors
  bit [NUM_TILES-1:0] m_waiting = '0;
  beat_t m_previous [NUM_TILES];
  bit cmpl_waiting = 1'b0;
  logic [CMPL_BITS-1:0] cmpl_previous = '0;
  logic [BYPASS_BITS-1:0] byp_history [4];
  longint port_in_beats [NUM_TILES];
  longint port_out_beats [NUM_TILES];
  longint port_offered [NUM_TILES];
  bit stall_check = 1'b0;
  longint stall_errors = 0;
  int cmpl_ready_percent = 100;
  bit cmpl_ready_low = 1'b0;

  // traffic generator
  bit generator_on = 1'b0;
  bit generator_random = 1'b0;
  int group_count = 0;
  int group_hops [16];
  int group_engine [16][MAX_ENGINES];
  int group_busy [16];
  int group_next = 0;
  int source_of [NUM_TILES];
  int length_min = 16;
  int length_max = 16;
  int partial_last_percent = 0;
  int error_percent = 0;
  int reject_percent = 0;
  int dma_loop_percent = 0;
  int generator_budget = -1;
  int generator_start_delay = 0;
  int generator_start_jitter = 0;
  int generator_pool = 16'hFFFF;
  int chain_cursor = 0;
  bit chain_shuffle = 1'b0;
  bit whole_hops = 1'b0;
  int end_cursor [NUM_TILES];

  // throughput window
  bit window_enabled = 1'b0;
  bit window_running = 1'b0;
  bit window_done = 1'b0;
  int window_length = 5000;
  int window_warmup = 256;
  longint window_start_cycle = 0;
  longint warm_base [NUM_TILES];
  longint window_in_base [NUM_TILES];
  longint window_out_base [NUM_TILES];
  longint window_offered_base [NUM_TILES];
  longint window_in [NUM_TILES];
  longint window_out [NUM_TILES];
  longint window_offered [NUM_TILES];

  // ring monitor
  typedef struct {
    logic [RING_BITS-1:0] header;
    logic [RING_BITS-1:0] data;
    longint edge_number;
  } ring_packet_t;

  ring_packet_t ring_packets [$];
  bit ring_waiting = 1'b0;
  bit ring_have_header = 1'b0;
  logic [RING_BITS-1:0] ring_header = '0;
  longint ring_header_edge = 0;
  longint ring_request_edge = 0;

  initial begin
    for (int n = 0; n < NUM_TILES; n++) begin
      port_in_beats[n] = 0;
      port_out_beats[n] = 0;
      port_offered[n] = 0;
      warm_base[n] = 0;
      window_in_base[n] = 0;
      window_out_base[n] = 0;
      window_offered_base[n] = 0;
      window_in[n] = 0;
      window_out[n] = 0;
      window_offered[n] = 0;
      source_of[n] = -1;
      end_cursor[n] = n;
      m_previous[n] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      byp_history[i] = '0;
    end
    for (int g = 0; g < 16; g++) begin
      group_hops[g] = 0;
      group_busy[g] = 0;
      for (int e = 0; e < MAX_ENGINES; e++) begin
        group_engine[g][e] = 0;
      end
    end
  end

  // reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (errors == ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string core_edge_name();
    if (!rst_n) begin
      return $sformatf("F%0d", core_low_edges - 1);
    end
    return $sformatf("E%0d", core_high_edges - 1);
  endfunction

  function automatic bit core_live();
    return rst_n && core_high_edges >= 4;
  endfunction

  function automatic bit ring_live();
    return ring_rst_n && ring_high_edges >= 4;
  endfunction

  // jobs

  function automatic int pick_engine(int wanted);
    if (wanted >= 0) begin
      return wanted;
    end
    return random.range(0, NUM_TILES - 1);
  endfunction

  function automatic chain_job new_job(int chain, int count, int e0, int e1, int e2, int e3, int length, int last_bytes);
    chain_job job;
    logic [31:0] draw;
    int picked [MAX_ENGINES];
    picked[0] = pick_engine(e0);
    picked[1] = pick_engine(e1);
    picked[2] = pick_engine(e2);
    picked[3] = pick_engine(e3);
    job = new(chain, count, picked[0], picked[1], picked[2], picked[3], length, last_bytes);
    job.serial = next_serial;
    draw = random.next();
    job.tag = {draw[31:16], 16'(next_serial)};
    next_serial++;
    draw = random.next();
    job.reserved_low = draw[13:0];
    job.reserved_high = {random.next(), random.next()};
    return job;
  endfunction

  function automatic bit chain_queued(int chain);
    foreach (post_queue[i]) begin
      if (post_queue[i].chain == chain) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Chain ids are taken in turn, or at random so that no id stays tied to one group.
  function automatic int free_chain();
    int chain;
    int free [$];
    for (int i = 0; i < NUM_CHAINS; i++) begin
      chain = (chain_cursor + i) % NUM_CHAINS;
      if (generator_pool[chain] && model.active[chain] == null && !chain_queued(chain)) begin
        free.push_back(chain);
      end
    end
    if (free.size() == 0) begin
      return -1;
    end
    chain = chain_shuffle ? free[random.range(0, free.size() - 1)] : free[0];
    chain_cursor = (chain + 1) % NUM_CHAINS;
    return chain;
  endfunction

  function automatic void add_group(int count, int e0, int e1, int e2, int e3);
    group_hops[group_count] = count;
    group_engine[group_count][0] = e0;
    group_engine[group_count][1] = e1;
    group_engine[group_count][2] = e2;
    group_engine[group_count][3] = e3;
    group_busy[group_count] = 0;
    for (int h = 0; h < count; h++) begin
      source_of[group_engine[group_count][h + 1]] = group_engine[group_count][h];
    end
    group_count++;
  endfunction

  function automatic void clear_groups();
    group_count = 0;
    group_next = 0;
    for (int n = 0; n < NUM_TILES; n++) begin
      source_of[n] = -1;
    end
  endfunction

  function automatic int group_waiting(int group);
    int waiting;
    waiting = engine[group_engine[group][0]].queue.size();
    foreach (post_queue[i]) begin
      if (post_queue[i].group == group) begin
        waiting++;
      end
    end
    return waiting;
  endfunction

  function automatic logic [KEEP_BITS-1:0] bad_keep(bit last);
    if (last) begin
      return keep_run(random.range(1, 31)) << random.range(1, 8);
    end
    return keep_run(random.range(0, 31));
  endfunction

  // Half the jobs of each producer end at the next position of a segment in turn.
  function automatic int cycled_length(int producer);
    int position;
    int length;
    position = end_cursor[producer] % 32;
    end_cursor[producer] += 5;
    if (position >= length_max) begin
      position = position % length_max;
    end
    length = 32 * random.range(0, (length_max - 1 - position) / 32) + position + 1;
    return length < length_min ? length_min : length;
  endfunction

  function automatic chain_job random_job(int chain);
    chain_job job;
    int count;
    int e [MAX_ENGINES];
    int length;
    int last_bytes;
    count = random.range(1, 3);
    length = random.range(length_min, length_max);
    last_bytes = random.percent(partial_last_percent) ? random.range(0, 31) : 32;
    for (int tries = 0; tries < 100; tries++) begin
      for (int i = 0; i < MAX_ENGINES; i++) begin
        e[i] = random.range(0, NUM_TILES - 1);
      end
      if (random.percent(dma_loop_percent)) begin
        e[0] = 0;
        e[count] = 0;
      end
      job = new_job(chain, count, e[0], e[1], e[2], e[3], length, last_bytes);
      if (job.reject_status(0) == STATUS_OK) begin
        break;
      end
    end
    if (random.percent(50)) begin
      length = cycled_length(job.engine[0]);
      job.length = length;
    end
    if (random.percent(reject_percent)) begin
      if (random.percent(50)) begin
        job.count = 0;
      end else begin
        job.count = 3;
        job.engine[2] = job.engine[0];
      end
      return job;
    end
    if (random.percent(error_percent)) begin
      job.error_hop = random.range(0, count - 1);
      job.error_beat = random.range(0, length - 1);
      job.error_keep = bad_keep(job.error_beat == length - 1);
    end
    job.start_delay = generator_start_delay + random.range(0, generator_start_jitter);
    return job;
  endfunction

  function automatic void generator_step();
    int chain;
    int best;
    int group;
    chain_job job;
    if (!generator_on || generator_budget == 0 || !core_live()) begin
      return;
    end
    if (post_queue.size() >= 2) begin
      return;
    end
    chain = free_chain();
    if (chain < 0) begin
      return;
    end
    if (generator_random) begin
      job = random_job(chain);
    end else begin
      best = -1;
      for (int i = 0; i < group_count; i++) begin
        group = (group_next + i) % group_count;
        if (best < 0 || group_waiting(group) < group_waiting(best)) begin
          best = group;
        end
      end
      group_next = (best + 1) % group_count;
      job = new_job(chain, group_hops[best], group_engine[best][0], group_engine[best][1],
                    group_engine[best][2], group_engine[best][3],
                    random.range(length_min, length_max),
                    random.percent(partial_last_percent) ? random.range(0, 31) : 32);
      job.group = best;
      job.start_delay = generator_start_delay + random.range(0, generator_start_jitter);
      group_busy[best]++;
    end
    post_queue.push_back(job);
    if (generator_budget > 0) begin
      generator_budget--;
    end
  endfunction

  // throughput window

  function automatic void arm_window(int length, int warmup);
    window_length = length;
    window_warmup = warmup;
    window_running = 0;
    window_done = 0;
    window_enabled = 1;
    for (int n = 0; n < NUM_TILES; n++) begin
      warm_base[n] = port_out_beats[n];
    end
  endfunction

  function automatic void window_step();
    bit warm;
    if (!window_enabled || window_done) begin
      return;
    end
    if (!window_running) begin
      warm = 1;
      for (int n = 0; n < NUM_TILES; n++) begin
        if (port_out_beats[n] - warm_base[n] < window_warmup) begin
          warm = 0;
        end
      end
      if (warm) begin
        window_running = 1;
        window_start_cycle = cycle;
        for (int n = 0; n < NUM_TILES; n++) begin
          window_in_base[n] = port_in_beats[n];
          window_out_base[n] = port_out_beats[n];
          window_offered_base[n] = port_offered[n];
        end
      end
    end else if (cycle == window_start_cycle + window_length) begin
      for (int n = 0; n < NUM_TILES; n++) begin
        window_in[n] = port_in_beats[n] - window_in_base[n];
        window_out[n] = port_out_beats[n] - window_out_base[n];
        window_offered[n] = port_offered[n] - window_offered_base[n];
      end
      window_running = 0;
      window_done = 1;
      window_enabled = 0;
    end
  endfunction

  function automatic longint window_min_beats();
    longint lowest;
    lowest = window_in[0];
    for (int n = 0; n < NUM_TILES; n++) begin
      if (window_in[n] < lowest) begin
        lowest = window_in[n];
      end
      if (window_out[n] < lowest) begin
        lowest = window_out[n];
      end
    end
    return lowest;
  endfunction

  function automatic void report_window(string prefix);
    for (int n = 0; n < NUM_TILES; n++) begin
      $display("%s port %0d: %0d beats in, %0d beats out, %0d cycles offered, over %0d cycles",
               prefix, n, window_in[n], window_out[n], window_offered[n], window_length);
    end
  endfunction

  // engines and firmware follow the core reset

  function automatic void engines_reset();
    for (int n = 0; n < NUM_TILES; n++) begin
      engine[n].reset();
    end
    post_queue.delete();
    for (int g = 0; g < 16; g++) begin
      group_busy[g] = 0;
    end
  endfunction

  // core-side monitors

  function automatic void monitor_ingress();
    emit_entry head;
    for (int n = 0; n < NUM_TILES; n++) begin
      if (s_tvalid[n]) begin
        port_offered[n]++;
        if (s_tready[n]) begin
          if (engine[n].has_work()) begin
            engine[n].taken(cycle);
          end else begin
            fail($sformatf("engine %0d beat taken with no job behind it", n));
          end
          port_in_beats[n]++;
        end else begin
          head = engine[n].head();
          if (head != null) begin
            if (head.job.bad_beat[head.hop] >= 0 && head.next >= head.job.bad_beat[head.hop] + 3) begin
              fail($sformatf("engine %0d blocked at beat %0d while the tile discards %s hop %0d from beat %0d",
                             n, head.next, head.job.describe(), head.hop, head.job.bad_beat[head.hop]));
            end
            if (stall_check && head.job.accepted && cycle >= head.job.accept_cycle + STEADY_DELAY
                && engine[n].jobs_emitted >= 1) begin
              stall_errors++;
              fail($sformatf("engine %0d TREADY low in steady state at beat %0d of %s hop %0d",
                             n, head.next, head.job.describe(), head.hop));
            end
          end
        end
      end
    end
  endfunction

  function automatic void monitor_egress(bit window);
    beat_t beat;
    string problem;
    for (int n = 0; n < NUM_TILES; n++) begin
      beat.tid = m_tid[n];
      beat.data = m_tdata[n];
      beat.keep = m_tkeep[n];
      beat.last = m_tlast[n];
      if (m_tvalid[n]) begin
        if ($isunknown({m_tid[n], m_tkeep[n], m_tlast[n]})) begin
          fail($sformatf("port %0d beat has unknown tid, tkeep or tlast", n));
        end
        if (m_waiting[n] && beat !== m_previous[n]) begin
          fail($sformatf("port %0d beat changed while it waited for TREADY", n));
        end
        if (m_tready[n]) begin
          problem = model.check_beat(n, beat, cycle);
          if (problem != "") begin
            fail(problem);
          end
          port_out_beats[n]++;
          m_waiting[n] = 0;
        end else begin
          m_waiting[n] = 1;
          m_previous[n] = beat;
        end
      end else begin
        if (m_waiting[n] && !window) begin
          fail($sformatf("port %0d TVALID fell before its beat was taken", n));
        end
        m_waiting[n] = 0;
      end
    end
  endfunction

  function automatic void monitor_descriptor();
    chain_job job;
    int status;
    if (!(desc_valid && desc_ready)) begin
      return;
    end
    if (post_queue.size() == 0) begin
      fail("descriptor handshake with nothing posted");
      return;
    end
    job = post_queue.pop_front();
    if (model.outstanding() >= NUM_CHAINS) begin
      fail($sformatf("descriptor taken while %0d chains and completions are outstanding", model.outstanding()));
    end
    if (model.chain_ambiguous(job.chain)) begin
      fail($sformatf("testbench posted chain %0d while its completion was in flight", job.chain));
    end
    status = model.take_descriptor(job, cycle);
    if (status == STATUS_OK) begin
      for (int h = job.preloaded ? 1 : 0; h < job.hops(); h++) begin
        engine[job.producer(h)].add(job, h);
      end
    end
  endfunction

  function automatic void monitor_completion(bit window);
    string problem;
    if (cmpl_valid) begin
      if ($isunknown(cmpl_data)) begin
        fail("completion data unknown");
      end
      if (cmpl_waiting && cmpl_data !== cmpl_previous) begin
        fail("completion changed while it waited for cmpl_ready");
      end
      if (cmpl_ready) begin
        problem = model.check_completion(cmpl_data, cycle);
        if (problem != "") begin
          fail(problem);
        end
        if (model.last_job != null && model.last_job.group >= 0 && group_busy[model.last_job.group] > 0) begin
          group_busy[model.last_job.group]--;
        end
        cmpl_waiting = 0;
      end else begin
        cmpl_waiting = 1;
        cmpl_previous = cmpl_data;
      end
    end else begin
      if (cmpl_waiting && !window) begin
        fail("cmpl_valid fell before the completion was taken");
      end
      cmpl_waiting = 0;
    end
  endfunction

  // core clock: monitors first, then the next inputs
  always @(posedge core_clk) begin : core_side
    bit window;
    bit reset_now;
    bit holding;
    beat_t beat;
    logic [BYPASS_BITS-1:0] bypass_next;

    cycle++;
    reset_now = 0;

    // reset edges
    if (!rst_n) begin
      if (core_high_edges != 0) begin
        core_low_edges = 0;
        core_high_edges = 0;
      end
      core_low_edges++;
    end else if (core_high_edges < 1000000) begin
      core_high_edges++;
    end
    window = core_low_edges >= 4 && (!rst_n || core_high_edges <= 3);
    if (rst_n && core_high_edges == 1) begin
      core_e0_cycle = cycle;
    end

    // ports
    if (core_checks) begin
      if ($isunknown({desc_ready, cmpl_valid, s_tready, m_tvalid})) begin
        fail($sformatf("control output unknown: desc_ready %b cmpl_valid %b s_tready %b m_tvalid %b",
                       desc_ready, cmpl_valid, s_tready, m_tvalid));
      end
      if (window && (desc_ready || cmpl_valid || s_tready != '0 || m_tvalid != '0)) begin
        fail($sformatf("ready or valid high at core reset edge %s: desc_ready %b cmpl_valid %b s_tready %b m_tvalid %b",
                       core_edge_name(), desc_ready, cmpl_valid, s_tready, m_tvalid));
      end
      monitor_ingress();
      monitor_egress(window);
      monitor_descriptor();
      monitor_completion(window);
    end

    // bypass bus
    if (cycle >= 4 && byp_out !== byp_history[(cycle - 3) % 4]) begin
      fail("byp_out differs from byp_in three cycles earlier");
    end
    byp_history[cycle % 4] = byp_in;

    // engines and firmware are reset with the core
    if (!rst_n && core_low_edges == 1) begin
      engines_reset();
      reset_now = 1;
    end
    if (!rst_n && core_low_edges == 4) begin
      engines_reset();
      model.reset();
      m_waiting = '0;
      cmpl_waiting = 0;
      core_checks = 1;
      reset_now = 1;
    end

    // streams into the block
    for (int n = 0; n < NUM_TILES; n++) begin
      holding = s_tvalid[n] && !(core_checks && s_tready[n]) && !reset_now;
      if (!holding) begin
        if (engine[n].available(cycle) && engine[n].offer_now()) begin
          beat = engine[n].current_beat();
          s_tvalid[n] <= 1'b1;
          s_tdata[n] <= beat.data;
          s_tkeep[n] <= beat.keep;
          s_tlast[n] <= beat.last;
          s_tid[n] <= beat.tid;
        end else begin
          s_tvalid[n] <= 1'b0;
        end
      end
      m_tready[n] <= engine[n].ready(cycle) && (!whole_hops || head_written(n));
    end

    // descriptors and completions
    holding = desc_valid && !(core_checks && desc_ready) && !reset_now;
    if (!holding) begin
      if (post_queue.size() != 0 && !model.chain_ambiguous(post_queue[0].chain)) begin
        desc_valid <= 1'b1;
        desc_data <= post_queue[0].pack();
      end else begin
        desc_valid <= 1'b0;
      end
    end
    cmpl_ready <= !cmpl_ready_low && (cmpl_ready_percent >= 100 || drive_random.percent(cmpl_ready_percent));

    for (int w = 0; w < BYPASS_BITS / 32; w++) begin
      bypass_next[32*w +: 32] = drive_random.next();
    end
    byp_in <= bypass_next;

    generator_step();
    window_step();

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end

    // A hang ends the run here rather than at the watchdog, which is long.
    if (!core_checks || !core_live() || (s_tvalid & s_tready) != '0 || (m_tvalid & m_tready) != '0
        || (desc_valid && desc_ready) || (cmpl_valid && cmpl_ready) || bench_idle()) begin
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("no stream, descriptor or completion moved for %0d cycles with traffic pending", PROGRESS_LIMIT));
      dump_pending();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ring clock: reset edges and response packets
  always @(posedge ring_clk) begin : ring_side
    bit window;

    ring_edge++;
    if (!ring_rst_n) begin
      if (ring_high_edges != 0) begin
        ring_low_edges = 0;
        ring_high_edges = 0;
      end
      ring_low_edges++;
    end else if (ring_high_edges < 1000000) begin
      ring_high_edges++;
    end
    window = ring_low_edges >= 4 && (!ring_rst_n || ring_high_edges <= 3);
    if (ring_rst_n && ring_high_edges == 1) begin
      ring_e0_edge = ring_edge;
    end

    // the request in flight is lost with the ring reset
    if (!ring_rst_n && ring_low_edges == 4) begin
      ring_checks = 1;
      ring_have_header = 0;
      ring_waiting = 0;
    end

    if (ring_checks) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (window && ring_out_valid) begin
        fail($sformatf("ring_out_valid high at ring reset edge %s%0d",
                       ring_rst_n ? "E" : "F", ring_rst_n ? ring_high_edges - 1 : ring_low_edges - 1));
      end else if (ring_out_valid) begin
        if ($isunknown(ring_out_data)) begin
          fail("ring_out_data unknown while ring_out_valid is high");
        end
        if (!ring_have_header) begin
          ring_have_header = 1;
          ring_header = ring_out_data;
          ring_header_edge = ring_edge;
        end else begin
          ring_have_header = 0;
          if (!ring_waiting) begin
            fail($sformatf("ring packet %04h %04h with no request outstanding", ring_header, ring_out_data));
          end else begin
            ring_packets.push_back('{ring_header, ring_out_data, ring_header_edge});
          end
        end
      end else if (ring_have_header) begin
        ring_have_header = 0;
        fail($sformatf("ring header flit %04h without its data flit", ring_header));
      end
    end
  end

  // waiting

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_core_live();
    while (!core_live()) begin
      @(negedge core_clk);
    end
  endtask

  // the ring side sees the end of a core reset through its synchronizer
  task automatic wait_core_registers();
    wait_core_live();
    ring_cycles(4);
  endtask

  task automatic wait_taken(chain_job job, int limit);
    int waited;
    waited = 0;
    while (!job.taken) begin
      if (waited == limit) begin
        fail($sformatf("descriptor for %s not taken within %0d cycles", job.describe(), limit));
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  // the hop at the head of a port has been emitted in full some cycles ago
  function automatic bit head_written(int port);
    hop_ref head;
    if (model.consumer_queue[port].size() == 0) begin
      return 1;
    end
    head = model.consumer_queue[port][0];
    return head.job.emit_end_cycle[head.hop] >= 0 && cycle >= head.job.emit_end_cycle[head.hop] + WRITTEN_DELAY;
  endfunction

  function automatic bit bench_idle();
    if (post_queue.size() != 0 || desc_valid || !model.idle()) begin
      return 0;
    end
    for (int n = 0; n < NUM_TILES; n++) begin
      if (engine[n].has_work() || s_tvalid[n]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void dump_pending();
    hop_ref head;
    emit_entry entry;
    for (int n = 0; n < NUM_TILES; n++) begin
      if (model.consumer_queue[n].size() != 0) begin
        head = model.consumer_queue[n][0];
        $display("  port %0d waits for %s hop %0d beat %0d of %0d (%0d hops queued)", n, head.job.describe(),
                 head.hop, head.next, head.job.deliver_length[head.hop], model.consumer_queue[n].size());
      end
      entry = engine[n].head();
      if (entry != null) begin
        $display("  engine %0d emits %s hop %0d beat %0d of %0d (%0d jobs queued)", n, entry.job.describe(),
                 entry.hop, entry.next, entry.job.emit_length[entry.hop], engine[n].queue.size());
      end
    end
    foreach (model.pending[i]) begin
      $display("  completion pending: chain %0d tag %08h status %0d", model.pending[i].chain,
               model.pending[i].tag, model.pending[i].status);
    end
    $display("  %0d descriptors waiting to be posted, %0d outstanding", post_queue.size(), model.outstanding());
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      if (waited == limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        dump_pending();
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic post(chain_job job);
    post_queue.push_back(job);
  endtask

  task automatic expect_status(chain_job job, int status);
    int seen;
    if (!job.taken) begin
      return;
    end
    seen = job.accepted ? -1 : job.status;
    if (status < 0 && !job.accepted) begin
      fail($sformatf("model rejected %s with status %0d, the test expects it accepted", job.describe(), job.status));
    end
    if (status >= 0 && seen != status) begin
      fail($sformatf("model gives %s status %0d, the test expects %0d", job.describe(), seen, status));
    end
  endtask

  task automatic core_reset_pulse(int low_cycles);
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  // ring accesses

  function automatic string access_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic logic [RING_BITS-1:0] ring_request(bit write, int node, int address);
    ring_header_t header;
    header.response = 1'b0;
    header.write = write;
    header.node = 4'(node);
    header.address = 8'(address);
    header.status = 2'd0;
    return header;
  endfunction

  task automatic ring_send(logic [RING_BITS-1:0] header, logic [RING_BITS-1:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    ring_request_edge = ring_edge + 1;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait(output bit answered, output ring_packet_t packet, input int limit);
    answered = 0;
    for (int i = 0; i < limit; i++) begin
      if (ring_packets.size() != 0) begin
        packet = ring_packets.pop_front();
        answered = 1;
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  function automatic void check_response(logic [RING_BITS-1:0] request, ring_packet_t packet, string what);
    ring_header_t sent;
    ring_header_t seen;
    sent = request;
    seen = packet.header;
    if (sent.node > 8) begin
      if (packet.header !== request) begin
        fail($sformatf("%s: request for node %0d came back as %04h, sent %04h", what, sent.node, packet.header, request));
      end
      return;
    end
    if (!seen.response || seen.write !== sent.write || seen.node !== sent.node || seen.address !== sent.address) begin
      fail($sformatf("%s: response header %04h does not match request %04h", what, packet.header, request));
    end
  endfunction

  task automatic ring_access(input bit write, input int node, input int address, input logic [RING_BITS-1:0] value,
                             output int status, output logic [RING_BITS-1:0] data, output bit answered);
    logic [RING_BITS-1:0] request;
    ring_packet_t packet;
    string what;
    what = $sformatf("ring %s node %0d address %02h", access_name(write), node, address);
    request = ring_request(write, node, address);
    ring_packets.delete();
    ring_waiting = 1;
    ring_send(request, value);
    ring_wait(answered, packet, RING_TIMEOUT);
    status = -1;
    data = '0;
    if (!answered) begin
      ring_waiting = 0;
      fail($sformatf("%s: no response", what));
      return;
    end
    // let a second packet show up before the next request
    ring_cycles(2);
    ring_waiting = 0;
    if (ring_packets.size() != 0) begin
      fail($sformatf("%s: more than one response", what));
      ring_packets.delete();
    end
    check_response(request, packet, what);
    if (node > 8) begin
      if (packet.data !== value) begin
        fail($sformatf("%s: data flit came back as %04h, sent %04h", what, packet.data, value));
      end
      if (packet.edge_number - ring_request_edge != RING_PASS_CYCLES) begin
        fail($sformatf("%s: passed the ring in %0d cycles, expected %0d", what,
                       packet.edge_number - ring_request_edge, RING_PASS_CYCLES));
      end
    end
    status = int'(packet.header[1:0]);
    data = packet.data;
  endtask

  task automatic ring_expect(bit write, int node, int address, logic [RING_BITS-1:0] value,
                             int expected_status, logic [RING_BITS-1:0] expected_data);
    int status;
    logic [RING_BITS-1:0] data;
    bit answered;
    ring_access(write, node, address, value, status, data, answered);
    if (answered && (status != expected_status || data !== expected_data)) begin
      fail($sformatf("ring %s node %0d address %02h: status %0d data %04h, expected status %0d data %04h",
                     access_name(write), node, address, status, data, expected_status, expected_data));
    end
  endtask

  function automatic bit register_known(int node, int address);
    return address <= (node == NODE_TOP ? REG_COMPLETED : REG_HELD);
  endfunction

  // An unknown address answers with status 2 and data 0, a known one with status 0.
  task automatic ring_expect_known(bit write, int node, int address, logic [RING_BITS-1:0] value);
    int status;
    logic [RING_BITS-1:0] data;
    bit answered;
    ring_access(write, node, address, value, status, data, answered);
    if (!answered) begin
      return;
    end
    if (!register_known(node, address) && (status != RING_STATUS_NO_REGISTER || data !== '0)) begin
      fail($sformatf("ring %s node %0d unknown address %02h: status %0d data %04h",
                     access_name(write), node, address, status, data));
    end
    if (register_known(node, address) && (status != RING_STATUS_OK || (write && data !== value))) begin
      fail($sformatf("ring %s node %0d address %02h: status %0d data %04h",
                     access_name(write), node, address, status, data));
    end
  endtask

  task automatic ring_read(int node, int address, output logic [RING_BITS-1:0] data);
    int status;
    bit answered;
    ring_access(0, node, address, '0, status, data, answered);
    if (answered && status != RING_STATUS_OK) begin
      fail($sformatf("ring read node %0d address %02h: status %0d", node, address, status));
    end
  endtask

  // traffic set-ups

  task automatic engines_defaults();
    for (int n = 0; n < NUM_TILES; n++) begin
      engine[n].valid_percent = 100;
      engine[n].ready_percent = 100;
      engine[n].ready_low = 0;
      engine[n].stall_period = 0;
    end
    cmpl_ready_percent = 100;
    cmpl_ready_low = 0;
    generator_random = 0;
    generator_budget = -1;
    generator_start_delay = 0;
    generator_start_jitter = 0;
    generator_pool = 16'hFFFF;
    partial_last_percent = 0;
    error_percent = 0;
    reject_percent = 0;
    dma_loop_percent = 0;
    chain_shuffle = 0;
    whole_hops = 0;
  endtask

  // every port must move one beat per cycle in the window
  function automatic void check_port_rate(string what);
    for (int n = 0; n < NUM_TILES; n++) begin
      if (window_in[n] * 1000 < longint'(PORT_RATE_PERMILLE) * window_length) begin
        fail($sformatf("%s: port %0d took %0d beats in %0d cycles", what, n, window_in[n], window_length));
      end
      if (window_out[n] * 1000 < longint'(PORT_RATE_PERMILLE) * window_length) begin
        fail($sformatf("%s: port %0d delivered %0d beats in %0d cycles", what, n, window_out[n], window_length));
      end
    end
  endfunction

  // each engine feeds the next, so every engine is a first and a last engine
  task automatic ring_groups();
    clear_groups();
    for (int n = 0; n < NUM_TILES; n++) begin
      add_group(1, n, (n + 1) % NUM_TILES, 0, 0);
    end
  endtask

  task automatic run_generator(int jobs, int limit);
    generator_budget = jobs;
    generator_on = 1;
    while (generator_budget != 0) begin
      if (limit == 0) begin
        fail("traffic generator did not post its jobs");
        break;
      end
      @(negedge core_clk);
      limit--;
    end
    generator_on = 0;
  endtask

  task automatic wait_window(int limit);
    int waited;
    waited = 0;
    while (!window_done) begin
      if (waited == limit) begin
        fail("throughput window did not complete");
        dump_pending();
        window_enabled = 0;
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  // tests

  task automatic test_workload();
    longint lowest;
    int length;
    length = window_length;
    void'($value$plusargs("window=%d", length));
    engines_defaults();
    ring_groups();
    chain_shuffle = 1;
    length_min = 128;
    length_max = 128;
    arm_window(length, 256);
    generator_on = 1;
    wait_window(length + 20000);
    generator_on = 0;
    wait_idle(20000);
    report_window("workload");
    lowest = window_min_beats();
    $display("FIGURE min_port_beats_per_kcycle %0d", (lowest * 1000) / window_length);
    check_port_rate("workload");

    // The consumers start late and stay behind their producers, so the single unit that
    // ends each hop is read long after it was reported.
    length_min = 127;
    length_max = 127;
    for (int n = 0; n < NUM_TILES; n++) begin
      engine[n].ready_low = 1;
    end
    arm_window(2000, 256);
    generator_on = 1;
    cycles(LAG_CYCLES);
    for (int n = 0; n < NUM_TILES; n++) begin
      engine[n].ready_low = 0;
    end
    wait_window(30000);
    generator_on = 0;
    wait_idle(20000);
    report_window("lagged");
    lowest = window_min_beats();
    $display("FIGURE lagged_min_port_beats_per_kcycle %0d", (lowest * 1000) / window_length);
    check_port_rate("lagged");
  endtask

  // Jobs of 16 beats need every grant the allocator can give, and 17 beats end in a single
  // unit. With +max_length a third pass mixes lengths from 16 beats up. The test ends with the
  // lone-producer check for jobs of 3, 2 and 1 beats.
  task automatic test_rate();
    int shortest [$];
    int longest [$];
    int mixed;
    string name;
    longint lowest;
    longint accepted;
    longint offered;
    longint ingress;
    shortest = '{17, 16};
    longest = '{17, 16};
    mixed = 0;
    void'($value$plusargs("max_length=%d", mixed));
    if (mixed > 16) begin
      shortest.push_back(16);
      longest.push_back(mixed);
    end
    engines_defaults();
    clear_groups();
    add_group(3, 0, 1, 2, 3);
    add_group(3, 4, 5, 6, 7);
    add_group(1, 3, 0, 0, 0);
    add_group(1, 7, 4, 0, 0);
    chain_shuffle = 1;
    generator_start_delay = STEADY_DELAY;
    stall_check = 1;
    foreach (shortest[i]) begin
      length_min = shortest[i];
      length_max = longest[i];
      name = shortest[i] == longest[i] ? $sformatf("rate%0d", shortest[i]) : "rate_mixed";
      arm_window(2000, 64);
      generator_on = 1;
      wait_window(30000);
      generator_on = 0;
      wait_idle(5000);
      report_window(name);
      lowest = window_min_beats();
      ingress = 1000;
      for (int n = 0; n < NUM_TILES; n++) begin
        accepted = window_in[n];
        offered = window_offered[n];
        if (offered > 0 && (accepted * 1000) / offered < ingress) begin
          ingress = (accepted * 1000) / offered;
        end
        if (source_of[n] >= 0 && window_out[n] + 64 < window_in[source_of[n]]) begin
          fail($sformatf("%s: port %0d delivered %0d beats while engine %0d put in %0d",
                         name, n, window_out[n], source_of[n], window_in[source_of[n]]));
        end
      end
      $display("FIGURE %s_min_port_beats_per_kcycle %0d", name, (lowest * 1000) / window_length);
      $display("FIGURE %s_min_ingress_accept_permille %0d", name, ingress);
      check_port_rate(name);
    end
    stall_check = 0;

    // Each port reads a hop only once all of it is written, so the last units of every hop
    // leave at full rate from a count of two or more. Over the passes every chain id ends
    // at every engine, and every hop of a four-engine chain is covered.
    clear_groups();
    whole_hops = 1;
    for (int pass = 0; pass < NUM_TILES; pass++) begin
      for (int k = 0; k < NUM_CHAINS; k++) begin
        int first;
        first = (k + pass) % NUM_TILES;
        post(new_job(k, 3, first, (first + 3) % NUM_TILES, (first + 6) % NUM_TILES, (first + 1) % NUM_TILES,
                     16 + (5 * k + pass) % 25, 1 + (3 * k + pass) % 32));
      end
      wait_idle(5000);
    end
    whole_hops = 0;

    // Lone producer. Jobs of one beat run on their own (tb/runs_extra.txt): after earlier traffic
    // the tile drains them faster than the 16 chain ids can be posted again, and the producer idles.
    lone_producer(3);
    lone_producer(2);
  endtask

  task automatic test_random();
    int jobs;
    jobs = 100;
    length_max = 64;
    void'($value$plusargs("jobs=%d", jobs));
    void'($value$plusargs("max_length=%d", length_max));
    engines_defaults();
    length_min = 1;
    for (int n = 0; n < NUM_TILES; n++) begin
      engine[n].valid_percent = random.range(40, 100);
      engine[n].ready_percent = random.range(30, 100);
    end
    cmpl_ready_percent = random.range(40, 100);
    generator_random = 1;
    partial_last_percent = 40;
    error_percent = 6;
    reject_percent = 8;
    dma_loop_percent = 35;
    generator_start_jitter = 12;
    run_generator(jobs, 200000);
    wait_idle(60000);
  endtask

  task automatic test_format();
    chain_job jobs [$];
    chain_job job;
    logic [RING_BITS-1:0] data;
    engines_defaults();

    // partial beat in mid-stream
    job = new_job(0, 1, 0, 1, -1, -1, 10, 32);
    job.error_hop = 0;
    job.error_beat = 4;
    job.error_keep = 32'h0000_FFFF;
    jobs.push_back(job);
    // unaligned last beat
    jobs.push_back(new_job(1, 1, 0, 2, -1, -1, 37, 16));
    // null TLAST beat
    jobs.push_back(new_job(2, 1, 0, 3, -1, -1, 20, 0));
    // TLAST on beat 31 of a segment, and on the first beat of the next one
    jobs.push_back(new_job(3, 1, 0, 4, -1, -1, 32, 32));
    jobs.push_back(new_job(4, 1, 0, 5, -1, -1, 33, 31));
    // last beat whose TKEEP is not a run from byte 0
    job = new_job(5, 1, 0, 6, -1, -1, 12, 32);
    job.error_hop = 0;
    job.error_beat = 11;
    job.error_keep = 32'h00FF_00FF;
    jobs.push_back(job);
    // one-beat jobs
    jobs.push_back(new_job(6, 1, 0, 7, -1, -1, 1, 0));
    jobs.push_back(new_job(7, 1, 0, 1, -1, -1, 1, 1));
    // TKEEP error in the first hop of a three-engine chain, then the same engines again
    job = new_job(8, 2, 0, 1, 2, -1, 40, 32);
    job.error_hop = 0;
    job.error_beat = 7;
    job.error_keep = 32'h0000_0001;
    jobs.push_back(job);
    jobs.push_back(new_job(9, 2, 0, 1, 2, -1, 40, 32));
    // error in the second hop, emitted by the middle engine
    job = new_job(10, 2, 0, 1, 2, -1, 30, 32);
    job.error_hop = 1;
    job.error_beat = 3;
    job.error_keep = 32'hFFFF_FFFE;
    jobs.push_back(job);
    // bad first beat, and a partial beat that would close a segment
    job = new_job(11, 1, 3, 0, -1, -1, 5, 32);
    job.error_hop = 0;
    job.error_beat = 0;
    job.error_keep = 32'h0000_0000;
    jobs.push_back(job);
    job = new_job(12, 1, 0, 3, -1, -1, 50, 32);
    job.error_hop = 0;
    job.error_beat = 31;
    job.error_keep = 32'h7FFF_FFFF;
    jobs.push_back(job);
    jobs.push_back(new_job(13, 3, 0, 5, 6, 7, 64, 8));

    foreach (jobs[i]) begin
      jobs[i].start_delay = STEADY_DELAY;
      post(jobs[i]);
    end
    wait_idle(20000);
    expect_status(jobs[0], -1);
    if (jobs[0].status != STATUS_STREAM_FORMAT || jobs[8].status != STATUS_STREAM_FORMAT
        || jobs[9].status != STATUS_OK || jobs[1].status != STATUS_OK || jobs[2].status != STATUS_OK) begin
      fail("model predicts the wrong completion status for the format cases");
    end

    // tiles that saw a format error
    ring_read(tile_node(0), REG_STATUS, data);
    if (data[1] !== 1'b1) fail($sformatf("tile 0 STATUS %04h: format error not recorded", data));
    ring_read(tile_node(1), REG_STATUS, data);
    if (data[1] !== 1'b1) fail($sformatf("tile 1 STATUS %04h: format error not recorded", data));
    ring_read(tile_node(3), REG_STATUS, data);
    if (data[1] !== 1'b1) fail($sformatf("tile 3 STATUS %04h: format error not recorded", data));
    for (int t = 4; t < NUM_TILES; t++) begin
      ring_read(tile_node(t), REG_STATUS, data);
      if (data[1] !== 1'b0) fail($sformatf("tile %0d STATUS %04h: format error without a bad stream", t, data));
    end
    ring_expect(1, tile_node(0), REG_STATUS, 16'h0002, RING_STATUS_OK, 16'h0002);
    ring_read(tile_node(0), REG_STATUS, data);
    if (data[1] !== 1'b0) fail($sformatf("tile 0 STATUS %04h after write one to clear", data));

    // the engines still work after the errors
    jobs.delete();
    jobs.push_back(new_job(14, 2, 0, 1, 2, -1, 24, 5));
    jobs.push_back(new_job(15, 1, 3, 0, -1, -1, 24, 32));
    foreach (jobs[i]) begin
      post(jobs[i]);
    end
    wait_idle(5000);
  endtask

  task automatic test_descriptors();
    chain_job held;
    chain_job job;
    chain_job table_jobs [$];
    chain_job waiting;
    chain_job checks [$];
    int expected [$];
    logic [RING_BITS-1:0] data;
    engines_defaults();

    // rejection rules, first match wins
    held = new_job(2, 1, 1, 2, -1, -1, 24, 32);
    held.hold = 1;
    checks.push_back(held); expected.push_back(-1);
    checks.push_back(new_job(1, 0, 3, 4, -1, -1, 4, 32)); expected.push_back(STATUS_SHORT_CHAIN);
    checks.push_back(new_job(2, 1, 3, 4, -1, -1, 4, 32)); expected.push_back(STATUS_CHAIN_BUSY);
    checks.push_back(new_job(2, 0, 3, 4, -1, -1, 4, 32)); expected.push_back(STATUS_SHORT_CHAIN);
    checks.push_back(new_job(2, 3, 1, 2, 1, 3, 4, 32)); expected.push_back(STATUS_CHAIN_BUSY);
    checks.push_back(new_job(3, 3, 1, 2, 1, 3, 4, 32)); expected.push_back(STATUS_ENGINE_REPEATED);
    checks.push_back(new_job(3, 3, 1, 2, 3, 2, 4, 32)); expected.push_back(STATUS_ENGINE_REPEATED);
    checks.push_back(new_job(3, 2, 4, 4, 5, -1, 4, 32)); expected.push_back(STATUS_ENGINE_REPEATED);
    checks.push_back(new_job(3, 2, 5, 6, 6, -1, 4, 32)); expected.push_back(STATUS_ENGINE_REPEATED);
    // allowed: one engine first and last, a middle engine, DMA at both ends, ignored fields
    checks.push_back(new_job(3, 1, 6, 6, -1, -1, 9, 32)); expected.push_back(-1);
    checks.push_back(new_job(4, 2, 2, 3, 4, -1, 20, 32)); expected.push_back(-1);
    checks.push_back(new_job(5, 2, 0, 6, 0, -1, 17, 3)); expected.push_back(-1);
    checks.push_back(new_job(6, 1, 7, 1, 7, 7, 11, 32)); expected.push_back(-1);
    checks.push_back(new_job(7, 3, 0, 5, 4, 0, 13, 32)); expected.push_back(-1);
    foreach (checks[i]) begin
      checks[i].start_delay = STEADY_DELAY;
      post(checks[i]);
    end
    foreach (checks[i]) begin
      wait_taken(checks[i], 200);
      expect_status(checks[i], expected[i]);
    end
    cycles(100);
    held.hold = 0;
    wait_idle(5000);

    // full chain table: completions waiting count against it
    cmpl_ready_low = 1;
    for (int c = 0; c < 15; c++) begin
      job = new_job(c, 1, c % NUM_TILES, (c + 3) % NUM_TILES, -1, -1, 8, 32);
      job.hold = 1;
      table_jobs.push_back(job);
      post(job);
    end
    job = new_job(15, 0, 1, 2, -1, -1, 4, 32);
    post(job);
    wait_taken(job, 400);
    waiting = new_job(15, 1, 2, 5, -1, -1, 8, 32);
    waiting.hold = 1;
    post(waiting);
    cycles(64);
    if (waiting.taken) fail("descriptor taken with 15 active chains and one completion waiting");
    if (desc_ready !== 1'b0) fail("desc_ready high with 15 active chains and one completion waiting");
    ring_read(NODE_TOP, REG_ACTIVE, data);
    if (data !== 16'h7FFF) fail($sformatf("ACTIVE %04h with chains 0 to 14 active", data));
    cmpl_ready_low = 0;
    wait_taken(waiting, 100);
    expect_status(waiting, -1);
    table_jobs.push_back(waiting);
    cycles(16);
    ring_read(NODE_TOP, REG_ACTIVE, data);
    if (data !== 16'hFFFF) fail($sformatf("ACTIVE %04h with all chains active", data));

    // 16 active chains hold desc_ready low; the busy chain is reported once one ends
    job = new_job(0, 1, 4, 5, -1, -1, 8, 32);
    post(job);
    cycles(64);
    if (job.taken) fail("descriptor taken with 16 active chains");
    if (desc_ready !== 1'b0) fail("desc_ready high with 16 active chains");
    table_jobs[3].hold = 0;
    wait_taken(job, 400);
    expect_status(job, STATUS_CHAIN_BUSY);
    foreach (table_jobs[i]) begin
      table_jobs[i].hold = 0;
    end
    wait_idle(5000);
    ring_read(NODE_TOP, REG_ACTIVE, data);
    if (data !== 16'h0000) fail($sformatf("ACTIVE %04h with no chain active", data));

    // every chain ends at engine 5, which holds TREADY low while the hops queue up
    begin
      int others [7];
      others = '{0, 1, 2, 3, 4, 6, 7};
      table_jobs.delete();
      engine[5].ready_low = 1;
      for (int c = 0; c < NUM_CHAINS; c++) begin
        int count;
        count = 1 + c % 3;
        job = new_job(c, count, others[c % 7], count == 1 ? 5 : others[(c + 1) % 7],
                      count == 2 ? 5 : others[(c + 2) % 7], 5, 1 + (7 * c) % 40, 1 + (3 * c) % 32);
        table_jobs.push_back(job);
        post(job);
      end
      wait_taken(job, 2000);
      cycles(300);
      engine[5].ready_low = 0;
      engine[5].ready_percent = 60;
      wait_idle(5000);
      foreach (table_jobs[i]) begin
        expect_status(table_jobs[i], -1);
      end
      engine[5].ready_percent = 100;
    end
    ring_expect(0, NODE_TOP, REG_REJECTED, '0, RING_STATUS_OK, 16'(model.rejected));
    ring_expect(0, NODE_TOP, REG_COMPLETED, '0, RING_STATUS_OK, 16'(model.completions_taken));
  endtask

  task automatic test_registers();
    logic [RING_BITS-1:0] scratch [9];
    logic [RING_BITS-1:0] data;
    logic [RING_BITS-1:0] value;
    chain_job jobs [$];
    chain_job job;
    longint beats_before [NUM_TILES];
    longint beats;
    int status;
    bit answered;
    engines_defaults();

    // every register of every node
    for (int node = 0; node <= 8; node++) begin
      ring_expect(0, node, REG_ID, '0, RING_STATUS_OK, 16'(register_id(node)));
      ring_expect(1, node, REG_ID, 16'h5A5A, RING_STATUS_OK, 16'h5A5A);
      ring_expect(0, node, REG_ID, '0, RING_STATUS_OK, 16'(register_id(node)));
      ring_expect(0, node, REG_SCRATCH, '0, RING_STATUS_OK, 16'h0000);
      value = random.next();
      scratch[node] = value;
      ring_expect(1, node, REG_SCRATCH, value, RING_STATUS_OK, value);
      ring_expect(0, node, node == NODE_TOP ? 8'h06 : 8'h04, '0, RING_STATUS_NO_REGISTER, 16'h0000);
      ring_expect(1, node, 8'hFF, 16'h1234, RING_STATUS_NO_REGISTER, 16'h0000);
    end
    for (int node = 0; node <= 8; node++) begin
      ring_expect(0, node, REG_SCRATCH, '0, RING_STATUS_OK, scratch[node]);
    end

    // addresses one bit away from the registers leave SCRATCH alone
    for (int node = 0; node <= 8; node++) begin
      for (int b = 2; b < 8; b++) begin
        ring_expect_known(1, node, REG_SCRATCH | (1 << b), 16'(random.next()));
        ring_expect_known(0, node, ((node + b) % 4) | (1 << b), '0);
      end
      ring_expect(0, node, REG_SCRATCH, '0, RING_STATUS_OK, scratch[node]);
    end
    ring_expect(0, NODE_TOP, REG_DEPTH, '0, RING_STATUS_OK, 16'(XBAR_FIFO_DEPTH));
    ring_expect(1, NODE_TOP, REG_DEPTH, 16'h00FF, RING_STATUS_OK, 16'h00FF);
    ring_expect(0, NODE_TOP, REG_DEPTH, '0, RING_STATUS_OK, 16'(XBAR_FIFO_DEPTH));
    ring_expect(0, NODE_TOP, REG_ACTIVE, '0, RING_STATUS_OK, 16'h0000);
    ring_expect(0, NODE_TOP, REG_REJECTED, '0, RING_STATUS_OK, 16'h0000);
    ring_expect(0, NODE_TOP, REG_COMPLETED, '0, RING_STATUS_OK, 16'h0000);
    ring_expect(0, NODE_TOP, 8'h80, '0, RING_STATUS_NO_REGISTER, 16'h0000);
    for (int node = 9; node < 16; node++) begin
      ring_access(node % 2, node, random.range(0, 255), 16'(random.next()), status, data, answered);
    end

    // beats for chains that are not active are held and recorded
    for (int n = 0; n < NUM_TILES; n++) begin
      job = new_job(n, 1, n, (n + 1) % NUM_TILES, -1, -1, 4, 32);
      job.preloaded = 1;
      job.prepare();
      engine[n].add(job, 0);
      jobs.push_back(job);
    end
    cycles(100);
    for (int n = 0; n < NUM_TILES; n++) begin
      if (engine[n].beats_in > 2) fail($sformatf("tile %0d took %0d beats for an inactive chain", n, engine[n].beats_in));
    end
    for (int t = 0; t < NUM_TILES; t++) begin
      ring_read(tile_node(t), REG_STATUS, data);
      if (data !== 16'h0001) fail($sformatf("tile %0d STATUS %04h with a beat held", t, data));
    end
    ring_expect(1, tile_node(0), REG_STATUS, 16'h0002, RING_STATUS_OK, 16'h0002);
    // one rejection and the eight held chains, then the counters
    job = new_job(9, 0, 1, 2, -1, -1, 4, 32);
    post(job);
    foreach (jobs[i]) begin
      post(jobs[i]);
    end
    wait_idle(5000);
    for (int t = 0; t < NUM_TILES; t++) begin
      ring_read(tile_node(t), REG_STATUS, data);
      if (data !== 16'h0001) fail($sformatf("tile %0d STATUS %04h before clearing", t, data));
      ring_expect(1, tile_node(t), REG_STATUS, 16'h0001, RING_STATUS_OK, 16'h0001);
      ring_expect(0, tile_node(t), REG_STATUS, '0, RING_STATUS_OK, 16'h0000);
      ring_read(tile_node(t), REG_HELD, data);
      if (data < 4 || data > 6) fail($sformatf("tile %0d HELD %0d while idle", t, data));
      ring_expect(1, tile_node(t), REG_HELD, 16'h0F0F, RING_STATUS_OK, 16'h0F0F);
    end
    ring_expect(0, NODE_TOP, REG_REJECTED, '0, RING_STATUS_OK, 16'h0001);
    ring_expect(0, NODE_TOP, REG_COMPLETED, '0, RING_STATUS_OK, 16'h0009);
    ring_expect(1, NODE_TOP, REG_COMPLETED, 16'h0000, RING_STATUS_OK, 16'h0000);
    ring_expect(1, NODE_TOP, REG_REJECTED, 16'h0000, RING_STATUS_OK, 16'h0000);
    ring_expect(0, NODE_TOP, REG_COMPLETED, '0, RING_STATUS_OK, 16'h0009);

    // beats held for a chain whose hop has ended, or that names the engine only as consumer
    job = new_job(10, 2, 2, 3, 4, -1, 6, 32);
    engine[4].ready_low = 1;
    post(job);
    jobs.delete();
    jobs.push_back(job);
    job = new_job(11, 1, 6, 5, -1, -1, 6, 32);
    job.hold = 1;
    post(job);
    jobs.push_back(job);
    while (!jobs[0].hop_done[0] || engine[2].has_work()) begin
      cycles(1);
    end
    beats_before[2] = engine[2].beats_in;
    beats_before[5] = engine[5].beats_in;
    job = new_job(10, 1, 2, 5, -1, -1, 5, 32);
    job.preloaded = 1;
    job.prepare();
    engine[2].add(job, 0);
    jobs.push_back(job);
    job = new_job(11, 1, 5, 7, -1, -1, 5, 32);
    job.preloaded = 1;
    job.prepare();
    engine[5].add(job, 0);
    jobs.push_back(job);
    cycles(100);
    beats = engine[2].beats_in - beats_before[2];
    if (beats > 2) fail($sformatf("tile 2 took %0d beats of chain 10 after its hop ended", beats));
    beats = engine[5].beats_in - beats_before[5];
    if (beats > 2) fail($sformatf("tile 5 took %0d beats of chain 11, which it only consumes", beats));
    ring_read(tile_node(2), REG_STATUS, data);
    if (data !== 16'h0001) fail($sformatf("tile 2 STATUS %04h with a beat held after its hop ended", data));
    ring_read(tile_node(5), REG_STATUS, data);
    if (data !== 16'h0001) fail($sformatf("tile 5 STATUS %04h with a beat held for a chain it only consumes", data));
    engine[4].ready_low = 0;
    jobs[1].hold = 0;
    while (model.active[10] != null || model.active[11] != null) begin
      cycles(1);
    end
    post(jobs[2]);
    post(jobs[3]);
    wait_idle(5000);
    ring_expect(1, tile_node(2), REG_STATUS, 16'h0001, RING_STATUS_OK, 16'h0001);
    ring_expect(1, tile_node(5), REG_STATUS, 16'h0001, RING_STATUS_OK, 16'h0001);
    ring_expect(0, tile_node(2), REG_STATUS, '0, RING_STATUS_OK, 16'h0000);

    // every chain id held after its own TLAST
    // Each engine has one chain of a pass, so that a beat taken for one id cannot wait
    // behind the held beats of another id at the same port.
    for (int pass = 0; pass < 2; pass++) begin
      jobs.delete();
      for (int t = 0; t < NUM_TILES; t++) begin
        engine[t].ready_low = 1;
        job = new_job(NUM_TILES * pass + t, 1, t, (t + 1 + pass) % NUM_TILES, -1, -1, 6, 32);
        post(job);
        jobs.push_back(job);
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        while (jobs[t].emit_end_cycle[0] < 0) begin
          cycles(1);
        end
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        job = new_job(NUM_TILES * pass + t, 1, t, (t + 3 + pass) % NUM_TILES, -1, -1, 5, 1 + 4 * t);
        job.preloaded = 1;
        job.prepare();
        beats_before[t] = engine[t].beats_in;
        engine[t].add(job, 0);
        jobs.push_back(job);
      end
      cycles(100);
      for (int t = 0; t < NUM_TILES; t++) begin
        beats = engine[t].beats_in - beats_before[t];
        if (beats > 2) begin
          fail($sformatf("tile %0d took %0d beats of chain %0d after its hop's TLAST", t, beats, jobs[t].chain));
        end
        engine[t].ready_low = 0;
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        while (model.active[jobs[t].chain] != null) begin
          cycles(1);
        end
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        post(jobs[NUM_TILES + t]);
      end
      wait_idle(5000);
    end
    for (int t = 0; t < NUM_TILES; t++) begin
      ring_read(tile_node(t), REG_STATUS, data);
      if (data !== 16'h0001) fail($sformatf("tile %0d STATUS %04h with beats held after their TLAST", t, data));
      ring_expect(1, tile_node(t), REG_STATUS, 16'h0001, RING_STATUS_OK, 16'h0001);
    end

    // segments held while the consumer stalls
    job = new_job(3, 1, 0, 3, -1, -1, 320, 32);
    engine[3].ready_low = 1;
    post(job);
    cycles(500);
    if (engine[0].has_work()) fail("engine 0 could not place 320 beats with its consumer stalled");
    // The stalled consumer's credits let fewer units out than a segment holds, so all ten
    // segments still count, on top of the four to six spare ones.
    ring_read(tile_node(0), REG_HELD, data);
    if (data < 14 || data > 16) fail($sformatf("tile 0 HELD %0d with ten segments written and unread", data));
    ring_expect(0, NODE_TOP, REG_ACTIVE, '0, RING_STATUS_OK, 16'h0008);
    engine[3].ready_low = 0;
    wait_idle(5000);
    ring_read(tile_node(0), REG_HELD, data);
    if (data < 4 || data > 6) fail($sformatf("tile 0 HELD %0d after the job drained", data));
    ring_expect(0, NODE_TOP, REG_ACTIVE, '0, RING_STATUS_OK, 16'h0000);
    for (int node = 0; node <= 8; node++) begin
      ring_expect(0, node, REG_SCRATCH, '0, RING_STATUS_OK, scratch[node]);
    end
  endtask

  // A ring access that meets a core reset returns status 1, or status 0 with the
  // value from before the reset; a write is never done after the reset.
  task automatic ring_core_reset_sweep(int node, int steps, int stride);
    logic [RING_BITS-1:0] value;
    logic [RING_BITS-1:0] written;
    logic [RING_BITS-1:0] request;
    ring_packet_t packet;
    bit answered;
    bit write;
    string what;
    for (int i = 0; i < steps; i++) begin
      write = i % 2;
      what = $sformatf("node %0d SCRATCH %s across a core reset %0d cycles after the request",
                       node, access_name(write), i * stride);
      value = 16'(random.range(1, 16'hFFFF));
      written = ~value;
      ring_expect(1, node, REG_SCRATCH, value, RING_STATUS_OK, value);
      request = ring_request(write, node, REG_SCRATCH);
      ring_packets.delete();
      ring_waiting = 1;
      fork
        ring_send(request, write ? written : 16'h0000);
        begin
          @(negedge ring_clk);
          @(posedge ring_clk);
          repeat (i * stride + 1) @(negedge core_clk);
          rst_n = 1'b0;
          repeat (reset_cycles) @(negedge core_clk);
          rst_n = 1'b1;
        end
      join
      ring_wait(answered, packet, RING_TIMEOUT);
      ring_waiting = 0;
      if (!answered) begin
        fail($sformatf("%s: no response", what));
      end else begin
        check_response(request, packet, what);
        if (packet.header[1:0] != RING_STATUS_OK && packet.header[1:0] != RING_STATUS_CORE_RESET) begin
          fail($sformatf("%s: status %0d", what, packet.header[1:0]));
        end else if (write && packet.data !== written) begin
          fail($sformatf("%s: status %0d with data %04h, written %04h", what, packet.header[1:0], packet.data, written));
        end else if (!write && packet.header[1:0] == RING_STATUS_OK && packet.data !== value) begin
          fail($sformatf("%s: status 0 with %04h, old value %04h", what, packet.data, value));
        end else if (!write && packet.header[1:0] == RING_STATUS_CORE_RESET && packet.data !== '0) begin
          fail($sformatf("%s: status 1 with data %04h", what, packet.data));
        end
      end
      wait_core_registers();
      ring_expect(0, node, REG_SCRATCH, '0, RING_STATUS_OK, 16'h0000);
    end
  endtask

  task automatic test_core_reset();
    chain_job jobs [$];
    chain_job job;
    engines_defaults();

    ring_core_reset_sweep(NODE_TOP, 16, 6);
    ring_core_reset_sweep(tile_node(0), 8, 12);

    // ring accesses while the core is held in reset
    @(negedge core_clk);
    rst_n = 1'b0;
    ring_cycles(6);
    for (int k = 0; k < 3; k++) begin
      int node;
      node = k == 0 ? NODE_TOP : (k == 1 ? tile_node(0) : tile_node(7));
      ring_expect(0, node, REG_ID, '0, RING_STATUS_OK, 16'(register_id(node)));
      ring_expect(0, node, REG_SCRATCH, '0, RING_STATUS_CORE_RESET, 16'h0000);
      ring_expect(1, node, REG_SCRATCH, 16'hBEEF, RING_STATUS_CORE_RESET, 16'hBEEF);
      if (node == NODE_TOP) begin
        ring_expect(0, node, REG_ACTIVE, '0, RING_STATUS_CORE_RESET, 16'h0000);
      end else begin
        ring_expect(1, node, REG_STATUS, 16'h0003, RING_STATUS_CORE_RESET, 16'h0003);
      end
    end
    @(negedge core_clk);
    rst_n = 1'b1;
    wait_core_registers();
    for (int k = 0; k < 3; k++) begin
      int node;
      node = k == 0 ? NODE_TOP : (k == 1 ? tile_node(0) : tile_node(7));
      ring_expect(0, node, REG_SCRATCH, '0, RING_STATUS_OK, 16'h0000);
    end

    // reset in mid-traffic
    ring_groups();
    length_min = 20;
    length_max = 90;
    partial_last_percent = 30;
    for (int round = 0; round < 2; round++) begin
      generator_on = 1;
      cycles(round == 0 ? 700 : 455);
      generator_on = 0;
      @(negedge core_clk);
      rst_n = 1'b0;
      while (rst_n || core_high_edges != 0 || core_low_edges < 6) begin
        @(negedge core_clk);
      end
      // offered from mid-reset, so the first edge that may take them is E3
      jobs.delete();
      for (int n = 0; n < NUM_TILES; n++) begin
        job = new_job(n, 1, n, (n + 1) % NUM_TILES, -1, -1, 24 + n, 32);
        job.preloaded = 1;
        job.prepare();
        engine[n].add(job, 0);
        jobs.push_back(job);
        post(job);
      end
      repeat (reset_cycles) @(negedge core_clk);
      rst_n = 1'b1;
      wait_taken(jobs[0], 100);
      if (jobs[0].taken && jobs[0].accept_cycle != core_e0_cycle + 3) begin
        fail($sformatf("descriptor offered through the reset taken at E%0d, expected E3",
                       jobs[0].accept_cycle - core_e0_cycle));
      end
      // the empty register slice takes the first beat before its chain is known
      foreach (jobs[n]) begin
        if (jobs[n].emit_start_cycle[0] != core_e0_cycle + 3) begin
          fail($sformatf("engine %0d beat offered through the reset taken at E%0d, expected E3",
                         n, jobs[n].emit_start_cycle[0] - core_e0_cycle));
        end
      end
      wait_idle(5000);
      ring_expect(0, NODE_TOP, REG_COMPLETED, '0, RING_STATUS_OK, 16'(NUM_TILES));
    end
    generator_on = 1;
    cycles(800);
    generator_on = 0;
    wait_idle(5000);
  endtask

  task automatic test_ring_reset();
    logic [RING_BITS-1:0] scratch [9];
    logic [RING_BITS-1:0] request;
    logic [RING_BITS-1:0] value;
    ring_packet_t packet;
    bit answered;
    int node;
    engines_defaults();
    for (int n = 0; n <= 8; n++) begin
      scratch[n] = '0;
    end

    // traffic runs through every ring reset
    ring_groups();
    length_min = 16;
    length_max = 64;
    generator_on = 1;

    for (int i = 0; i < 12; i++) begin
      node = i % 3 == 0 ? NODE_TOP : tile_node((i * 5) % NUM_TILES);
      value = random.next();
      request = ring_request(1, node, REG_SCRATCH);
      ring_packets.delete();
      ring_waiting = 1;
      fork
        ring_send(request, value);
        begin
          @(negedge ring_clk);
          @(posedge ring_clk);
          repeat (i + 1) @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat (4) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
      // a packet at E1 and E2 is dropped, the request at E3 is served
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_request(1, node, REG_SCRATCH);
      @(negedge ring_clk);
      ring_in_data = 16'hDEAD;
      @(negedge ring_clk);
      ring_packets.delete();
      ring_waiting = 1;
      request = ring_request(0, node, REG_SCRATCH);
      ring_in_data = request;
      ring_request_edge = ring_edge + 1;
      @(negedge ring_clk);
      ring_in_data = '0;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      if (ring_request_edge != ring_e0_edge + 3) begin
        fail($sformatf("testbench sent the first request at E%0d", ring_request_edge - ring_e0_edge));
      end
      ring_wait(answered, packet, RING_TIMEOUT);
      ring_cycles(4);
      ring_waiting = 0;
      if (!answered) begin
        fail($sformatf("request at E3 of a ring reset to node %0d got no response", node));
      end else begin
        check_response(request, packet, "first request after ring reset");
        if (ring_packets.size() != 0) fail("a packet sent before E3 of a ring reset was answered");
        if (packet.header[1:0] != RING_STATUS_OK) fail($sformatf("first read after ring reset: status %0d", packet.header[1:0]));
        if (packet.data !== scratch[node] && packet.data !== value) begin
          fail($sformatf("node %0d SCRATCH %04h after a ring reset during its write of %04h, was %04h",
                         node, packet.data, value, scratch[node]));
        end
      end
      ring_packets.delete();
      value = random.next();
      ring_expect(1, node, REG_SCRATCH, value, RING_STATUS_OK, value);
      scratch[node] = value;
      ring_expect(0, node, REG_SCRATCH, '0, RING_STATUS_OK, value);
      ring_expect(0, node, REG_ID, '0, RING_STATUS_OK, 16'(register_id(node)));
    end
    generator_on = 0;
    ring_cycles(20);
    for (int n = 0; n <= 8; n++) begin
      if (n == NODE_TOP || scratch[n] != '0) begin
        ring_expect(0, n, REG_SCRATCH, '0, RING_STATUS_OK, scratch[n]);
      end
    end
    wait_idle(5000);
  endtask

  task automatic test_alignment();
    engines_defaults();
    ring_groups();
    length_min = 160;
    length_max = 160;
    generator_start_delay = STEADY_DELAY;
    for (int n = 0; n < NUM_TILES; n++) begin
      engine[n].stall_period = 11 + 2 * n;
      engine[n].stall_phase = 3 * n;
    end
    stall_check = 1;
    run_generator(3 * NUM_TILES, 20000);
    wait_idle(10000);

    // three consumers read tile 0 while it writes
    clear_groups();
    add_group(1, 0, 1, 0, 0);
    add_group(1, 0, 2, 0, 0);
    add_group(1, 0, 3, 0, 0);
    length_min = 40;
    length_max = 97;
    run_generator(12, 20000);
    wait_idle(10000);
    stall_check = 0;

    // One- and two-beat hops are written while the consumer reads a long one, so each is
    // complete when it moves up. Over the passes every chain id reaches every consumer.
    for (int pass = 0; pass < 6; pass++) begin
      for (int pair = 0; pair < NUM_TILES / 2; pair++) begin
        for (int i = 0; i < 2; i++) begin
          int consumer;
          int base;
          consumer = pair + 4 * i;
          base = 8 * i + 3 * pass + pair;
          post(new_job(base % NUM_CHAINS, 1, (consumer + 1) % NUM_TILES, consumer, -1, -1, 40 + pass, 32));
          for (int j = 1; j < 4; j++) begin
            post(new_job((base + j) % NUM_CHAINS, 1, (consumer + 1 + j) % NUM_TILES, consumer, -1, -1,
                         1 + (j + pass) % 2, 1 + (5 * j + pass) % 32));
          end
        end
        wait_idle(2000);
      end
    end
  endtask

  // Each tile takes two jobs with its consumers held, which fill all of its 32 segments, so the
  // next round starts again from segment 0. In rounds 0 to 3 the first job ends in segment 29
  // or 30 and the second in segment 31, at positions of both unit parities. In rounds 4 to 7
  // the first job of tile t ends in segment (4 t + round) mod 31, which covers segments 0 to 30,
  // and its TLAST byte count differs from that of the second job, whose TLAST is written before
  // the first job is read. Odd rounds give the second job, and with it segment 31, the even
  // chain id.
  task automatic fill_tiles(int round);
    int first_ends [4];
    int ends [16];
    int first_segments [NUM_TILES];
    int second_segments;
    int first_bytes;
    int length;
    int waited;
    bit busy;
    chain_job jobs [$];
    first_ends = '{2, 29, 12, 31};
    ends = '{2, 31, 12, 9, 30, 27, 0, 29, 6, 3, 28, 1, 14, 19, 24, 15};
    for (int n = 0; n < NUM_TILES; n++) begin
      engine[n].ready_low = 1;
    end
    for (int t = 0; t < NUM_TILES; t++) begin
      if (round < 4) begin
        first_segments[t] = SEGMENTS - 1 - (t + round) % 2;
        first_bytes = 32;
      end else begin
        first_segments[t] = 1 + (4 * t + round) % (SEGMENTS - 1);
        first_bytes = 1 + (5 * t + round + 7) % 31;
      end
      length = 32 * (first_segments[t] - 1) + first_ends[(t + round) % 4] + 1;
      jobs.push_back(new_job(2 * t + round % 2, 1, t, (t + 1 + round % 7) % NUM_TILES, -1, -1, length,
                             first_bytes));
    end
    for (int t = 0; t < NUM_TILES; t++) begin
      second_segments = SEGMENTS - first_segments[t];
      length = 32 * (second_segments - 1) + ends[(2 * round + t) % 16] + 1;
      jobs.push_back(new_job(2 * t + 1 - round % 2, 1, t, (t + 1 + (round + 3) % 7) % NUM_TILES, -1, -1,
                             length, (round + t) % 3 == 0 ? 32 : 1 + (5 * t + round) % 31));
    end
    foreach (jobs[i]) begin
      post(jobs[i]);
    end

    // 32 segments hold both jobs
    waited = 0;
    busy = 1;
    while (busy && waited < 2000) begin
      cycles(1);
      waited++;
      busy = post_queue.size() != 0;
      for (int n = 0; n < NUM_TILES; n++) begin
        busy |= engine[n].has_work();
      end
    end
    for (int n = 0; n < NUM_TILES; n++) begin
      if (engine[n].has_work()) begin
        fail($sformatf("engine %0d could not place two jobs in the 32 segments of its tile", n));
      end
      engine[n].ready_low = 0;
    end
    wait_idle(8000);
  endtask

  task automatic test_deadlock();
    chain_job first;
    chain_job second;
    engines_defaults();
    for (int round = 0; round < 8; round++) begin
      fill_tiles(round);
    end

    // engine 1 is in the middle of chain 0 and starts chain 1; each job fills more than a tile
    first = new_job(0, 2, 0, 1, 2, -1, 1100, 32);
    first.start_delay = 1500;
    second = new_job(1, 1, 1, 2, -1, -1, 1100, 32);
    post(first);
    post(second);
    wait_idle(12000);
    if (second.emit_start_cycle[0] >= 0 && second.emit_start_cycle[0] < first.emit_start_cycle[1]) begin
      fail("engine 1 started chain 1 before chain 0");
    end
  endtask

  // One producer and one consumer, with short jobs back to back, so the producer's tile closes a
  // segment every few beats and needs a new grant just as often.
  task automatic lone_producer(int beats);
    int producer;
    int consumer;
    int jobs;
    int total;
    int limit;
    int saved_min;
    int saved_max;
    string name;
    longint offered_base;
    longint taken_base;
    longint delivered_base;
    longint offered;
    longint first_cycle;
    longint last_in_cycle;
    longint last_out_cycle;
    longint span;
    longint stalled;
    longint gaps;
    producer = 2;
    consumer = 5;
    jobs = 300;
    if (beats < 1) begin
      fail($sformatf("lone_producer needs +beats of 1 or more, got %0d", beats));
      return;
    end
    total = jobs * beats;
    name = $sformatf("lone%0d", beats);

    // The check also runs at the end of other tests, so it sets every generator input it
    // depends on, and puts back the groups, lengths and start delay when it is done.
    wait_idle(5000);
    saved_min = length_min;
    saved_max = length_max;
    engines_defaults();
    clear_groups();
    add_group(1, producer, consumer, 0, 0);
    length_min = beats;
    length_max = beats;
    chain_cursor = 0;
    stall_check = 0;

    // The first beat of a job can move four cycles after its descriptor is taken, the earliest the
    // tile accepts, rather than after the usual eight. With jobs of one or two beats all 16 chain ids
    // are in flight, and the longer wait leaves the producer idle.
    generator_start_delay = 3;

    offered_base = port_offered[producer];
    taken_base = port_in_beats[producer];
    delivered_base = port_out_beats[consumer];
    offered = 0;
    first_cycle = -1;
    last_in_cycle = -1;
    last_out_cycle = -1;
    limit = 8 * total + 5000;

    // producer port as the monitors count it
    fork
      run_generator(jobs, limit);
      for (int waited = 0; waited < limit && last_out_cycle < 0; waited++) begin
        @(negedge core_clk);
        if (first_cycle < 0 && port_offered[producer] != offered_base) begin
          first_cycle = cycle;
        end
        if (last_in_cycle < 0 && port_in_beats[producer] - taken_base == total) begin
          last_in_cycle = cycle;
          offered = port_offered[producer] - offered_base;
        end
        if (port_out_beats[consumer] - delivered_base == total) begin
          last_out_cycle = cycle;
        end
      end
    join
    wait_idle(5000);

    // settings back
    generator_start_delay = 0;
    clear_groups();
    length_min = saved_min;
    length_max = saved_max;

    if (first_cycle < 0 || last_in_cycle < 0 || last_out_cycle < 0) begin
      fail($sformatf("%s: %0d of %0d beats taken from engine %0d and %0d delivered to engine %0d", name,
                     port_in_beats[producer] - taken_base, total, producer,
                     port_out_beats[consumer] - delivered_base, consumer));
      return;
    end

    span = last_in_cycle - first_cycle + 1;
    stalled = offered - total;
    gaps = span - offered;
    $display("FIGURE %s_cycles %0d", name, last_out_cycle - first_cycle + 1);
    $display("FIGURE %s_tready_low_cycles %0d", name, stalled);
    $display("FIGURE %s_tvalid_low_cycles %0d", name, gaps);

    // Without a steady stream from the producer a clean TREADY proves nothing.
    if (gaps != 0) begin
      fail($sformatf("%s: engine %0d left TVALID low in %0d of %0d cycles, so the test did not keep it busy",
                     name, producer, gaps, span));
    end
    if (beats >= 2 && stalled != 0) begin
      fail($sformatf("%s: engine %0d saw TREADY low in %0d of %0d cycles while it offered %0d jobs of %0d beats back to back",
                     name, producer, stalled, span, jobs, beats));
    end

    // One-beat jobs need a segment every cycle, twice the grant rate, so they go at one every two
    // cycles. The 10 cycles on top cover the start, where the first new grant takes about four
    // cycles through the request and grant registers.
    if (beats == 1 && span > 2 * jobs + 10) begin
      fail($sformatf("%s: engine %0d took %0d cycles for %0d one-beat jobs, more than %0d",
                     name, producer, span, jobs, 2 * jobs + 10));
    end
  endtask

  task automatic test_lone_producer();
    int beats;
    beats = 3;
    void'($value$plusargs("beats=%d", beats));
    lone_producer(beats);
  endtask

  // run

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin : ring_reset_release
    ring_cycles(5);
    ring_rst_n = 1'b1;
  end

  initial begin : main
    real low_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random = new(seed);
    drive_random = new(seed + 1000);
    model = new();
    for (int n = 0; n < NUM_TILES; n++) begin
      engine[n] = new(n, seed);
    end
    // each reset spans at least three ring periods
    low_ns = 4.0 * RING_PERIOD_NS;
    reset_cycles = int'(low_ns / period_ns) + 4;
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);

    repeat (reset_cycles) @(negedge core_clk);
    rst_n = 1'b1;
    wait_core_live();
    while (!ring_live()) begin
      @(negedge core_clk);
    end
    cycles(20);
    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "random": test_random();
      "format": test_format();
      "descriptors": test_descriptors();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "alignment": test_alignment();
      "deadlock": test_deadlock();
      "lone_producer": test_lone_producer();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    if (!bench_idle()) begin
      fail("traffic left over at the end of the test");
      dump_pending();
    end
    $display("%0d beats checked, %0d descriptors, %0d completions", model.beats_checked,
             model.descriptors_taken, model.completions_taken);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
