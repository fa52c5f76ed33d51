Runs
====

One row for each run that decided something. Slack is at SS 0.63 V 100 C in
the functional mode, hold at FF, both from the flow's own timer unless the
row says sign-off. Overflow counts congested global-route edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`r01_first_synthesis`
     - 37829ff
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile 14,458 with macros, top 11,538 placed
   * - :doc:`r02_first_placement`
     - da1409e
     - acd_tile
     - detailed placement
     - +75.0
     - 0
     - -10.8 (before repair)
     - 54 (trial route)
     - not routed
     - 4,696
   * - :doc:`r02_first_placement`
     - da1409e
     - acd_top
     - detailed placement
     - +29.8
     - 0
     - -10.8 (before repair)
     - 0 (trial route)
     - not routed
     - 11,538
   * - :doc:`r03_early_signoff`
     - 90e2b90
     - both
     - early sign-off on the placed DEFs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r04_tile_routed`
     - b1ef413
     - acd_tile
     - GDS, whole sign-off
     - +29.2 (sign-off +32.4)
     - 0
     - +7.9 (sign-off +10.6)
     - 0
     - 0
     - 5,815
   * - :doc:`r05_top_first_route`
     - b1ef413
     - acd_top
     - GDS with router violations
     - -584.6
     - -1,291,706
     - -41.2
     - a few edges (0.15 adjustment)
     - 52,223
     - 12,261
   * - :doc:`r06_floorplan_studies`
     - 6746729
     - both
     - global route studies
     - see record
     - n/a
     - n/a
     - see record
     - n/a
     - n/a
