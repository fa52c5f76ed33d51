// Engine stream into the staging banks
//
// Beats leave the port's register slice when their TID names an active chain for this
// producer whose TLAST has not yet been taken, and are given a segment and position on the
// way into a 4-beat skid. From the skid we write in order, up to two beats a cycle into
// banks that the reader leaves free, which catches up a beat that a read delayed, and
// report each unit once it is written, or once it is sure to be written in the next cycle.
// A beat that breaks the TKEEP format is stored as a null TLAST beat, and the rest of its
// job is taken and dropped.

module acd_ingress
  import acd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // engine stream
  input  logic                                  eng_s_tvalid,
  output logic                                  eng_s_tready,
  input  logic [DATA_BITS-1:0]                  eng_s_tdata,
  input  logic [KEEP_BITS-1:0]                  eng_s_tkeep,
  input  logic                                  eng_s_tlast,
  input  logic [TID_BITS-1:0]                   eng_s_tid,

  // chains that name this producer
  input  logic [NUM_CHAINS-1:0]                 producer_map,
  input  logic [2*NUM_CHAINS-1:0]               producer_hop,

  // segment grants
  input  logic                                  grant_valid,
  input  logic [4:0]                            grant_segment,
  output logic                                  segment_request,
  output logic                                  grant_taken,

  // reports to the top
  output logic                                  unit_valid,
  output logic [$bits(unit_report_t)-1:0]       unit,
  output logic                                  error_valid,
  output logic [3:0]                            error_chain,

  // status events
  output logic                                  held_event,
  output logic                                  format_event,

  // segment table
  output logic                                  open_valid,
  output logic [4:0]                            open_segment,
  output logic [3:0]                            open_chain,
  output logic [1:0]                            open_hop,
  output logic [ORDER_BITS-1:0]                 open_order,
  output logic                                  close_valid,
  output logic [4:0]                            close_segment,
  output logic [3:0]                            close_unit,
  output logic                                  close_single,
  output logic [5:0]                            close_keep,

  // banks
  input  logic [BANKS-1:0]                      read_busy,
  output logic [BANKS-1:0]                      bank_write,
  output logic [BANKS-1:0][7:0]                 bank_write_row,
  output logic [BANKS-1:0][DATA_BITS-1:0]       bank_write_data
);

  localparam int BEAT_BITS = TID_BITS + 1 + KEEP_BITS + DATA_BITS;
  localparam int SKID_BEATS = 4;
  localparam int QUEUE_SEGMENTS = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_SEGMENTS);
  localparam int COUNT_BITS = QUEUE_BITS + 1;

  // The tile asks for segments while fewer than four are queued. The first grant after a pop
  // reaches the count about six cycles later, and four segments cover that with jobs of two beats.
  // A pick sees the request of three cycles before, so up to six can be queued.
  localparam int REQUEST_LEVEL = 4;

  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] row;
    logic       last;
    logic [3:0] chain;
    logic [1:0] hop;
  } skid_tag_t;

  // control inputs from the top
  logic [NUM_CHAINS-1:0]   map_q;
  logic [2*NUM_CHAINS-1:0] hop_map_q;
  logic                    grant_valid_q;
  logic [4:0]              grant_segment_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      map_q <= '0;
      grant_valid_q <= 1'b0;
    end else begin
      map_q <= producer_map;
      grant_valid_q <= grant_valid;
    end
    hop_map_q <= producer_hop;
    grant_segment_q <= grant_segment;
  end

  assign grant_taken = grant_valid_q;

  // port register slice
  logic                 slice_valid;
  logic                 slice_ready;
  logic [BEAT_BITS-1:0] slice_data;
  logic [TID_BITS-1:0]  beat_tid;
  logic                 beat_tlast;
  logic [KEEP_BITS-1:0] beat_keep;
  logic [DATA_BITS-1:0] beat_data;

  acd_stream_slice #(
    .WIDTH(BEAT_BITS)
  ) u_slice (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (eng_s_tvalid),
    .in_ready (eng_s_tready),
    .in_data  ({eng_s_tid, eng_s_tlast, eng_s_tkeep, eng_s_tdata}),
    .out_valid(slice_valid),
    .out_ready(slice_ready),
    .out_data (slice_data)
  );

  assign {beat_tid, beat_tlast, beat_keep, beat_data} = slice_data;

  // TKEEP format
  logic                 keep_full;
  logic                 keep_run;
  logic                 format_ok;
  logic [KEEP_BITS:0]   keep_edge;
  logic [5:0]           keep_count;

  assign keep_full = &beat_keep;
  assign keep_run = ~|(beat_keep[KEEP_BITS-1:1] & ~beat_keep[KEEP_BITS-2:0]);
  assign format_ok = beat_tlast ? keep_run : keep_full;

  // byte count of a run of ones from byte 0
  assign keep_edge[0] = ~beat_keep[0];
  assign keep_edge[KEEP_BITS] = beat_keep[KEEP_BITS-1];
  for (genvar i = 1; i < KEEP_BITS; i++) begin : g_keep_edge
    assign keep_edge[i] = beat_keep[i-1] & ~beat_keep[i];
  end

  always_comb begin
    keep_count = '0;
    for (int i = 0; i <= KEEP_BITS; i++) begin
      if (keep_edge[i]) begin
        keep_count = keep_count | 6'(i);
      end
    end
  end

  // job and segment state
  logic                  open_q;
  logic [4:0]            segment_q;
  logic [4:0]            position_q;
  logic [ORDER_BITS-1:0] order_q;
  logic                  in_job_q;
  logic [3:0]            chain_q;
  logic [1:0]            job_hop_q;
  logic                  discard_q;
  logic [NUM_CHAINS-1:0] tlast_taken_q;

  // granted segments
  logic [4:0] queue_q [QUEUE_SEGMENTS];
  logic [QUEUE_BITS-1:0] queue_head_q;
  logic [QUEUE_BITS-1:0] queue_tail_q;
  logic [COUNT_BITS-1:0] queue_count_q;
  logic [COUNT_BITS-1:0] queue_count_next;
  logic       queue_pop;
  logic       segment_request_q;

  // skid
  logic [DATA_BITS-1:0] skid_data [SKID_BEATS];
  skid_tag_t            skid_tag [SKID_BEATS];
  logic [1:0]           skid_head_q;
  logic [1:0]           skid_tail_q;
  logic [2:0]           skid_count_q;

  // accept
  logic                  tid_active;
  logic                  segment_ready;
  logic                  skid_room;
  logic                  store_ready;
  logic                  store;
  logic                  drop;
  logic                  bad;
  logic                  beat_end;
  logic                  job_start;
  logic [4:0]            beat_segment;
  logic [4:0]            beat_position;
  logic [ORDER_BITS-1:0] beat_order;
  logic [3:0]            beat_chain;
  logic [1:0]            beat_hop;
  logic [NUM_CHAINS-1:0] taken_set;

  assign tid_active = map_q[beat_tid] & ~tlast_taken_q[beat_tid];
  assign segment_ready = open_q | (queue_count_q != '0);
  assign skid_room = skid_count_q != 3'(SKID_BEATS);
  assign store_ready = tid_active & segment_ready & skid_room;

  assign slice_ready = discard_q | store_ready;
  assign store = slice_valid & ~discard_q & store_ready;
  assign drop = slice_valid & discard_q;
  assign bad = store & ~format_ok;
  assign beat_end = beat_tlast | ~format_ok;

  assign held_event = slice_valid & ~discard_q & ~tid_active;
  assign format_event = bad;

  // place of the beat
  assign job_start = ~in_job_q;
  assign beat_segment = open_q ? segment_q : queue_q[queue_head_q];
  assign beat_position = open_q ? position_q : '0;
  assign beat_order = open_q ? order_q : (job_start ? '0 : order_q + 1'b1);
  assign beat_chain = job_start ? beat_tid : chain_q;
  assign beat_hop = job_start ? hop_map_q[2*beat_tid +: 2] : job_hop_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      in_job_q <= 1'b0;
      discard_q <= 1'b0;
      tlast_taken_q <= '0;
    end else begin
      if (store) begin
        open_q <= ~beat_end & ~(&beat_position);
        in_job_q <= ~beat_end;
        discard_q <= bad & ~beat_tlast;
      end else if (drop && beat_tlast) begin
        discard_q <= 1'b0;
      end
      tlast_taken_q <= (tlast_taken_q | taken_set) & map_q;
    end
    if (store) begin
      segment_q <= beat_segment;
      position_q <= beat_position + 1'b1;
      order_q <= beat_order;
      chain_q <= beat_chain;
      job_hop_q <= beat_hop;
    end
  end

  always_comb begin
    taken_set = '0;
    taken_set[beat_chain] = store & beat_end;
  end

  // Segment table updates go out one cycle after the beat is taken. A read of the segment
  // can only follow the unit report, which is later still.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      open_valid <= store & ~open_q;
      close_valid <= store & beat_end;
    end
    if (store) begin
      open_segment <= beat_segment;
      open_chain <= beat_chain;
      open_hop <= beat_hop;
      open_order <= beat_order;
      close_segment <= beat_segment;
      close_unit <= beat_position[4:1];
      close_single <= ~beat_position[0];
      close_keep <= format_ok ? keep_count : '0;
    end
  end

  // grant queue
  assign queue_pop = store & ~open_q;
  assign queue_count_next = queue_count_q + COUNT_BITS'(grant_valid_q) - COUNT_BITS'(queue_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
      segment_request_q <= 1'b0;
    end else begin
      if (grant_valid_q) begin
        queue_tail_q <= queue_tail_q + 1'b1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 1'b1;
      end
      queue_count_q <= queue_count_next;
      segment_request_q <= queue_count_next < COUNT_BITS'(REQUEST_LEVEL);
    end
    if (grant_valid_q) begin
      queue_q[queue_tail_q] <= grant_segment_q;
    end
  end

  assign segment_request = segment_request_q & ~reset;

  // skid entries
  skid_tag_t store_tag;

  assign store_tag.bank = beat_position[1:0];
  assign store_tag.row = {beat_segment, beat_position[4:2]};
  assign store_tag.last = beat_end;
  assign store_tag.chain = beat_chain;
  assign store_tag.hop = beat_hop;

  for (genvar e = 0; e < SKID_BEATS; e++) begin : g_skid
    logic                 entry_clk;
    logic [DATA_BITS-1:0] data_q;
    skid_tag_t            tag_q;

    acd_clock_gate u_gate (
      .clk      (clk),
      .enable   (store && skid_tail_q == 2'(e)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= beat_data;
      tag_q <= store_tag;
    end

    assign skid_data[e] = data_q;
    assign skid_tag[e] = tag_q;
  end

  // in-order bank writes, up to two a cycle
  logic [1:0]           first;
  logic [1:0]           second;
  skid_tag_t            first_tag;
  skid_tag_t            second_tag;
  logic                 first_ends_unit;
  logic                 second_ends_unit;
  logic                 first_go;
  logic                 second_go;
  logic                 second_ahead;
  logic [2:0]           written;

  assign first = skid_head_q;
  assign second = skid_head_q + 1'b1;
  assign first_tag = skid_tag[first];
  assign second_tag = skid_tag[second];
  assign first_ends_unit = first_tag.bank[0] | first_tag.last;
  assign second_ends_unit = second_tag.bank[0] | second_tag.last;

  // The second beat waits if it would also end a unit, so that one unit is reported a
  // cycle, or if a new job puts it in the first beat's bank.
  assign first_go = (skid_count_q != '0) & ~read_busy[first_tag.bank];
  assign second_go = first_go & (skid_count_q > 3'd1) & ~read_busy[second_tag.bank]
                   & (first_tag.bank != second_tag.bank) & ~(first_ends_unit & second_ends_unit);
  assign written = 3'(first_go) + 3'(second_go);

  // A second beat that ends its unit in an odd bank and waits only for a read is reported
  // now. Odd banks hold second beats of units, which are never read in two cycles in a row,
  // so the beat is written at the head of the skid in the next cycle, and the unit's first
  // read comes at least four cycles after its report. Without this, a hop of 4n + 2 beats
  // leaves the reader on banks 0 and 1 while the next hop writes its first unit there, and
  // the port loses a cycle.
  assign second_ahead = first_go & (skid_count_q > 3'd1) & read_busy[second_tag.bank]
                      & second_tag.bank[0] & ~first_ends_unit;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank_write
    logic first_here;

    assign first_here = first_tag.bank == 2'(k);
    assign bank_write[k] = (first_go & first_here) | (second_go & second_tag.bank == 2'(k));
    assign bank_write_row[k] = first_here ? first_tag.row : second_tag.row;
    assign bank_write_data[k] = first_here ? skid_data[first] : skid_data[second];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_head_q <= '0;
      skid_tail_q <= '0;
      skid_count_q <= '0;
    end else begin
      skid_head_q <= skid_head_q + written[1:0];
      if (store) begin
        skid_tail_q <= skid_tail_q + 1'b1;
      end
      skid_count_q <= skid_count_q + 3'(store) - written;
    end
  end

  // unit reports
  logic         unit_valid_q;
  unit_report_t unit_q;
  logic         ahead_q;
  logic         first_reports;
  logic         second_reports;

  assign first_reports = first_go & first_ends_unit & ~ahead_q;
  assign second_reports = (second_go & second_ends_unit) | second_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_valid_q <= 1'b0;
      unit_q <= '0;
      ahead_q <= 1'b0;
    end else begin
      unit_valid_q <= first_reports | second_reports;
      ahead_q <= second_ahead;
      if (first_reports) begin
        unit_q <= '{chain: first_tag.chain, hop: first_tag.hop, last: first_tag.last,
                    single: first_tag.last & ~first_tag.bank[0]};
      end else if (second_reports) begin
        unit_q <= '{chain: second_tag.chain, hop: second_tag.hop, last: second_tag.last,
                    single: second_tag.last & ~second_tag.bank[0]};
      end
    end
  end

  assign unit_valid = unit_valid_q & ~reset;
  assign unit = unit_q;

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

  // Check. A unit reported ahead of its second beat has that beat written in the next cycle.
  a_ahead_written : assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_armed !== 1'b1)
      !(ahead_q && !first_go));

  // Check. Grants in flight when the request falls leave at most six segments queued.
  a_queue_room : assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_armed !== 1'b1)
      !(queue_count_next > COUNT_BITS'(REQUEST_LEVEL + 2)));

  // format errors
  logic       error_valid_q;
  logic [3:0] error_chain_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid_q <= 1'b0;
      error_chain_q <= '0;
    end else begin
      error_valid_q <= bad;
      if (bad) begin
        error_chain_q <= beat_chain;
      end
    end
  end

  assign error_valid = error_valid_q & ~reset;
  assign error_chain = error_chain_q;

endmodule
