// Staging tile: one engine's stream ports, four staging banks and the crossbar ports
//
// The engine's output stream is written into 1 KB segments granted by the top, and each
// 64-byte unit is reported once written. Reads issued by the top leave on the crossbar at
// a fixed latency, since a read always takes its bank. Beats for this tile's consumer port
// pass through the credited receive FIFO to the engine, and a ring node serves the tile's
// registers.

module acd_tile
  import acd_pkg::*;
(
  // clocks, resets and test
  input  logic                         core_clk,
  input  logic                         ring_clk,
  input  logic                         rst_n,
  input  logic                         ring_rst_n,
  input  logic                         scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]  scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]  scan_out,
  input  logic [2:0]                   tile_id,

  // engine output stream into the tile
  input  logic                         eng_s_tvalid,
  output logic                         eng_s_tready,
  input  logic [DATA_BITS-1:0]         eng_s_tdata,
  input  logic [KEEP_BITS-1:0]         eng_s_tkeep,
  input  logic                         eng_s_tlast,
  input  logic [TID_BITS-1:0]          eng_s_tid,

  // stream to the engine input
  output logic                         eng_m_tvalid,
  input  logic                         eng_m_tready,
  output logic [DATA_BITS-1:0]         eng_m_tdata,
  output logic [KEEP_BITS-1:0]         eng_m_tkeep,
  output logic                         eng_m_tlast,
  output logic [TID_BITS-1:0]          eng_m_tid,

  // allocator and credit unit
  input  logic [NUM_CHAINS-1:0]        ctl_producer_map,
  input  logic [2*NUM_CHAINS-1:0]      ctl_producer_hop,
  input  logic                         ctl_grant_valid,
  input  logic [4:0]                   ctl_grant_segment,
  output logic                         ctl_segment_request,
  output logic                         ctl_unit_valid,
  output logic [$bits(unit_report_t)-1:0] ctl_unit,
  input  logic                         ctl_read_valid,
  input  logic [$bits(read_issue_t)-1:0] ctl_read,
  output logic                         ctl_credit,
  output logic                         ctl_free_valid,
  output logic [$bits(segment_free_t)-1:0] ctl_free,
  output logic                         ctl_hop_done_valid,
  output logic [3:0]                   ctl_hop_done_chain,
  output logic [1:0]                   ctl_hop_done_hop,
  output logic                         ctl_error_valid,
  output logic [3:0]                   ctl_error_chain,

  // crossbar
  output logic                         xbar_tx_valid,
  output logic [DATA_BITS-1:0]         xbar_tx_data,
  output logic [XBAR_TAG_BITS-1:0]     xbar_tx_tag,
  input  logic                         xbar_rx_valid,
  input  logic [DATA_BITS-1:0]         xbar_rx_data,
  input  logic [XBAR_TAG_BITS-1:0]     xbar_rx_tag,

  // register ring
  input  logic                         ring_in_valid,
  input  logic [RING_BITS-1:0]         ring_in_data,
  output logic                         ring_out_valid,
  output logic [RING_BITS-1:0]         ring_out_data
);

  // Scan chains are stitched after placement, so the RTL leaves scan_in open and ties the outputs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_SCAN_CHAINS-1:0] scan_in_open;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_open = scan_in;
  assign scan_out = '0;

  // resets: one register at the top and two here
  /* verilator lint_off PINCONNECTEMPTY */
  logic core_reset;
  logic ring_reset;

  acd_reset_pipe #(
    .STAGES(2)
  ) u_core_reset (
    .clk       (core_clk),
    .reset_n_in(rst_n),
    .reset_n   (),
    .reset     (core_reset)
  );

  acd_reset_pipe #(
    .STAGES(2)
  ) u_ring_reset (
    .clk       (ring_clk),
    .reset_n_in(ring_rst_n),
    .reset_n   (),
    .reset     (ring_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ingress
  logic                             open_valid;
  logic [4:0]                       open_segment;
  logic [3:0]                       open_chain;
  logic [1:0]                       open_hop;
  logic [ORDER_BITS-1:0]            open_order;
  logic                             close_valid;
  logic [4:0]                       close_segment;
  logic [3:0]                       close_unit;
  logic                             close_single;
  logic [5:0]                       close_keep;
  logic [BANKS-1:0]                 bank_read;
  logic [7:0]                       bank_read_row;
  logic [BANKS-1:0][DATA_BITS-1:0]  bank_read_data;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][7:0]            bank_write_row;
  logic [BANKS-1:0][DATA_BITS-1:0]  bank_write_data;
  logic                             held_event;
  logic                             format_event;
  logic                             grant_event;
  logic                             release_event;

  acd_ingress u_ingress (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .eng_s_tvalid   (eng_s_tvalid),
    .eng_s_tready   (eng_s_tready),
    .eng_s_tdata    (eng_s_tdata),
    .eng_s_tkeep    (eng_s_tkeep),
    .eng_s_tlast    (eng_s_tlast),
    .eng_s_tid      (eng_s_tid),
    .producer_map   (ctl_producer_map),
    .producer_hop   (ctl_producer_hop),
    .grant_valid    (ctl_grant_valid),
    .grant_segment  (ctl_grant_segment),
    .segment_request(ctl_segment_request),
    .grant_taken    (grant_event),
    .unit_valid     (ctl_unit_valid),
    .unit           (ctl_unit),
    .error_valid    (ctl_error_valid),
    .error_chain    (ctl_error_chain),
    .held_event     (held_event),
    .format_event   (format_event),
    .open_valid     (open_valid),
    .open_segment   (open_segment),
    .open_chain     (open_chain),
    .open_hop       (open_hop),
    .open_order     (open_order),
    .close_valid    (close_valid),
    .close_segment  (close_segment),
    .close_unit     (close_unit),
    .close_single   (close_single),
    .close_keep     (close_keep),
    .read_busy      (bank_read),
    .bank_write     (bank_write),
    .bank_write_row (bank_write_row),
    .bank_write_data(bank_write_data)
  );

  // banks
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    acd_bank u_bank (
      .clk       (core_clk),
      .read      (bank_read[k]),
      .read_row  (bank_read_row),
      .write     (bank_write[k]),
      .write_row (bank_write_row[k]),
      .write_data(bank_write_data[k]),
      .read_data (bank_read_data[k])
    );
  end

  // segment table and reader
  logic                  lookup_valid;
  logic [3:0]            lookup_chain;
  logic [1:0]            lookup_hop;
  logic [ORDER_BITS-1:0] lookup_order;
  logic [3:0]            lookup_unit;
  logic [4:0]            lookup_segment;
  logic                  lookup_last;
  logic                  lookup_single;
  logic [5:0]            last_keep;

  acd_segment_table u_segment_table (
    .clk           (core_clk),
    .reset         (core_reset),
    .open_valid    (open_valid),
    .open_segment  (open_segment),
    .open_chain    (open_chain),
    .open_hop      (open_hop),
    .open_order    (open_order),
    .close_valid   (close_valid),
    .close_segment (close_segment),
    .close_unit    (close_unit),
    .close_single  (close_single),
    .close_keep    (close_keep),
    .lookup_valid  (lookup_valid),
    .lookup_chain  (lookup_chain),
    .lookup_hop    (lookup_hop),
    .lookup_order  (lookup_order),
    .lookup_unit   (lookup_unit),
    .lookup_segment(lookup_segment),
    .lookup_last   (lookup_last),
    .lookup_single (lookup_single),
    .last_keep     (last_keep),
    .released      (release_event)
  );

  acd_reader u_reader (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tile_id       (tile_id),
    .read_valid    (ctl_read_valid),
    .read_issue    (ctl_read),
    .lookup_valid  (lookup_valid),
    .lookup_chain  (lookup_chain),
    .lookup_hop    (lookup_hop),
    .lookup_order  (lookup_order),
    .lookup_unit   (lookup_unit),
    .lookup_segment(lookup_segment),
    .lookup_last   (lookup_last),
    .lookup_single (lookup_single),
    .last_keep     (last_keep),
    .bank_read     (bank_read),
    .bank_read_row (bank_read_row),
    .bank_read_data(bank_read_data),
    .xbar_tx_valid (xbar_tx_valid),
    .xbar_tx_data  (xbar_tx_data),
    .xbar_tx_tag   (xbar_tx_tag)
  );

  // consumer port
  logic                 fifo_valid;
  logic                 fifo_ready;
  logic [DATA_BITS-1:0] fifo_data;
  logic [3:0]           fifo_chain;
  logic [1:0]           fifo_hop;
  logic                 fifo_last;
  logic [5:0]           fifo_keep_count;
  logic                 fifo_segment_end;
  logic [2:0]           fifo_source_tile;
  logic [4:0]           fifo_segment;

  acd_rx_fifo u_rx_fifo (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .xbar_rx_valid  (xbar_rx_valid),
    .xbar_rx_data   (xbar_rx_data),
    .xbar_rx_tag    (xbar_rx_tag),
    .out_valid      (fifo_valid),
    .out_ready      (fifo_ready),
    .out_data       (fifo_data),
    .out_chain      (fifo_chain),
    .out_hop        (fifo_hop),
    .out_last       (fifo_last),
    .out_keep_count (fifo_keep_count),
    .out_segment_end(fifo_segment_end),
    .out_source_tile(fifo_source_tile),
    .out_segment    (fifo_segment),
    .credit         (ctl_credit)
  );

  acd_egress u_egress (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (fifo_valid),
    .in_ready      (fifo_ready),
    .in_data       (fifo_data),
    .in_chain      (fifo_chain),
    .in_hop        (fifo_hop),
    .in_last       (fifo_last),
    .in_keep_count (fifo_keep_count),
    .in_segment_end(fifo_segment_end),
    .in_source_tile(fifo_source_tile),
    .in_segment    (fifo_segment),
    .eng_m_tvalid  (eng_m_tvalid),
    .eng_m_tready  (eng_m_tready),
    .eng_m_tdata   (eng_m_tdata),
    .eng_m_tkeep   (eng_m_tkeep),
    .eng_m_tlast   (eng_m_tlast),
    .eng_m_tid     (eng_m_tid),
    .free_valid    (ctl_free_valid),
    .free          (ctl_free),
    .hop_done_valid(ctl_hop_done_valid),
    .hop_done_chain(ctl_hop_done_chain),
    .hop_done_hop  (ctl_hop_done_hop)
  );

  // registers and ring
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        reg_known;

  acd_tile_regs u_regs (
    .clk           (core_clk),
    .reset         (core_reset),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data),
    .reg_known     (reg_known),
    .held_event    (held_event),
    .format_event  (format_event),
    .grant_event   (grant_event),
    .release_event (release_event)
  );

  acd_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .node_id       ({1'b0, tile_id} + 4'd1),
    .id_value      (16'hAC10 | {13'd0, tile_id}),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data),
    .reg_known     (reg_known)
  );

endmodule
