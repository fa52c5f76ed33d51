// Read crossbar between the producer and consumer tiles
//
// Each producer's beat is captured next to its tile together with the one-hot destination from
// its tag. The destination is stored once for every 32-bit slice of the beat, so that each copy
// only drives the select of one slice instead of the whole 286-bit bus. The output register
// after the mux feeds the consumer tile's receive register. There is no arbitration: the issue
// rules never send two beats to one consumer in the same cycle.

module acd_xbar
  import acd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // producer side
  input  logic [NUM_TILES-1:0] tx_valid,
  input  logic [NUM_TILES-1:0][DATA_BITS-1:0] tx_data,
  input  xbar_tag_t [NUM_TILES-1:0] tx_tag,

  // consumer side
  output logic [NUM_TILES-1:0] rx_valid,
  output logic [NUM_TILES-1:0][DATA_BITS-1:0] rx_data,
  output xbar_tag_t [NUM_TILES-1:0] rx_tag
);

  localparam int SLICE_BITS = 32;
  localparam int DATA_SLICES = DATA_BITS / SLICE_BITS;
  localparam int TAG_SLICE = DATA_SLICES;
  localparam int SLICES = DATA_SLICES + 1;

  // capture
  logic [NUM_TILES-1:0][SLICES-1:0][NUM_TILES-1:0] route_q;
  logic [NUM_TILES-1:0][DATA_BITS-1:0] data_q;
  xbar_tag_t [NUM_TILES-1:0] tag_q;

  for (genvar i = 0; i < NUM_TILES; i++) begin : g_capture
    logic capture_clk;
    logic [DATA_BITS-1:0] captured_data;
    xbar_tag_t captured_tag;

    acd_clock_gate u_capture_gate (
      .clk(clk),
      .enable(tx_valid[i]),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured_data <= tx_data[i];
      captured_tag <= tx_tag[i];
    end

    assign data_q[i] = captured_data;
    assign tag_q[i] = captured_tag;

    // An idle input captures an empty destination, so the route copies also carry the valid.
    for (genvar s = 0; s < SLICES; s++) begin : g_route
      always_ff @(posedge clk) begin
        if (reset) begin
          route_q[i][s] <= '0;
        end else begin
          route_q[i][s] <= tx_tag[i].dest & {NUM_TILES{tx_valid[i]}};
        end
      end
    end
  end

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

  // mux and output register
  for (genvar o = 0; o < NUM_TILES; o++) begin : g_output
    logic [NUM_TILES-1:0] senders;
    logic [DATA_BITS-1:0] data_mux;
    logic [XBAR_TAG_BITS-1:0] tag_mux;
    logic output_clk;
    logic [DATA_BITS-1:0] output_data;
    xbar_tag_t output_tag;

    always_comb begin
      senders = '0;
      data_mux = '0;
      tag_mux = '0;
      for (int i = 0; i < NUM_TILES; i++) begin
        senders[i] = route_q[i][TAG_SLICE][o];
        tag_mux = tag_mux | (tag_q[i] & {XBAR_TAG_BITS{route_q[i][TAG_SLICE][o]}});
        for (int s = 0; s < DATA_SLICES; s++) begin
          data_mux[s*SLICE_BITS +: SLICE_BITS] = data_mux[s*SLICE_BITS +: SLICE_BITS]
              | (data_q[i][s*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{route_q[i][s][o]}});
        end
      end
    end

    acd_clock_gate u_output_gate (
      .clk(clk),
      .enable(|senders),
      .scan_en(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        rx_valid[o] <= 1'b0;
      end else begin
        rx_valid[o] <= |senders;
      end
    end

    always_ff @(posedge output_clk) begin
      output_data <= data_mux;
      output_tag <= tag_mux;
    end

    assign rx_data[o] = output_data;
    assign rx_tag[o] = output_tag;

    // a single sender per output
    a_one_sender : assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_armed !== 1'b1)
        $onehot0(senders));
  end

endmodule
