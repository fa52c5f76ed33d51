// Unit reads for the crossbar
//
// A read issue is captured in the control register and looked up in the segment table in
// the next cycle, which addresses the first beat's bank directly, and the second beat of a
// full unit reads the neighbouring bank one cycle later. Each read registers its bank
// select one-hot, and the bank read mux sits in front of the transmit register, so beat 0
// leaves two cycles after the control register and beat 1 three cycles after it. The tags
// are completed while the data is read, with the TLAST byte count that the table gives
// one cycle late.

module acd_reader
  import acd_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [2:0]                       tile_id,

  // read issue from the credit unit
  input  logic                             read_valid,
  input  logic [$bits(read_issue_t)-1:0]   read_issue,

  // segment table lookup
  output logic                             lookup_valid,
  output logic [3:0]                       lookup_chain,
  output logic [1:0]                       lookup_hop,
  output logic [ORDER_BITS-1:0]            lookup_order,
  output logic [3:0]                       lookup_unit,
  input  logic [4:0]                       lookup_segment,
  input  logic                             lookup_last,
  input  logic                             lookup_single,
  input  logic [5:0]                       last_keep,

  // banks
  output logic [BANKS-1:0]                 bank_read,
  output logic [7:0]                       bank_read_row,
  input  logic [BANKS-1:0][DATA_BITS-1:0]  bank_read_data,

  // crossbar transmit
  output logic                             xbar_tx_valid,
  output logic [DATA_BITS-1:0]             xbar_tx_data,
  output logic [XBAR_TAG_BITS-1:0]         xbar_tx_tag
);

  // Read loop counts, from the top's issue register: 1 cycle to the control register here,
  // then 3 cycles to the second beat in the transmit register (lookup and first bank read,
  // second bank read, transmit register).

  // control register
  read_issue_t issue_q;
  logic        issue_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= read_valid;
    end
    if (read_valid) begin
      issue_q <= read_issue_t'(read_issue);
    end
  end

  assign lookup_valid = issue_valid_q;
  assign lookup_chain = issue_q.chain;
  assign lookup_hop = issue_q.hop;
  assign lookup_order = issue_q.order;
  assign lookup_unit = issue_q.unit;

  // first beat in bank 0 or 2 of the row, second beat beside it one cycle later
  logic        second_valid_q;
  logic        second_pair_q;
  logic [7:0]  second_row_q;
  logic [7:0]  first_row;

  assign first_row = {lookup_segment, issue_q.unit[3:1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid_q <= 1'b0;
    end else begin
      second_valid_q <= issue_valid_q & ~lookup_single;
    end
    if (issue_valid_q) begin
      second_pair_q <= issue_q.unit[0];
      second_row_q <= first_row;
    end
  end

  // this cycle's bank read
  always_comb begin
    bank_read = '0;
    if (second_valid_q) begin
      bank_read[{second_pair_q, 1'b1}] = 1'b1;
    end else if (issue_valid_q) begin
      bank_read[{issue_q.unit[0], 1'b0}] = 1'b1;
    end
  end

  assign bank_read_row = second_valid_q ? second_row_q : first_row;

  // registered one-hot bank select, and the unit's fields for its tags
  logic [BANKS-1:0]     select_q;
  logic                 flight_valid_q;
  logic                 flight_first_q;
  logic [NUM_TILES-1:0] unit_dest_q;
  logic [3:0]           unit_chain_q;
  logic [1:0]           unit_hop_q;
  logic [4:0]           unit_segment_q;
  logic                 unit_last_q;
  logic                 unit_single_q;
  logic                 unit_end_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_q <= '0;
      flight_valid_q <= 1'b0;
      flight_first_q <= 1'b0;
    end else begin
      select_q <= bank_read;
      flight_valid_q <= |bank_read;
      flight_first_q <= issue_valid_q & ~second_valid_q;
    end
    if (issue_valid_q && !second_valid_q) begin
      unit_dest_q <= issue_q.dest;
      unit_chain_q <= issue_q.chain;
      unit_hop_q <= issue_q.hop;
      unit_segment_q <= lookup_segment;
      unit_last_q <= lookup_last;
      unit_single_q <= lookup_single;
      unit_end_q <= &issue_q.unit;
    end
  end

  // tags of the two beats
  xbar_tag_t first_tag;
  xbar_tag_t second_tag;
  xbar_tag_t second_tag_q;

  always_comb begin
    first_tag.dest = unit_dest_q;
    first_tag.chain = unit_chain_q;
    first_tag.hop = unit_hop_q;
    first_tag.last = unit_last_q & unit_single_q;
    first_tag.keep_count = first_tag.last ? last_keep : 6'(KEEP_BITS);
    first_tag.segment_end = first_tag.last;
    first_tag.source_tile = tile_id;
    first_tag.segment = unit_segment_q;

    second_tag = first_tag;
    second_tag.last = unit_last_q & ~unit_single_q;
    second_tag.keep_count = second_tag.last ? last_keep : 6'(KEEP_BITS);
    second_tag.segment_end = second_tag.last | unit_end_q;
  end

  always_ff @(posedge clk) begin
    if (flight_first_q) begin
      second_tag_q <= second_tag;
    end
  end

  // bank read mux at the transmit register
  logic [DATA_BITS-1:0] bank_mux;
  logic                 tx_clk;
  logic                 tx_valid_q;
  logic [DATA_BITS-1:0] tx_data_q;
  xbar_tag_t            tx_tag_q;

  always_comb begin
    bank_mux = '0;
    for (int k = 0; k < BANKS; k++) begin
      bank_mux = bank_mux | (bank_read_data[k] & {DATA_BITS{select_q[k]}});
    end
  end

  acd_clock_gate u_tx_gate (
    .clk      (clk),
    .enable   (flight_valid_q),
    .scan_en  (scan_en),
    .gated_clk(tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_data_q <= bank_mux;
    tx_tag_q <= flight_first_q ? first_tag : second_tag_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= flight_valid_q;
    end
  end

  assign xbar_tx_valid = tx_valid_q & ~reset;
  assign xbar_tx_data = tx_data_q;
  assign xbar_tx_tag = tx_tag_q;

endmodule
