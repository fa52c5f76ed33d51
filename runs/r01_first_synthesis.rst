First synthesis and the FIFO depth
==================================

Both levels were synthesized at full size from the first complete RTL (commit
37829ff) with the RVT and LVT cells at SS and the SRAM's only view, in trial
runs at four threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Plan
   * - ``acd_tile``, ``XBAR_FIFO_DEPTH`` = 8
     - 20,746 (8 macros, 26 clock gates)
     - 8,601
     - 32,000
   * - ``acd_tile``, depth 9
     - 21,116
     - 9,163
     - 32,000
   * - ``acd_tile``, depth 10
     - 22,215
     - 9,725
     - 32,000
   * - ``acd_top`` (tiles as black boxes)
     - 51,622
     - 12,971
     - 36,000

The tile's registers are close to the plan (about 7,900 flops), but its other
logic is far smaller than the 24,000 cells the plan assumed, mostly because
the segment table search and the bank muxes map to wide AND-OR cells. The top
is larger than planned. The crossbar (16,700 cells), the allocator and credit
unit (18,200) and the chain table (11,200) carry about 9,100 inverters on the
inverted outputs of the scan flops, and the 286-bit 8-to-1 crossbar mux.
Nothing was added to reach a size and nothing was cut.

The round trip of 12 cycles sets the depth floor at 8. Within the accepted
range of 8 to 10 we chose depth 10 (commit a09ab97), which brings the tile
nearest its estimate and lets the credit loop carry a round trip of up to 16
cycles at one beat per cycle. The planned sizes are corrected to about 22,000
cells for each tile and 52,000 for the top's own logic. The committed
testbench passed all twelve runs at depth 10, with every stream port at 1000
beats per 1,000 cycles in the workload.

The synthesis estimate put the tile 42 ps short of 870 ps at the outputs that
are ANDed with the final reset register. Placement met it (record r02).
