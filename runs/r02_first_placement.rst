First placement of both levels
==============================

The flow ran from synthesis to detailed placement on both levels (commit
da1409e, ``XBAR_FIFO_DEPTH`` 8, four threads), with scan flops swapped in,
chains stitched by location, clock gates, 5% derates and the locked
uncertainty, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acd_tile``
     - ``acd_top``
   * - Placed standard cells
     - 23,509
     - 82,369
   * - Standard-cell area (um2)
     - 4,696
     - 11,538
   * - Outline (um)
     - 185.328 x 120.96
     - 796.608 x 306.72 (2.60 : 1)
   * - Utilization
     - 51.8%
     - 19.7%
   * - Setup WNS, func, SS (ps)
     - +75.0
     - +29.8
   * - Setup WNS, shift, SS (ps)
     - +4,209
     - +3,357
   * - Hold WNS, FF, before repair (ps)
     - -10.8
     - -10.8
   * - Congested edges, trial global route
     - 54
     - 0

The tile height was chosen from trial global routes. The SRAM row blocks M1 to
M4 across the middle, so every cell sits in the engine-edge or the spine-edge
strip, and a height of 116.64 um left 1,258 congested edges, 118.80 um left
182 and 120.96 um left 7. The pin channels between the macro pairs carry only
SRAM wiring and have soft blockages, so they count as free area that takes no
cells. That is why the tile's utilization is 52% against the 62% target, which
stays open until the routed tile is measured.

The spine is 60.48 um rather than the plan's 50 um. At 49.68 um a trial route
left 7,390 congested edges where each tile brings its 745 spine-edge pins, at
56.16 um two remained, at 60.48 um none. The die ratio is therefore 2.60 : 1
against about 2.7 : 1.

The tile's worst path runs from the segment table's order fields to the ring
register HELD (14 gates, +75 ps). Close behind are the outputs ANDed with the
final reset register. At the top, the worst functional path is a tile scan
output to a top scan output (+29.8 ps), followed by the allocator's head-hop
logic, 13 gate levels in 770 ps (+30 to +35 ps). The worst hold endpoints are
scan inputs, whose 0 ps minimum delay meets the 8 ps hold uncertainty. Clock
tree and hold repair were not run in this pass.

.. figure:: pictures/r02_acd_tile_place.png
   :width: 60%

   ``acd_tile`` after detailed placement.

.. figure:: pictures/r02_acd_top_place.png
   :width: 90%

   ``acd_top`` after detailed placement, tiles as hard macros.
