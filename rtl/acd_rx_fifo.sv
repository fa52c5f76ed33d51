// Credited receive FIFO for the consumer port
//
// Beats from the crossbar are captured in the receive register and written into one of
// 2 x XBAR_FIFO_DEPTH entries. The credit unit never has more than XBAR_FIFO_DEPTH - 1
// units in flight or stored, so the crossbar is never held. Each beat is marked where it
// ends a unit (the second beat, or the TLAST beat), and one credit goes back to the top
// for each unit that leaves.

module acd_rx_fifo
  import acd_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // crossbar receive
  input  logic                         xbar_rx_valid,
  input  logic [DATA_BITS-1:0]         xbar_rx_data,
  input  logic [XBAR_TAG_BITS-1:0]     xbar_rx_tag,

  // head of the FIFO
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [DATA_BITS-1:0]         out_data,
  output logic [3:0]                   out_chain,
  output logic [1:0]                   out_hop,
  output logic                         out_last,
  output logic [5:0]                   out_keep_count,
  output logic                         out_segment_end,
  output logic [2:0]                   out_source_tile,
  output logic [4:0]                   out_segment,

  // credit return
  output logic                         credit
);

  localparam int ENTRIES = 2 * XBAR_FIFO_DEPTH;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  typedef struct packed {
    logic [3:0] chain;
    logic [1:0] hop;
    logic       last;
    logic [5:0] keep_count;
    logic       segment_end;
    logic [2:0] source_tile;
    logic [4:0] segment;
  } beat_tag_t;

  typedef struct packed {
    beat_tag_t beat;
    logic      unit_end;
  } entry_tag_t;

  // Credit loop counts from the crossbar: the receive register, 2 cycles to the pop of a
  // unit's second beat (FIFO write, pop into the egress slice), then 1 cycle to the credit
  // return register.

  // tile receive register, without the destination that brought the beat here
  /* verilator lint_off UNUSEDSIGNAL */
  xbar_tag_t            rx_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 rx_valid_q;
  logic [DATA_BITS-1:0] rx_data_q;
  beat_tag_t            rx_tag_q;
  logic                 rx_clk;

  assign rx_tag = xbar_tag_t'(xbar_rx_tag);

  acd_clock_gate u_rx_gate (
    .clk      (clk),
    .enable   (xbar_rx_valid),
    .scan_en  (scan_en),
    .gated_clk(rx_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= xbar_rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_data_q <= xbar_rx_data;
    rx_tag_q <= '{chain: rx_tag.chain, hop: rx_tag.hop, last: rx_tag.last, keep_count: rx_tag.keep_count,
                  segment_end: rx_tag.segment_end, source_tile: rx_tag.source_tile, segment: rx_tag.segment};
  end

  // unit boundaries: beats of a hop pair up from its first beat
  logic       second_half_q;
  entry_tag_t write_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_half_q <= 1'b0;
    end else if (rx_valid_q) begin
      second_half_q <= ~second_half_q & ~rx_tag_q.last;
    end
  end

  assign write_tag = '{beat: rx_tag_q, unit_end: second_half_q | rx_tag_q.last};

  // storage, with one-hot pointers
  logic [DATA_BITS-1:0]  entry_data [ENTRIES];
  entry_tag_t            entry_tag [ENTRIES];
  logic [ENTRIES-1:0]    write_select_q;
  logic [ENTRIES-1:0]    read_select_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  pop;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 entry_clk;
    logic [DATA_BITS-1:0] data_q;
    entry_tag_t           tag_q;

    acd_clock_gate u_gate (
      .clk      (clk),
      .enable   (rx_valid_q & write_select_q[e]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= rx_data_q;
      tag_q <= write_tag;
    end

    assign entry_data[e] = data_q;
    assign entry_tag[e] = tag_q;
  end

  assign out_valid = count_q != '0;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select_q <= ENTRIES'(1);
      read_select_q <= ENTRIES'(1);
      count_q <= '0;
    end else begin
      if (rx_valid_q) begin
        write_select_q <= {write_select_q[ENTRIES-2:0], write_select_q[ENTRIES-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[ENTRIES-2:0], read_select_q[ENTRIES-1]};
      end
      count_q <= count_q + COUNT_BITS'(rx_valid_q) - COUNT_BITS'(pop);
    end
  end

  // head
  entry_tag_t head_tag;

  always_comb begin
    out_data = '0;
    head_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      out_data = out_data | (entry_data[e] & {DATA_BITS{read_select_q[e]}});
      head_tag = head_tag | (entry_tag[e] & {$bits(entry_tag_t){read_select_q[e]}});
    end
  end

  assign out_chain = head_tag.beat.chain;
  assign out_hop = head_tag.beat.hop;
  assign out_last = head_tag.beat.last;
  assign out_keep_count = head_tag.beat.keep_count;
  assign out_segment_end = head_tag.beat.segment_end;
  assign out_source_tile = head_tag.beat.source_tile;
  assign out_segment = head_tag.beat.segment;

  // The pop is flagged beside the FIFO on the engine side of the tile, and the credit
  // leaves from its own register at the spine edge.
  logic unit_left_q;
  logic credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_left_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      unit_left_q <= pop & head_tag.unit_end;
      credit_q <= unit_left_q;
    end
  end

  assign credit = credit_q & ~reset;

endmodule
