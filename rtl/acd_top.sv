// Boxer-ACD top level: eight staging tiles and the spine

module acd_top
  import acd_pkg::*;
(
  // engine 0
  input  logic eng0_s_tvalid,
  output logic eng0_s_tready,
  input  logic [DATA_BITS-1:0] eng0_s_tdata,
  input  logic [KEEP_BITS-1:0] eng0_s_tkeep,
  input  logic eng0_s_tlast,
  input  logic [TID_BITS-1:0] eng0_s_tid,
  output logic eng0_m_tvalid,
  input  logic eng0_m_tready,
  output logic [DATA_BITS-1:0] eng0_m_tdata,
  output logic [KEEP_BITS-1:0] eng0_m_tkeep,
  output logic eng0_m_tlast,
  output logic [TID_BITS-1:0] eng0_m_tid,

  // engine 1
  input  logic eng1_s_tvalid,
  output logic eng1_s_tready,
  input  logic [DATA_BITS-1:0] eng1_s_tdata,
  input  logic [KEEP_BITS-1:0] eng1_s_tkeep,
  input  logic eng1_s_tlast,
  input  logic [TID_BITS-1:0] eng1_s_tid,
  output logic eng1_m_tvalid,
  input  logic eng1_m_tready,
  output logic [DATA_BITS-1:0] eng1_m_tdata,
  output logic [KEEP_BITS-1:0] eng1_m_tkeep,
  output logic eng1_m_tlast,
  output logic [TID_BITS-1:0] eng1_m_tid,

  // engine 2
  input  logic eng2_s_tvalid,
  output logic eng2_s_tready,
  input  logic [DATA_BITS-1:0] eng2_s_tdata,
  input  logic [KEEP_BITS-1:0] eng2_s_tkeep,
  input  logic eng2_s_tlast,
  input  logic [TID_BITS-1:0] eng2_s_tid,
  output logic eng2_m_tvalid,
  input  logic eng2_m_tready,
  output logic [DATA_BITS-1:0] eng2_m_tdata,
  output logic [KEEP_BITS-1:0] eng2_m_tkeep,
  output logic eng2_m_tlast,
  output logic [TID_BITS-1:0] eng2_m_tid,

  // engine 3
  input  logic eng3_s_tvalid,
  output logic eng3_s_tready,
  input  logic [DATA_BITS-1:0] eng3_s_tdata,
  input  logic [KEEP_BITS-1:0] eng3_s_tkeep,
  input  logic eng3_s_tlast,
  input  logic [TID_BITS-1:0] eng3_s_tid,
  output logic eng3_m_tvalid,
  input  logic eng3_m_tready,
  output logic [DATA_BITS-1:0] eng3_m_tdata,
  output logic [KEEP_BITS-1:0] eng3_m_tkeep,
  output logic eng3_m_tlast,
  output logic [TID_BITS-1:0] eng3_m_tid,

  // engine 4
  input  logic eng4_s_tvalid,
  output logic eng4_s_tready,
  input  logic [DATA_BITS-1:0] eng4_s_tdata,
  input  logic [KEEP_BITS-1:0] eng4_s_tkeep,
  input  logic eng4_s_tlast,
  input  logic [TID_BITS-1:0] eng4_s_tid,
  output logic eng4_m_tvalid,
  input  logic eng4_m_tready,
  output logic [DATA_BITS-1:0] eng4_m_tdata,
  output logic [KEEP_BITS-1:0] eng4_m_tkeep,
  output logic eng4_m_tlast,
  output logic [TID_BITS-1:0] eng4_m_tid,

  // engine 5
  input  logic eng5_s_tvalid,
  output logic eng5_s_tready,
  input  logic [DATA_BITS-1:0] eng5_s_tdata,
  input  logic [KEEP_BITS-1:0] eng5_s_tkeep,
  input  logic eng5_s_tlast,
  input  logic [TID_BITS-1:0] eng5_s_tid,
  output logic eng5_m_tvalid,
  input  logic eng5_m_tready,
  output logic [DATA_BITS-1:0] eng5_m_tdata,
  output logic [KEEP_BITS-1:0] eng5_m_tkeep,
  output logic eng5_m_tlast,
  output logic [TID_BITS-1:0] eng5_m_tid,

  // engine 6
  input  logic eng6_s_tvalid,
  output logic eng6_s_tready,
  input  logic [DATA_BITS-1:0] eng6_s_tdata,
  input  logic [KEEP_BITS-1:0] eng6_s_tkeep,
  input  logic eng6_s_tlast,
  input  logic [TID_BITS-1:0] eng6_s_tid,
  output logic eng6_m_tvalid,
  input  logic eng6_m_tready,
  output logic [DATA_BITS-1:0] eng6_m_tdata,
  output logic [KEEP_BITS-1:0] eng6_m_tkeep,
  output logic eng6_m_tlast,
  output logic [TID_BITS-1:0] eng6_m_tid,

  // engine 7
  input  logic eng7_s_tvalid,
  output logic eng7_s_tready,
  input  logic [DATA_BITS-1:0] eng7_s_tdata,
  input  logic [KEEP_BITS-1:0] eng7_s_tkeep,
  input  logic eng7_s_tlast,
  input  logic [TID_BITS-1:0] eng7_s_tid,
  output logic eng7_m_tvalid,
  input  logic eng7_m_tready,
  output logic [DATA_BITS-1:0] eng7_m_tdata,
  output logic [KEEP_BITS-1:0] eng7_m_tkeep,
  output logic eng7_m_tlast,
  output logic [TID_BITS-1:0] eng7_m_tid,

  // descriptors and completions
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [DESC_BITS-1:0] desc_data,
  output logic cmpl_valid,
  input  logic cmpl_ready,
  output logic [CMPL_BITS-1:0] cmpl_data,

  // bypass bus
  input  logic [BYPASS_BITS-1:0] byp_in,
  output logic [BYPASS_BITS-1:0] byp_out,

  // register ring
  input  logic ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic ring_rst_n,

  // clocks, reset and test
  input  logic core_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched after placement, so the RTL leaves scan_in open and ties the outputs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] scan_in_open;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_open = scan_in;
  assign scan_out = '0;

  // Resets: one register here feeds the spine, and one copy of it beside each tile feeds that tile,
  // which adds two of its own. Each spine unit has its own two further registers, placed beside it,
  // so every flop sees three. The tile copies keep the far tiles' reset inside their spine-edge
  // budget.
  /* verilator lint_off PINCONNECTEMPTY */
  logic core_reset_n_tiles;
  logic [NUM_TILES-1:0] core_reset_n_tile;
  logic ring_reset_n_tiles;
  logic table_reset;
  logic table_reset_ahead;
  logic alloc_reset;
  logic xbar_reset;
  logic regs_reset;
  logic node_ring_reset;

  acd_reset_pipe #(
    .STAGES(1)
  ) u_core_reset (
    .clk(core_clk),
    .reset_n_in(rst_n),
    .reset_n(core_reset_n_tiles),
    .reset()
  );

  for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile_reset
    acd_reset_pipe #(
      .STAGES(1)
    ) u_core_reset (
      .clk(core_clk),
      .reset_n_in(rst_n),
      .reset_n(core_reset_n_tile[k]),
      .reset()
    );
  end

  acd_reset_pipe #(
    .STAGES(1)
  ) u_ring_reset (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .reset_n(ring_reset_n_tiles),
    .reset()
  );

  acd_reset_pipe #(
    .STAGES(2)
  ) u_table_reset (
    .clk(core_clk),
    .reset_n_in(core_reset_n_tiles),
    .reset_n(),
    .reset(table_reset)
  );

  // one register short, for the descriptor and completion port registers
  acd_reset_pipe #(
    .STAGES(1)
  ) u_port_reset (
    .clk(core_clk),
    .reset_n_in(core_reset_n_tiles),
    .reset_n(),
    .reset(table_reset_ahead)
  );

  acd_reset_pipe #(
    .STAGES(2)
  ) u_alloc_reset (
    .clk(core_clk),
    .reset_n_in(core_reset_n_tiles),
    .reset_n(),
    .reset(alloc_reset)
  );

  acd_reset_pipe #(
    .STAGES(2)
  ) u_xbar_reset (
    .clk(core_clk),
    .reset_n_in(core_reset_n_tiles),
    .reset_n(),
    .reset(xbar_reset)
  );

  acd_reset_pipe #(
    .STAGES(2)
  ) u_regs_reset (
    .clk(core_clk),
    .reset_n_in(core_reset_n_tiles),
    .reset_n(),
    .reset(regs_reset)
  );

  acd_reset_pipe #(
    .STAGES(2)
  ) u_node_ring_reset (
    .clk(ring_clk),
    .reset_n_in(ring_reset_n_tiles),
    .reset_n(),
    .reset(node_ring_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // tile control and crossbar buses
  logic [NUM_TILES-1:0][NUM_CHAINS-1:0] ctl_producer_map;
  logic [NUM_TILES-1:0][2*NUM_CHAINS-1:0] ctl_producer_hop;
  logic [NUM_TILES-1:0] ctl_grant_valid;
  logic [$clog2(SEGMENTS)-1:0] ctl_grant_segment;
  logic [NUM_TILES-1:0] ctl_segment_request;
  logic [NUM_TILES-1:0] ctl_unit_valid;
  unit_report_t [NUM_TILES-1:0] ctl_unit;
  logic [NUM_TILES-1:0] ctl_read_valid;
  read_issue_t [NUM_TILES-1:0] ctl_read;
  logic [NUM_TILES-1:0] ctl_credit;
  logic [NUM_TILES-1:0] ctl_free_valid;
  segment_free_t [NUM_TILES-1:0] ctl_free;
  logic [NUM_TILES-1:0] ctl_hop_done_valid;
  logic [NUM_TILES-1:0][3:0] ctl_hop_done_chain;
  logic [NUM_TILES-1:0][1:0] ctl_hop_done_hop;
  logic [NUM_TILES-1:0] ctl_error_valid;
  logic [NUM_TILES-1:0][3:0] ctl_error_chain;
  logic [NUM_TILES-1:0] xbar_tx_valid;
  logic [NUM_TILES-1:0][DATA_BITS-1:0] xbar_tx_data;
  xbar_tag_t [NUM_TILES-1:0] xbar_tx_tag;
  logic [NUM_TILES-1:0] xbar_rx_valid;
  logic [NUM_TILES-1:0][DATA_BITS-1:0] xbar_rx_data;
  xbar_tag_t [NUM_TILES-1:0] xbar_rx_tag;

  // Ring links in ring order: the top node, then tiles 0, 1, 2, 3, 7, 6, 5 and 4.
  logic [NUM_TILES:0] ring_link_valid;
  logic [NUM_TILES:0][RING_BITS-1:0] ring_link_data;

  assign ring_out_valid = ring_link_valid[NUM_TILES];
  assign ring_out_data = ring_link_data[NUM_TILES];

  // spine
  logic [NUM_TILES-1:0] feed_valid;
  logic [NUM_TILES-1:0][3:0] feed_chain;
  logic [NUM_TILES-1:0][1:0] feed_hop;
  logic [NUM_TILES-1:0][2:0] feed_producer;
  logic [NUM_TILES-1:0] second_valid;
  logic accept_valid;
  logic [3:0] accept_chain;
  logic [NUM_CHAINS-1:0] active;
  logic [15:0] rejected_count;
  logic [15:0] completed_count;

  acd_chain_table u_chain_table (
    .clk(core_clk),
    .reset(table_reset),
    .reset_ahead(table_reset_ahead),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .cmpl_valid(cmpl_valid),
    .cmpl_ready(cmpl_ready),
    .cmpl_data(cmpl_data),
    .producer_map(ctl_producer_map),
    .producer_hop(ctl_producer_hop),
    .hop_done_valid(ctl_hop_done_valid),
    .hop_done_chain(ctl_hop_done_chain),
    .hop_done_hop(ctl_hop_done_hop),
    .error_valid(ctl_error_valid),
    .error_chain(ctl_error_chain),
    .feed_valid(feed_valid),
    .feed_chain(feed_chain),
    .feed_hop(feed_hop),
    .feed_producer(feed_producer),
    .second_valid(second_valid),
    .accept_valid(accept_valid),
    .accept_chain(accept_chain),
    .active(active),
    .rejected_count(rejected_count),
    .completed_count(completed_count)
  );

  acd_alloc u_alloc (
    .clk(core_clk),
    .reset(alloc_reset),
    .segment_request(ctl_segment_request),
    .grant_valid(ctl_grant_valid),
    .grant_segment(ctl_grant_segment),
    .free_valid(ctl_free_valid),
    .free(ctl_free),
    .unit_valid(ctl_unit_valid),
    .unit(ctl_unit),
    .feed_valid(feed_valid),
    .feed_chain(feed_chain),
    .feed_hop(feed_hop),
    .feed_producer(feed_producer),
    .second_valid(second_valid),
    .accept_valid(accept_valid),
    .accept_chain(accept_chain),
    .credit(ctl_credit),
    .read_valid(ctl_read_valid),
    .read(ctl_read)
  );

  acd_xbar u_xbar (
    .clk(core_clk),
    .reset(xbar_reset),
    .scan_en(scan_en),
    .tx_valid(xbar_tx_valid),
    .tx_data(xbar_tx_data),
    .tx_tag(xbar_tx_tag),
    .rx_valid(xbar_rx_valid),
    .rx_data(xbar_rx_data),
    .rx_tag(xbar_rx_tag)
  );

  acd_bypass u_bypass (
    .clk(core_clk),
    .byp_in(byp_in),
    .byp_out(byp_out)
  );

  // top ring node and its registers
  logic reg_valid;
  logic reg_write;
  logic [7:0] reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic reg_known;

  acd_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(node_ring_reset),
    .core_clk(core_clk),
    .core_reset(regs_reset),
    .node_id(4'd0),
    .id_value(16'hACD0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_link_valid[0]),
    .ring_out_data(ring_link_data[0]),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_known(reg_known)
  );

  acd_top_regs u_top_regs (
    .clk(core_clk),
    .reset(regs_reset),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_known(reg_known),
    .active(active),
    .rejected_count(rejected_count),
    .completed_count(completed_count)
  );

  // tiles: 0 to 3 in the north row, 4 to 7 in the south row, west to east
  /* verilator lint_off PINCONNECTEMPTY */

  acd_tile u_tile0 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(core_reset_n_tile[0]),
    .ring_rst_n(ring_reset_n_tiles),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .tile_id(3'd0),
    .eng_s_tvalid(eng0_s_tvalid),
    .eng_s_tready(eng0_s_tready),
    .eng_s_tdata(eng0_s_tdata),
    .eng_s_tkeep(eng0_s_tkeep),
    .eng_s_tlast(eng0_s_tlast),
    .eng_s_tid(eng0_s_tid),
    .eng_m_tvalid(eng0_m_tvalid),
    .eng_m_tready(eng0_m_tready),
    .eng_m_tdata(eng0_m_tdata),
    .eng_m_tkeep(eng0_m_tkeep),
    .eng_m_tlast(eng0_m_tlast),
    .eng_m_tid(eng0_m_tid),
    .ctl_producer_map(ctl_producer_map[0]),
    .ctl_producer_hop(ctl_producer_hop[0]),
    .ctl_grant_valid(ctl_grant_valid[0]),
    .ctl_grant_segment(ctl_grant_segment),
    .ctl_segment_request(ctl_segment_request[0]),
    .ctl_unit_valid(ctl_unit_valid[0]),
    .ctl_unit(ctl_unit[0]),
    .ctl_read_valid(ctl_read_valid[0]),
    .ctl_read(ctl_read[0]),
    .ctl_credit(ctl_credit[0]),
    .ctl_free_valid(ctl_free_valid[0]),
    .ctl_free(ctl_free[0]),
    .ctl_hop_done_valid(ctl_hop_done_valid[0]),
    .ctl_hop_done_chain(ctl_hop_done_chain[0]),
    .ctl_hop_done_hop(ctl_hop_done_hop[0]),
    .ctl_error_valid(ctl_error_valid[0]),
    .ctl_error_chain(ctl_error_chain[0]),
    .xbar_tx_valid(xbar_tx_valid[0]),
    .xbar_tx_data(xbar_tx_data[0]),
    .xbar_tx_tag(xbar_tx_tag[0]),
    .xbar_rx_valid(xbar_rx_valid[0]),
    .xbar_rx_data(xbar_rx_data[0]),
    .xbar_rx_tag(xbar_rx_tag[0]),
    .ring_in_valid(ring_link_valid[0]),
    .ring_in_data(ring_link_data[0]),
    .ring_out_valid(ring_link_valid[1]),
    .ring_out_data(ring_link_data[1])
  );

  acd_tile u_tile1 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(core_reset_n_tile[1]),
    .ring_rst_n(ring_reset_n_tiles),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .tile_id(3'd1),
    .eng_s_tvalid(eng1_s_tvalid),
    .eng_s_tready(eng1_s_tready),
    .eng_s_tdata(eng1_s_tdata),
    .eng_s_tkeep(eng1_s_tkeep),
    .eng_s_tlast(eng1_s_tlast),
    .eng_s_tid(eng1_s_tid),
    .eng_m_tvalid(eng1_m_tvalid),
    .eng_m_tready(eng1_m_tready),
    .eng_m_tdata(eng1_m_tdata),
    .eng_m_tkeep(eng1_m_tkeep),
    .eng_m_tlast(eng1_m_tlast),
    .eng_m_tid(eng1_m_tid),
    .ctl_producer_map(ctl_producer_map[1]),
    .ctl_producer_hop(ctl_producer_hop[1]),
    .ctl_grant_valid(ctl_grant_valid[1]),
    .ctl_grant_segment(ctl_grant_segment),
    .ctl_segment_request(ctl_segment_request[1]),
    .ctl_unit_valid(ctl_unit_valid[1]),
    .ctl_unit(ctl_unit[1]),
    .ctl_read_valid(ctl_read_valid[1]),
    .ctl_read(ctl_read[1]),
    .ctl_credit(ctl_credit[1]),
    .ctl_free_valid(ctl_free_valid[1]),
    .ctl_free(ctl_free[1]),
    .ctl_hop_done_valid(ctl_hop_done_valid[1]),
    .ctl_hop_done_chain(ctl_hop_done_chain[1]),
    .ctl_hop_done_hop(ctl_hop_done_hop[1]),
    .ctl_error_valid(ctl_error_valid[1]),
    .ctl_error_chain(ctl_error_chain[1]),
    .xbar_tx_valid(xbar_tx_valid[1]),
    .xbar_tx_data(xbar_tx_data[1]),
    .xbar_tx_tag(xbar_tx_tag[1]),
    .xbar_rx_valid(xbar_rx_valid[1]),
    .xbar_rx_data(xbar_rx_data[1]),
    .xbar_rx_tag(xbar_rx_tag[1]),
    .ring_in_valid(ring_link_valid[1]),
    .ring_in_data(ring_link_data[1]),
    .ring_out_valid(ring_link_valid[2]),
    .ring_out_data(ring_link_data[2])
  );

  acd_tile u_tile2 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(core_reset_n_tile[2]),
    .ring_rst_n(ring_reset_n_tiles),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .tile_id(3'd2),
    .eng_s_tvalid(eng2_s_tvalid),
    .eng_s_tready(eng2_s_tready),
    .eng_s_tdata(eng2_s_tdata),
    .eng_s_tkeep(eng2_s_tkeep),
    .eng_s_tlast(eng2_s_tlast),
    .eng_s_tid(eng2_s_tid),
    .eng_m_tvalid(eng2_m_tvalid),
    .eng_m_tready(eng2_m_tready),
    .eng_m_tdata(eng2_m_tdata),
    .eng_m_tkeep(eng2_m_tkeep),
    .eng_m_tlast(eng2_m_tlast),
    .eng_m_tid(eng2_m_tid),
    .ctl_producer_map(ctl_producer_map[2]),
    .ctl_producer_hop(ctl_producer_hop[2]),
    .ctl_grant_valid(ctl_grant_valid[2]),
    .ctl_grant_segment(ctl_grant_segment),
    .ctl_segment_request(ctl_segment_request[2]),
    .ctl_unit_valid(ctl_unit_valid[2]),
    .ctl_unit(ctl_unit[2]),
    .ctl_read_valid(ctl_read_valid[2]),
    .ctl_read(ctl_read[2]),
    .ctl_credit(ctl_credit[2]),
    .ctl_free_valid(ctl_free_valid[2]),
    .ctl_free(ctl_free[2]),
    .ctl_hop_done_valid(ctl_hop_done_valid[2]),
    .ctl_hop_done_chain(ctl_hop_done_chain[2]),
    .ctl_hop_done_hop(ctl_hop_done_hop[2]),
    .ctl_error_valid(ctl_error_valid[2]),
    .ctl_error_chain(ctl_error_chain[2]),
    .xbar_tx_valid(xbar_tx_valid[2]),
    .xbar_tx_data(xbar_tx_data[2]),
    .xbar_tx_tag(xbar_tx_tag[2]),
    .xbar_rx_valid(xbar_rx_valid[2]),
    .xbar_rx_data(xbar_rx_data[2]),
    .xbar_rx_tag(xbar_rx_tag[2]),
    .ring_in_valid(ring_link_valid[2]),
    .ring_in_data(ring_link_data[2]),
    .ring_out_valid(ring_link_valid[3]),
    .ring_out_data(ring_link_data[3])
  );

  acd_tile u_tile3 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(core_reset_n_tile[3]),
    .ring_rst_n(ring_reset_n_tiles),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .tile_id(3'd3),
    .eng_s_tvalid(eng3_s_tvalid),
    .eng_s_tready(eng3_s_tready),
    .eng_s_tdata(eng3_s_tdata),
    .eng_s_tkeep(eng3_s_tkeep),
    .eng_s_tlast(eng3_s_tlast),
    .eng_s_tid(eng3_s_tid),
    .eng_m_tvalid(eng3_m_tvalid),
    .eng_m_tready(eng3_m_tready),
    .eng_m_tdata(eng3_m_tdata),
    .eng_m_tkeep(eng3_m_tkeep),
    .eng_m_tlast(eng3_m_tlast),
    .eng_m_tid(eng3_m_tid),
    .ctl_producer_map(ctl_producer_map[3]),
    .ctl_producer_hop(ctl_producer_hop[3]),
    .ctl_grant_valid(ctl_grant_valid[3]),
    .ctl_grant_segment(ctl_grant_segment),
    .ctl_segment_request(ctl_segment_request[3]),
    .ctl_unit_valid(ctl_unit_valid[3]),
    .ctl_unit(ctl_unit[3]),
    .ctl_read_valid(ctl_read_valid[3]),
    .ctl_read(ctl_read[3]),
    .ctl_credit(ctl_credit[3]),
    .ctl_free_valid(ctl_free_valid[3]),
    .ctl_free(ctl_free[3]),
    .ctl_hop_done_valid(ctl_hop_done_valid[3]),
    .ctl_hop_done_chain(ctl_hop_done_chain[3]),
    .ctl_hop_done_hop(ctl_hop_done_hop[3]),
    .ctl_error_valid(ctl_error_valid[3]),
    .ctl_error_chain(ctl_error_chain[3]),
    .xbar_tx_valid(xbar_tx_valid[3]),
    .xbar_tx_data(xbar_tx_data[3]),
    .xbar_tx_tag(xbar_tx_tag[3]),
    .xbar_rx_valid(xbar_rx_valid[3]),
    .xbar_rx_data(xbar_rx_data[3]),
    .xbar_rx_tag(xbar_rx_tag[3]),
    .ring_in_valid(ring_link_valid[3]),
    .ring_in_data(ring_link_data[3]),
    .ring_out_valid(ring_link_valid[4]),
    .ring_out_data(ring_link_data[4])
  );

  acd_tile u_tile4 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(core_reset_n_tile[4]),
    .ring_rst_n(ring_reset_n_tiles),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .tile_id(3'd4),
    .eng_s_tvalid(eng4_s_tvalid),
    .eng_s_tready(eng4_s_tready),
    .eng_s_tdata(eng4_s_tdata),
    .eng_s_tkeep(eng4_s_tkeep),
    .eng_s_tlast(eng4_s_tlast),
    .eng_s_tid(eng4_s_tid),
    .eng_m_tvalid(eng4_m_tvalid),
    .eng_m_tready(eng4_m_tready),
    .eng_m_tdata(eng4_m_tdata),
    .eng_m_tkeep(eng4_m_tkeep),
    .eng_m_tlast(eng4_m_tlast),
    .eng_m_tid(eng4_m_tid),
    .ctl_producer_map(ctl_producer_map[4]),
    .ctl_producer_hop(ctl_producer_hop[4]),
    .ctl_grant_valid(ctl_grant_valid[4]),
    .ctl_grant_segment(ctl_grant_segment),
    .ctl_segment_request(ctl_segment_request[4]),
    .ctl_unit_valid(ctl_unit_valid[4]),
    .ctl_unit(ctl_unit[4]),
    .ctl_read_valid(ctl_read_valid[4]),
    .ctl_read(ctl_read[4]),
    .ctl_credit(ctl_credit[4]),
    .ctl_free_valid(ctl_free_valid[4]),
    .ctl_free(ctl_free[4]),
    .ctl_hop_done_valid(ctl_hop_done_valid[4]),
    .ctl_hop_done_chain(ctl_hop_done_chain[4]),
    .ctl_hop_done_hop(ctl_hop_done_hop[4]),
    .ctl_error_valid(ctl_error_valid[4]),
    .ctl_error_chain(ctl_error_chain[4]),
    .xbar_tx_valid(xbar_tx_valid[4]),
    .xbar_tx_data(xbar_tx_data[4]),
    .xbar_tx_tag(xbar_tx_tag[4]),
    .xbar_rx_valid(xbar_rx_valid[4]),
    .xbar_rx_data(xbar_rx_data[4]),
    .xbar_rx_tag(xbar_rx_tag[4]),
    .ring_in_valid(ring_link_valid[7]),
    .ring_in_data(ring_link_data[7]),
    .ring_out_valid(ring_link_valid[8]),
    .ring_out_data(ring_link_data[8])
  );

  acd_tile u_tile5 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(core_reset_n_tile[5]),
    .ring_rst_n(ring_reset_n_tiles),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .tile_id(3'd5),
    .eng_s_tvalid(eng5_s_tvalid),
    .eng_s_tready(eng5_s_tready),
    .eng_s_tdata(eng5_s_tdata),
    .eng_s_tkeep(eng5_s_tkeep),
    .eng_s_tlast(eng5_s_tlast),
    .eng_s_tid(eng5_s_tid),
    .eng_m_tvalid(eng5_m_tvalid),
    .eng_m_tready(eng5_m_tready),
    .eng_m_tdata(eng5_m_tdata),
    .eng_m_tkeep(eng5_m_tkeep),
    .eng_m_tlast(eng5_m_tlast),
    .eng_m_tid(eng5_m_tid),
    .ctl_producer_map(ctl_producer_map[5]),
    .ctl_producer_hop(ctl_producer_hop[5]),
    .ctl_grant_valid(ctl_grant_valid[5]),
    .ctl_grant_segment(ctl_grant_segment),
    .ctl_segment_request(ctl_segment_request[5]),
    .ctl_unit_valid(ctl_unit_valid[5]),
    .ctl_unit(ctl_unit[5]),
    .ctl_read_valid(ctl_read_valid[5]),
    .ctl_read(ctl_read[5]),
    .ctl_credit(ctl_credit[5]),
    .ctl_free_valid(ctl_free_valid[5]),
    .ctl_free(ctl_free[5]),
    .ctl_hop_done_valid(ctl_hop_done_valid[5]),
    .ctl_hop_done_chain(ctl_hop_done_chain[5]),
    .ctl_hop_done_hop(ctl_hop_done_hop[5]),
    .ctl_error_valid(ctl_error_valid[5]),
    .ctl_error_chain(ctl_error_chain[5]),
    .xbar_tx_valid(xbar_tx_valid[5]),
    .xbar_tx_data(xbar_tx_data[5]),
    .xbar_tx_tag(xbar_tx_tag[5]),
    .xbar_rx_valid(xbar_rx_valid[5]),
    .xbar_rx_data(xbar_rx_data[5]),
    .xbar_rx_tag(xbar_rx_tag[5]),
    .ring_in_valid(ring_link_valid[6]),
    .ring_in_data(ring_link_data[6]),
    .ring_out_valid(ring_link_valid[7]),
    .ring_out_data(ring_link_data[7])
  );

  acd_tile u_tile6 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(core_reset_n_tile[6]),
    .ring_rst_n(ring_reset_n_tiles),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .tile_id(3'd6),
    .eng_s_tvalid(eng6_s_tvalid),
    .eng_s_tready(eng6_s_tready),
    .eng_s_tdata(eng6_s_tdata),
    .eng_s_tkeep(eng6_s_tkeep),
    .eng_s_tlast(eng6_s_tlast),
    .eng_s_tid(eng6_s_tid),
    .eng_m_tvalid(eng6_m_tvalid),
    .eng_m_tready(eng6_m_tready),
    .eng_m_tdata(eng6_m_tdata),
    .eng_m_tkeep(eng6_m_tkeep),
    .eng_m_tlast(eng6_m_tlast),
    .eng_m_tid(eng6_m_tid),
    .ctl_producer_map(ctl_producer_map[6]),
    .ctl_producer_hop(ctl_producer_hop[6]),
    .ctl_grant_valid(ctl_grant_valid[6]),
    .ctl_grant_segment(ctl_grant_segment),
    .ctl_segment_request(ctl_segment_request[6]),
    .ctl_unit_valid(ctl_unit_valid[6]),
    .ctl_unit(ctl_unit[6]),
    .ctl_read_valid(ctl_read_valid[6]),
    .ctl_read(ctl_read[6]),
    .ctl_credit(ctl_credit[6]),
    .ctl_free_valid(ctl_free_valid[6]),
    .ctl_free(ctl_free[6]),
    .ctl_hop_done_valid(ctl_hop_done_valid[6]),
    .ctl_hop_done_chain(ctl_hop_done_chain[6]),
    .ctl_hop_done_hop(ctl_hop_done_hop[6]),
    .ctl_error_valid(ctl_error_valid[6]),
    .ctl_error_chain(ctl_error_chain[6]),
    .xbar_tx_valid(xbar_tx_valid[6]),
    .xbar_tx_data(xbar_tx_data[6]),
    .xbar_tx_tag(xbar_tx_tag[6]),
    .xbar_rx_valid(xbar_rx_valid[6]),
    .xbar_rx_data(xbar_rx_data[6]),
    .xbar_rx_tag(xbar_rx_tag[6]),
    .ring_in_valid(ring_link_valid[5]),
    .ring_in_data(ring_link_data[5]),
    .ring_out_valid(ring_link_valid[6]),
    .ring_out_data(ring_link_data[6])
  );

  acd_tile u_tile7 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(core_reset_n_tile[7]),
    .ring_rst_n(ring_reset_n_tiles),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .tile_id(3'd7),
    .eng_s_tvalid(eng7_s_tvalid),
    .eng_s_tready(eng7_s_tready),
    .eng_s_tdata(eng7_s_tdata),
    .eng_s_tkeep(eng7_s_tkeep),
    .eng_s_tlast(eng7_s_tlast),
    .eng_s_tid(eng7_s_tid),
    .eng_m_tvalid(eng7_m_tvalid),
    .eng_m_tready(eng7_m_tready),
    .eng_m_tdata(eng7_m_tdata),
    .eng_m_tkeep(eng7_m_tkeep),
    .eng_m_tlast(eng7_m_tlast),
    .eng_m_tid(eng7_m_tid),
    .ctl_producer_map(ctl_producer_map[7]),
    .ctl_producer_hop(ctl_producer_hop[7]),
    .ctl_grant_valid(ctl_grant_valid[7]),
    .ctl_grant_segment(ctl_grant_segment),
    .ctl_segment_request(ctl_segment_request[7]),
    .ctl_unit_valid(ctl_unit_valid[7]),
    .ctl_unit(ctl_unit[7]),
    .ctl_read_valid(ctl_read_valid[7]),
    .ctl_read(ctl_read[7]),
    .ctl_credit(ctl_credit[7]),
    .ctl_free_valid(ctl_free_valid[7]),
    .ctl_free(ctl_free[7]),
    .ctl_hop_done_valid(ctl_hop_done_valid[7]),
    .ctl_hop_done_chain(ctl_hop_done_chain[7]),
    .ctl_hop_done_hop(ctl_hop_done_hop[7]),
    .ctl_error_valid(ctl_error_valid[7]),
    .ctl_error_chain(ctl_error_chain[7]),
    .xbar_tx_valid(xbar_tx_valid[7]),
    .xbar_tx_data(xbar_tx_data[7]),
    .xbar_tx_tag(xbar_tx_tag[7]),
    .xbar_rx_valid(xbar_rx_valid[7]),
    .xbar_rx_data(xbar_rx_data[7]),
    .xbar_rx_tag(xbar_rx_tag[7]),
    .ring_in_valid(ring_link_valid[4]),
    .ring_in_data(ring_link_data[4]),
    .ring_out_valid(ring_link_valid[5]),
    .ring_out_data(ring_link_data[5])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
