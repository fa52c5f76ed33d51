// Four-state run of acd_tile: control outputs known from three cycles into reset on
`timescale 1ns/1ps

module xprop_tile_tb;

  localparam real CORE_PERIOD = 0.87;
  localparam real RING_PERIOD = 10.0;
  localparam int CONTROLS = 11;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Valid and ready inputs are idle and known. Data inputs stay open, so they read X.
  wire [CONTROLS-1:0] control;

  acd_tile dut (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (1'b0),
    .tile_id            (3'd5),
    .eng_s_tvalid       (1'b0),
    .eng_s_tready       (control[0]),
    .eng_m_tvalid       (control[1]),
    .eng_m_tready       (1'b1),
    .eng_m_tlast        (control[10]),
    .ctl_producer_map   (16'h0000),
    .ctl_grant_valid    (1'b0),
    .ctl_segment_request(control[2]),
    .ctl_unit_valid     (control[3]),
    .ctl_read_valid     (1'b0),
    .ctl_credit         (control[4]),
    .ctl_free_valid     (control[5]),
    .ctl_hop_done_valid (control[6]),
    .ctl_error_valid    (control[7]),
    .xbar_tx_valid      (control[8]),
    .xbar_rx_valid      (1'b0),
    .ring_in_valid      (1'b0),
    .ring_out_valid     (control[9])
  );

  string names [CONTROLS] = '{"eng_s_tready", "eng_m_tvalid", "ctl_segment_request",
                              "ctl_unit_valid", "ctl_credit", "ctl_free_valid", "ctl_hop_done_valid",
                              "ctl_error_valid", "xbar_tx_valid", "ring_out_valid", "eng_m_tlast"};

  `include "xprop_check.svh"

endmodule
