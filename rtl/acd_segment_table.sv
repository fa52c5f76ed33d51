// Segment table, one entry for each of the tile's 32 segments
//
// The ingress opens an entry with the first beat of a segment and closes it with the place
// and byte count of the hop's TLAST beat. The reader looks entries up by chain, hop and
// order within the hop, all entries at once, so the segment number reaches the bank
// addresses in the same cycle and the byte count follows one cycle later. An entry is
// invalidated when its last unit is read.

module acd_segment_table
  import acd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // open from the ingress
  input  logic                  open_valid,
  input  logic [4:0]            open_segment,
  input  logic [3:0]            open_chain,
  input  logic [1:0]            open_hop,
  input  logic [ORDER_BITS-1:0] open_order,

  // close with the TLAST beat
  input  logic                  close_valid,
  input  logic [4:0]            close_segment,
  input  logic [3:0]            close_unit,
  input  logic                  close_single,
  input  logic [5:0]            close_keep,

  // lookup for a unit read
  input  logic                  lookup_valid,
  input  logic [3:0]            lookup_chain,
  input  logic [1:0]            lookup_hop,
  input  logic [ORDER_BITS-1:0] lookup_order,
  input  logic [3:0]            lookup_unit,
  output logic [4:0]            lookup_segment,
  output logic                  lookup_last,
  output logic                  lookup_single,
  output logic [5:0]            last_keep,
  output logic                  released
);

  logic [SEGMENTS-1:0]   valid_q;
  logic [3:0]            chain_q [SEGMENTS];
  logic [1:0]            hop_q [SEGMENTS];
  logic [ORDER_BITS-1:0] order_q [SEGMENTS];
  logic [SEGMENTS-1:0]   last_q;
  logic [3:0]            last_unit_q [SEGMENTS];
  logic [SEGMENTS-1:0]   single_q;
  logic [5:0]            keep_q [SEGMENTS];

  logic [SEGMENTS-1:0] match;
  logic [SEGMENTS-1:0] tlast_here;
  logic [SEGMENTS-1:0] tlast_hit_q;
  logic [SEGMENTS-1:0] release_entry;
  logic                segment_done;

  // compare every entry
  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      match[i] = valid_q[i] & (chain_q[i] == lookup_chain) & (hop_q[i] == lookup_hop)
               & (order_q[i] == lookup_order);
      tlast_here[i] = match[i] & last_q[i] & (last_unit_q[i] == lookup_unit);
    end
  end

  // one-hot to segment number
  always_comb begin
    lookup_segment = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      if (match[i]) begin
        lookup_segment = lookup_segment | 5'(i);
      end
    end
  end

  assign lookup_last = |tlast_here;
  assign lookup_single = |(tlast_here & single_q);

  // byte count in the next cycle
  always_ff @(posedge clk) begin
    tlast_hit_q <= lookup_valid ? tlast_here : '0;
  end

  always_comb begin
    last_keep = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      if (tlast_hit_q[i]) begin
        last_keep = last_keep | keep_q[i];
      end
    end
  end

  // release after the last unit
  assign segment_done = lookup_valid & (&lookup_unit);
  assign release_entry = lookup_valid ? ((segment_done ? match : '0) | tlast_here) : '0;
  assign released = |release_entry;

  // entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < SEGMENTS; i++) begin
      if (reset) begin
        valid_q[i] <= 1'b0;
        last_q[i] <= 1'b0;
      end else if (open_valid && open_segment == 5'(i)) begin
        valid_q[i] <= 1'b1;
        last_q[i] <= close_valid && close_segment == 5'(i);
      end else begin
        if (release_entry[i]) begin
          valid_q[i] <= 1'b0;
        end
        if (close_valid && close_segment == 5'(i)) begin
          last_q[i] <= 1'b1;
        end
      end
      if (open_valid && open_segment == 5'(i)) begin
        chain_q[i] <= open_chain;
        hop_q[i] <= open_hop;
        order_q[i] <= open_order;
      end
      if (close_valid && close_segment == 5'(i)) begin
        last_unit_q[i] <= close_unit;
        single_q[i] <= close_single;
        keep_q[i] <= close_keep;
      end
    end
  end

endmodule
