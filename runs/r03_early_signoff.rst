Early sign-off of the placed layouts
====================================

``signoff run --early`` was run on the placed DEF of each level (commit
da1409e layouts), which times the committed constraints in every mode and
corner with ideal clocks and checks the taps.

The first tile run failed ``sdc`` in both modes: no ``[[timing.port]]`` entry
gave the tile's ports a budget, a driver or a load, since the tile's limits
file has none. The implementation configuration now carries the budgets that
the flow document derives from the top's (engine edge 370 ps, spine edge
520 ps, ring 5 ns). The second run refused the tile index strap's zero input
delay (``tile_id[0]``: "[0, 0] ns as written at SS (max above 0)"). Moving the
strap to the spine edge's 520 ps then broke the flow's crossing bound from
``tile_id`` into the ring node by about 390 ps, so the strap now has a token
50 ps of its own (commit 90e2b90). The top's first run failed ``sdc`` on
``rst_n``, the scan ports and the clocks, for which the locked limits give no
functional budget; they now take the descriptors' 435 ps and the ring's 5 ns,
as the constraints set them (commit e76beb8).

.. list-table::
   :header-rows: 1

   * - Level
     - lock
     - placement (taps)
     - exceptions
     - constrained
     - sdc
     - Verdict
   * - ``acd_tile``, before
     - pass
     - pass
     - pass
     - pass
     - 13 of 21
     - FAIL
   * - ``acd_tile``, after
     - pass
     - pass
     - 3 of 3
     - 19 of 19
     - 21 of 21
     - PARTIAL (best possible)
   * - ``acd_top``, before
     - pass
     - pass
     - pass
     - pass
     - 17 of 21
     - FAIL
   * - ``acd_top``, after
     - pass
     - pass
     - 3 of 3
     - 19 of 19
     - 21 of 21
     - PARTIAL (best possible)

The early run judges no slack, clock latency or legal placement beyond taps.
It took 3.5 minutes on the tile and 11 minutes on the top at two and three
cores.
