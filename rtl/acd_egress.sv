// Stream to the consumer engine, from the receive FIFO through the port register slice
//
// TID, TKEEP and TLAST are rebuilt from each beat's tag, and TLAST is low while TVALID is.
// When the engine takes a beat, the last beat of a segment frees the segment at the top, and
// the hop's TLAST beat marks the hop done.

module acd_egress
  import acd_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // receive FIFO head
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [3:0]           in_chain,
  input  logic [1:0]           in_hop,
  input  logic                 in_last,
  input  logic [5:0]           in_keep_count,
  input  logic                 in_segment_end,
  input  logic [2:0]           in_source_tile,
  input  logic [4:0]           in_segment,

  // engine stream
  output logic                 eng_m_tvalid,
  input  logic                 eng_m_tready,
  output logic [DATA_BITS-1:0] eng_m_tdata,
  output logic [KEEP_BITS-1:0] eng_m_tkeep,
  output logic                 eng_m_tlast,
  output logic [TID_BITS-1:0]  eng_m_tid,

  // reports to the top
  output logic                 free_valid,
  output logic [$bits(segment_free_t)-1:0] free,
  output logic                 hop_done_valid,
  output logic [3:0]           hop_done_chain,
  output logic [1:0]           hop_done_hop
);

  localparam int SIDE_BITS = 2 + 1 + 3 + 5;
  localparam int BEAT_BITS = TID_BITS + 1 + KEEP_BITS + SIDE_BITS + DATA_BITS;

  // TKEEP from the byte count
  logic [KEEP_BITS-1:0] keep;

  always_comb begin
    for (int i = 0; i < KEEP_BITS; i++) begin
      keep[i] = ~in_last | (in_keep_count > 6'(i));
    end
  end

  // port register slice
  logic                 slice_valid;
  logic [BEAT_BITS-1:0] slice_data;
  logic [1:0]           beat_hop;
  logic                 beat_segment_end;
  logic [2:0]           beat_source_tile;
  logic [4:0]           beat_segment;
  logic                 taken;

  acd_stream_slice #(
    .WIDTH(BEAT_BITS)
  ) u_slice (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  ({in_chain, in_last, keep, in_hop, in_segment_end, in_source_tile, in_segment, in_data}),
    .out_valid(slice_valid),
    .out_ready(eng_m_tready),
    .out_data (slice_data)
  );

  // The slice's data word has no reset, so TLAST is gated with TVALID: it is low, and known, from
  // reset until the first beat.
  logic beat_last;

  assign {eng_m_tid, beat_last, eng_m_tkeep, beat_hop, beat_segment_end, beat_source_tile, beat_segment,
          eng_m_tdata} = slice_data;
  assign eng_m_tlast = beat_last & slice_valid;
  assign eng_m_tvalid = slice_valid;
  assign taken = slice_valid & eng_m_tready;

  // segment free and hop done
  logic          free_valid_q;
  segment_free_t free_q;
  logic          hop_done_valid_q;
  logic [3:0]    hop_done_chain_q;
  logic [1:0]    hop_done_hop_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid_q <= 1'b0;
      free_q <= '0;
      hop_done_valid_q <= 1'b0;
      hop_done_chain_q <= '0;
      hop_done_hop_q <= '0;
    end else begin
      free_valid_q <= taken & beat_segment_end;
      hop_done_valid_q <= taken & eng_m_tlast;
      if (taken && beat_segment_end) begin
        free_q <= '{source_tile: beat_source_tile, segment: beat_segment};
      end
      if (taken && eng_m_tlast) begin
        hop_done_chain_q <= eng_m_tid;
        hop_done_hop_q <= beat_hop;
      end
    end
  end

  assign free_valid = free_valid_q & ~reset;
  assign free = free_q;
  assign hop_done_valid = hop_done_valid_q & ~reset;
  assign hop_done_chain = hop_done_chain_q;
  assign hop_done_hop = hop_done_hop_q;

endmodule
