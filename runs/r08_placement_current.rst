Placement with the current floorplan
====================================

The placement reports of both levels were made again on the layouts of r07
(commit 7bd2ba8's flow, eight threads), to compare with the first placement
(r02) now that the tile is 207.36 x 138.24 um and the top's crossbar registers
have placement regions beside their tiles.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acd_tile`` r02
     - ``acd_tile`` now
     - ``acd_top`` r02
     - ``acd_top`` now
   * - Setup WNS, func, SS, ideal clocks (ps)
     - +75.0
     - +44.7
     - +29.8
     - -332.8
   * - Setup TNS (ps)
     - 0
     - 0
     - 0
     - -395,132
   * - Hold WNS, FF (ps)
     - -10.8
     - +0.6
     - -10.8
     - +9.2
   * - Placed cells
     - 23,509
     - 26,397
     - 82,369
     - 91,132

The top's worst endpoints are all crossbar output registers
(``u_xbar.g_output[1].output_data[127]``, -332.8 ps): with the capture
registers beside the producer tiles and the output registers beside the
consumer tiles, the mux and up to about 650 um of wire sit in one cycle, and
the wider die made the spine about 88 um longer than at r02. The placement
target of about 5% of the period (-44 ps) is met by the tile and missed by
the top. Without the regions the placer gathers the crossbar at the centre,
which meets timing at placement but overflows the spine (r06).
