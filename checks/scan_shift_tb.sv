// Scan shift through every chain of a netlist, with scan_en high from the first edge
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `DESIGN dut (
    .core_clk  (core_clk),
    .ring_clk  (ring_clk),
    .rst_n     (1'b0),
    .ring_rst_n(1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bit sent [CHAINS][$];
  int errors [CHAINS];
  int extra = 256;
  int longest;
  int cycles;
  bit four_state;

  // Every flop inverts, so a chain of odd length returns the complement.
  function automatic logic expected(int chain, int cycle);
    int length = LENGTH[chain];
    if (cycle < length - 1)
      return 1'bx;
    return sent[chain][cycle - length + 1] ^ length[0];
  endfunction

  task automatic report(int chain, int cycle, string what);
    if (errors[chain] < 4)
      $display("chain %0d cycle %0d: %s", chain, cycle, what);
    errors[chain]++;
  endtask

  initial begin
    void'($value$plusargs("extra=%d", extra));
    four_state = $test$plusargs("four_state");
    longest = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    cycles = longest + extra;
    $display("shifting %0d cycles through %0d chains, the longest of %0d flops", cycles, CHAINS, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // new scan data away from both rising edges
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = $urandom_range(1);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(PERIOD / 4) core_clk = 1'b1;
      #(PERIOD / 4) ring_clk = 1'b1;
      #(PERIOD / 4) core_clk = 1'b0;
      #(PERIOD / 8);

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic logic want = expected(chain, cycle);
        if (want === 1'bx) begin
          // From a start in X, a known value before the chain's full length means a short chain.
          if (four_state && !$isunknown(scan_out[chain]))
            report(chain, cycle, $sformatf("known value %b before %0d shifts", scan_out[chain], LENGTH[chain]));
        end else if (scan_out[chain] !== want) begin
          report(chain, cycle, $sformatf("scan_out %b, expected %b", scan_out[chain], want));
        end
      end
      #(PERIOD / 8) ring_clk = 1'b0;
    end

    foreach (LENGTH[chain])
      $display("chain %2d %s %5d flops: %0d mismatches", chain, RING[chain] ? "ring_clk" : "core_clk",
               LENGTH[chain], errors[chain]);
    if (errors.sum() != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
