// Four-state run of acd_top: control outputs known from three cycles into reset on
`timescale 1ns/1ps

module xprop_top_tb;

  localparam real CORE_PERIOD = 0.87;
  localparam real RING_PERIOD = 10.0;
  localparam int CONTROLS = 27;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Valid and ready inputs are idle and known. Data inputs stay open, so they read X.
  wire [7:0] s_tready;
  wire [7:0] m_tvalid;
  wire [7:0] m_tlast;
  wire desc_ready;
  wire cmpl_valid;
  wire ring_out_valid;
  wire [CONTROLS-1:0] control = {ring_out_valid, cmpl_valid, desc_ready, m_tlast, m_tvalid, s_tready};

  acd_top dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .eng0_s_tvalid (1'b0),
    .eng0_s_tready (s_tready[0]),
    .eng0_m_tvalid (m_tvalid[0]),
    .eng0_m_tready (1'b1),
    .eng0_m_tlast  (m_tlast[0]),
    .eng1_s_tvalid (1'b0),
    .eng1_s_tready (s_tready[1]),
    .eng1_m_tvalid (m_tvalid[1]),
    .eng1_m_tready (1'b1),
    .eng1_m_tlast  (m_tlast[1]),
    .eng2_s_tvalid (1'b0),
    .eng2_s_tready (s_tready[2]),
    .eng2_m_tvalid (m_tvalid[2]),
    .eng2_m_tready (1'b1),
    .eng2_m_tlast  (m_tlast[2]),
    .eng3_s_tvalid (1'b0),
    .eng3_s_tready (s_tready[3]),
    .eng3_m_tvalid (m_tvalid[3]),
    .eng3_m_tready (1'b1),
    .eng3_m_tlast  (m_tlast[3]),
    .eng4_s_tvalid (1'b0),
    .eng4_s_tready (s_tready[4]),
    .eng4_m_tvalid (m_tvalid[4]),
    .eng4_m_tready (1'b1),
    .eng4_m_tlast  (m_tlast[4]),
    .eng5_s_tvalid (1'b0),
    .eng5_s_tready (s_tready[5]),
    .eng5_m_tvalid (m_tvalid[5]),
    .eng5_m_tready (1'b1),
    .eng5_m_tlast  (m_tlast[5]),
    .eng6_s_tvalid (1'b0),
    .eng6_s_tready (s_tready[6]),
    .eng6_m_tvalid (m_tvalid[6]),
    .eng6_m_tready (1'b1),
    .eng6_m_tlast  (m_tlast[6]),
    .eng7_s_tvalid (1'b0),
    .eng7_s_tready (s_tready[7]),
    .eng7_m_tvalid (m_tvalid[7]),
    .eng7_m_tready (1'b1),
    .eng7_m_tlast  (m_tlast[7]),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .cmpl_valid    (cmpl_valid),
    .cmpl_ready    (1'b1),
    .ring_in_valid (1'b0),
    .ring_out_valid(ring_out_valid)
  );

  string names [CONTROLS];

  initial begin
    for (int engine = 0; engine < 8; engine++) begin
      names[engine] = $sformatf("eng%0d_s_tready", engine);
      names[8 + engine] = $sformatf("eng%0d_m_tvalid", engine);
      names[16 + engine] = $sformatf("eng%0d_m_tlast", engine);
    end
    names[24] = "desc_ready";
    names[25] = "cmpl_valid";
    names[26] = "ring_out_valid";
  end

  `include "xprop_check.svh"

endmodule
