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
   * - `r01_first_synthesis <r01_first_synthesis.rst>`__
     - 37829ff
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile 14,458 with macros, top 11,538 placed
   * - `r02_first_placement <r02_first_placement.rst>`__
     - da1409e
     - acd_tile
     - detailed placement
     - +75.0
     - 0
     - -10.8 (before repair)
     - 54 (trial route)
     - not routed
     - 4,696
   * - `r02_first_placement <r02_first_placement.rst>`__
     - da1409e
     - acd_top
     - detailed placement
     - +29.8
     - 0
     - -10.8 (before repair)
     - 0 (trial route)
     - not routed
     - 11,538
   * - `r03_early_signoff <r03_early_signoff.rst>`__
     - 90e2b90
     - both
     - early sign-off on the placed DEFs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r04_tile_routed <r04_tile_routed.rst>`__
     - b1ef413
     - acd_tile
     - GDS, whole sign-off
     - +29.2 (sign-off +32.4)
     - 0
     - +7.9 (sign-off +10.6)
     - 0
     - 0
     - 5,815
   * - `r05_top_first_route <r05_top_first_route.rst>`__
     - b1ef413
     - acd_top
     - GDS with router violations
     - -584.6
     - -1,291,706
     - -41.2
     - a few edges (0.15 adjustment)
     - 52,223
     - 12,261
   * - `r06_floorplan_studies <r06_floorplan_studies.rst>`__
     - 6746729
     - both
     - global route studies
     - see record
     - n/a
     - n/a
     - see record
     - n/a
     - n/a
   * - `r07_tile_signoff <r07_tile_signoff.rst>`__
     - 149d129
     - acd_tile
     - GDS, whole sign-off
     - -10.1 (sign-off +2.5)
     - -10.1
     - +0.9 (sign-off +0.2)
     - 0
     - 0
     - 5,835
   * - `r07_tile_signoff <r07_tile_signoff.rst>`__
     - 149d129
     - acd_top
     - GDS with router violations
     - -1,872
     - -3,876,066
     - -67.8
     - a few edges
     - 778,799
     - 17,209
   * - `r08_placement_current <r08_placement_current.rst>`__
     - 7bd2ba8
     - acd_tile
     - placement report
     - +44.7
     - 0
     - +0.6
     - n/a
     - n/a
     - n/a
   * - `r08_placement_current <r08_placement_current.rst>`__
     - 7bd2ba8
     - acd_top
     - placement report
     - -332.8
     - -395,132
     - +9.2
     - 20 (trial route)
     - n/a
     - 12,721
   * - `r09_top_routed <r09_top_routed.rst>`__
     - ac6f23a
     - acd_top
     - GDS, one router violation
     - -164.8
     - -1,540.6
     - -14.1
     - 25 edges
     - 1
     - 12,609
   * - `r10_both_routed <r10_both_routed.rst>`__
     - ce100ae
     - acd_tile
     - GDS, whole sign-off
     - +2.2 (sign-off +20.4)
     - 0
     - +6.7 (sign-off +9.2)
     - 0
     - 0
     - 5,915
   * - `r10_both_routed <r10_both_routed.rst>`__
     - c369e6d
     - acd_top
     - GDS
     - -58.1
     - -2,333.4
     - +7.9
     - 25 edges
     - 0
     - 13,254
   * - `r11_top_signoff <r11_top_signoff.rst>`__
     - 6c3aa7a
     - acd_top
     - GDS, partial sign-off
     - -3.1
     - -10.8
     - +8.6
     - 0
     - 0
     - 12,816
   * - `r11_top_signoff <r11_top_signoff.rst>`__
     - ce100ae
     - acd_tile
     - whole sign-off, SIGNOFF PASS
     - +2.2 (sign-off +20.4)
     - 0
     - +6.7 (sign-off +9.2)
     - 0
     - 0
     - 5,915
   * - `r12_scan_enable_slew <r12_scan_enable_slew.rst>`__
     - f9cc157
     - acd_tile
     - whole sign-off, SIGNOFF PASS
     - +2.2 (sign-off +20.4)
     - 0
     - +6.7 (sign-off +9.2)
     - 0
     - 0
     - 5,915
   * - `r12_scan_enable_slew <r12_scan_enable_slew.rst>`__
     - f9cc157
     - acd_top
     - whole sign-off, whole sign-off through DRC, stopped at landing before its
       timing audits, clocks, power and IR
     - -3.0 (sign-off -12.0)
     - -7.4
     - +8.6 (sign-off +8.4)
     - 0
     - 0 by the router; sign-off 2 rules fail (2,340 markers)
     - 12,817
   * - `r13_port_buffers <r13_port_buffers.rst>`__
     - 7842f14
     - acd_tile
     - whole sign-off, SIGNOFF PASS
     - +12.9 (sign-off +21.5)
     - 0
     - +7.1 (sign-off +9.3)
     - 0
     - 0
     - 5,929
   * - `r13_port_buffers <r13_port_buffers.rst>`__
     - 7842f14
     - acd_top
     - GDS and final reports
     - -10.4
     - -28.2
     - +4.0
     - 0 short of tracks
     - 0 by the router
     - 12,988
   * - `r14_tile_clock_trim <r14_tile_clock_trim.rst>`__
     - f809f93
     - acd_top
     - GDS, final reports and own checks; whole sign-off stopped after its
       first checks, as the outline failed the floorplan check
     - -4.7
     - -6.8
     - +4.0
     - 0 short of tracks
     - 0 by the router
     - 12,988
   * - `r15_top_signoff <r15_top_signoff.rst>`__
     - d640ff5
     - acd_top
     - GDS, own checks and whole sign-off
     - -0.8 (sign-off -5.0)
     - -1.1 (sign-off -13.8)
     - +7.8 (sign-off +4.4)
     - 0 short of tracks
     - 0 by the router; sign-off 1 rule open (178 markers)
     - 13,318
   * - `r16_eco_setup_margin <r16_eco_setup_margin.rst>`__
     - fcb3077
     - acd_top
     - GDS and final reports; sign-off's slack and electrical checks
     - +1.0 (sign-off -1.2)
     - 0
     - +7.8 (sign-off +4.4)
     - 0 short of tracks
     - 0 by the router
     - 13,320
   * - `r17_strap_vias_fine_trim <r17_strap_vias_fine_trim.rst>`__
     - 92306d4
     - acd_tile
     - GDS and whole sign-off, SIGNOFF PASS
     - +12.9 (sign-off +21.5)
     - 0
     - +7.1 (sign-off +9.3)
     - 12 edges short of tracks at global route
     - 0 by the router, sign-off DRC passed
     - 5,929
   * - `r17_strap_vias_fine_trim <r17_strap_vias_fine_trim.rst>`__
     - 92306d4
     - acd_top
     - GDS and whole sign-off, SIGNOFF PASS
     - +1.1 (sign-off +2.5)
     - 0
     - +7.8 (sign-off +4.4)
     - 0 short of tracks
     - 0 by the router, sign-off DRC passed
     - 13,321
   * - `r18_hold_margins_trim_alignment <r18_hold_margins_trim_alignment.rst>`__
     - 2b3d80c
     - acd_tile
     - GDS and whole sign-off, SIGNOFF PASS
     - +33.4 (sign-off +50.5)
     - 0
     - +5.1 (sign-off +2.2)
     - 11 edges short of tracks at global route
     - 0 by the router, sign-off DRC passed
     - 5,762
   * - `r18_hold_margins_trim_alignment <r18_hold_margins_trim_alignment.rst>`__
     - 2b3d80c
     - acd_top
     - GDS, sign-off's checks in parts
     - +10.3 (sign-off +11.9)
     - 0
     - +8.1 (sign-off +5.4)
     - 0 short of tracks
     - 0 by the router, sign-off DRC passed
     - 12,994
   * - `r19_lone_tile_grants <r19_lone_tile_grants.rst>`__
     - 3800c91
     - acd_tile
     - GDS and whole sign-off, SIGNOFF PASS
     - +4.7 (sign-off +35.6)
     - 0
     - +5.1 (sign-off +2.9)
     - 11 edges short of tracks at global route
     - 0 by the router, sign-off DRC passed
     - 5,819
   * - `r19_lone_tile_grants <r19_lone_tile_grants.rst>`__
     - 3800c91
     - acd_top
     - GDS and whole sign-off, SIGNOFF PASS
     - +8.6 (sign-off +8.4)
     - 0
     - +6.9 (sign-off +1.4)
     - 0 short of tracks
     - 0 by the router, sign-off DRC passed
     - 13,065
