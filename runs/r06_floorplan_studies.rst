Floorplan studies of the tile and the spine
===========================================

Two studies were run at placement and global route, each in a scratch copy of
the flow of about 08:00 (commit 6746729 is the nearest), to find why the tile
cannot reach 62% and why the spine overflows. Overflow is counted in
gcell edges after a trial global route, with the flow's 0.25 layer adjustment
on M2 to M5 unless stated.

Tile
----

Every attempt used the same netlist (depth 10) and went through a quick clock
tree and repair, so utilization is after the tree.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outline (um)
     - Utilization
     - Overflow
     - WNS at placement (ps)
   * - SRAM row in the middle (flow)
     - 185.33 x 120.96
     - 60.5%
     - 52,295
     - +29.2
   * - row in the middle, pin channels open to cells
     - 185.33 x 120.96
     - 61.9%
     - 60,644
     - +84.6
   * - row against the engine edge, channels open
     - 185.33 x 120.96
     - 59.7%
     - 77,458
     - +59.2
   * - row flush west, 8 um channels, logic column at the east edge
     - 185.33 x 120.96
     - 60.8%
     - 26,630
     - +45.8
   * - east column, logic columns at both edges
     - 194.94 x 115.02
     - 60.9%
     - 51,962
     - +32.0
   * - east column
     - 190.08 x 125.28
     - 53.3%
     - 16,033
     - +77
   * - east column
     - 195.48 x 129.60
     - 46.8%
     - 4,692
     - +71 (detailed route: 20 violations left)
   * - east column
     - 202.50 x 136.08
     - 38.9%
     - 1,214
     - +65.8 (detailed route: 0 violations)
   * - SRAM row in the middle (flow)
     - 207.36 x 138.24
     - 36.2%
     - 561
     - +81.6

The congestion is always horizontal M2 and M4 in the strips. The eight SRAMs
take 134 um of the width and 84 um of the height, and block M1 to M4, so the
tile's east-west wiring has only the strips' tracks, whatever the cells'
area. A logic column at the east edge halves the overflow at a given outline
from about 46% utilization upward, but no layout routed above about 47%. The
62% target is therefore not reachable with this macro set and M1 to M5; it
stays open with the routed figure of 38.1%.

.. figure:: pictures/r06_tile_row_121_congestion.png
   :width: 50%

   Overflow (red) in both strips at 185.33 x 120.96 um.

.. figure:: pictures/r06_tile_east_column_congestion.png
   :width: 50%

   The east logic column at 202.50 x 136.08 um.

Spine
-----

In the flow's placement without crossbar regions all overflow is on M2
(23,932 edges) and M4 (29,795). M3 and M5 stay under 100 and M6 and M7 at 0.
Counting the nets that cross the centre line x = 442 um, traced through
buffers, gives 3,385: 2,330 crossbar, 588 bypass, 344 allocator, 58 chain
table and 65 others. The spine offers 1,551 M2, 1,260 M4 and 945 M6
horizontal tracks at the router's pitches, 3,053 after the adjustment. The
plan also counted the M6 tracks over both tile rows, but the router reaches
only 40 to 60 um into them.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow
     - WNS at placement (ps)
   * - flow's placement
     - 53,815
     - +17.8
   * - crossbar split by tile (capture and output beside each tile)
     - 326,789
     - -95.9
   * - crossbar in nine fenced slices, 200 um span
     - 206,586
     - -631
   * - slices with a free lane along the spine
     - 161,140
     - +43.5
   * - bypass stage 2 in the channel between tiles 1 and 2, each bit in and
       out at one height, no crossbar regions
     - 24,910
     - -347.5 (bypass hops), -114.0 (others)
   * - the same with 0.15 adjustment on M2 to M5
     - 186
     - -347.5, -114.0
   * - flow's placement with 0.15 adjustment
     - 9,749
     - +17.8

Splitting the crossbar by tile makes every producer's bus run the whole spine,
which doubles the crossbar nets at the cuts between tile columns. Taking the
bypass out of the spine is the one change that nearly clears the overflow,
but its hops of about 436 um then fail timing, because repair places the
repeaters in the spine rows. The next attempt places the bypass stages and
one repeater a hop explicitly in the columns and channels at each bit's
height.

.. figure:: pictures/r06_top_baseline_congestion.png
   :width: 90%

   Demand over capacity by layer, M2 at the top to M7 at the bottom, in the
   flow's placement (blue 0, red 1.0, white 1.3 or more).
