// Checks shared by the four-state runs: reset sequence and the control outputs

  int unknown [CONTROLS];
  bit checking = 1'b0;

  // Sampled between core clock edges, once every flop of both domains is in reset.
  always @(negedge core_clk) begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0)
            $display("%0.3f ns: %s is %b", $realtime, names[index], control[index]);
          unknown[index]++;
        end
      end
    end
  end

  // Both resets are held low for five ring periods and released apart, so that each
  // domain leaves reset on its own.
  initial begin
    #(4.0 * RING_PERIOD) checking = 1'b1;
    #(1.0 * RING_PERIOD + 0.2) rst_n = 1'b1;
    #(2.0 * RING_PERIOD + 2.5) ring_rst_n = 1'b1;
    #(20 * RING_PERIOD);

    foreach (names[index])
      $display("%s: %0d unknown samples", names[index], unknown[index]);
    if (unknown.sum() != 0) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end
