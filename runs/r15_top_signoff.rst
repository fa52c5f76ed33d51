Paired M8 straps, wider columns, and the top's whole sign-off
=============================================================

This run rebuilt the top from its floorplan at commit ``d640ff5``, on the tile
of r13, and ran the top's whole sign-off at commit ``5f42cf5`` with twelve
cores and ``--record``.

Floorplan and grid
------------------

Run r14 kept 5.4 um engine edge margins for the port buffers, and its outline
fell to 2.54 : 1, which the floorplan check fails. A margin of 3.78 um (eight
rows) kept the outline at 2.57 : 1, but then each M8 pair could not cross the
narrow rows with both of its straps, and the grid builder left the VSS straps
of the north rows without a via stack. The margins stay at 5.4 um, and the
west and east columns grow from 12.096 to 16.416 um. At 15.876 um the router
found no access point for 5,340 tile pins, because the tiles' pins then lay
off the routing tracks; columns and channels are now multiples of 0.864 um.
The die is 893.376 x 347.76 um, 2.57 : 1.

At r13 and r14 only the VSS strap of the first M8 pair crossed the south port
buffers' rows. Each pair is now a VSS and a VDD strap 1 um apart, the spacing
that the technology LEF asks between wide M8 wires, every 10.725 um from
0.54 um. Over the rows of tiles 0 and 4, 38 VDD and 37 VSS M5 straps each
reach M8 through a stack, north and south. Other pitches near this one left
the north VSS straps without stacks, because the stacks sit at the strap's
centre, which then lay too close to the tile's halo.

Flow
----

The trim moved tiles 1 and 5 one level up the tree (from launching at
-11.5 ps and capturing at +25.7 ps to +14.3 ps and +2.7 ps). The ECO then
repaired the rest, among it an engine output of tile 0 that hold repair had
padded with three ``HB`` cells, -15.3 ps before the ECO.

.. list-table:: ``acd_top`` routed, flow's timer and own checks
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Setup WNS at SS (ps)
     - -4.7 (5 endpoints, TNS -6.8)
     - -0.8 (2 endpoints, TNS -1.1)
   * - Hold WNS at FF (ps)
     - +4.0
     - +7.8
   * - Router violations
     - 0
     - 0
   * - Cells
     - 87,459
     - 90,206
   * - Clock skew at SS, tile / top / across the hierarchy (ps)
     - 31.3 / 46.7 / 74.8
     - 31.3 / 66.2 / 78.2
   * - Flat setup at SS (ps)
     - -17.2 (TNS -3,342)
     - -8.6 (TNS -196), on bypass first-stage inputs
   * - Outline
     - 884.7 x 347.8 um, 2.54 : 1 (fails)
     - 893.4 x 347.8 um, 2.57 : 1

Scan shift, X-propagation, the Vt mix (no SLVT cell; 305,346 RVT and 56,100
LVT cells over both levels with the eight tiles), equivalence and the
floorplan check pass. Utilization fails as before (37.7% against 62%), and so
do clock skew and flat timing.

.. figure:: pictures/r15_acd_top_final.png
   :width: 90%

   ``acd_top`` of this run. The port buffers stand in the rows along the north
   and south edges. The tile's layout is that of r13
   (``pictures/r13_acd_tile_final.png``).

Sign-off
--------

.. list-table:: ``acd_top`` whole sign-off
   :header-rows: 1

   * - Check
     - r12
     - r15
   * - slack
     - open: setup -12.0 ps at SS
     - open: setup -5.0 ps at SS on 6 of 31,455 endpoints (TNS -13.8 ps), from
       ``u_tile0/xbar_tx_tag[23]`` to ``u_xbar.route_q[49]`` and on the engine
       inputs of tiles 1 and 5; hold +4.4 ps at FF
   * - lock, size, design, structure, bench, coverage, equiv, rtl, crossings,
       gatesim, mutants, grid, macros, power, placement, parasitics, corners
     - passed where run
     - pass
   * - electrical
     - fail: 4,720 engine ports without a buffer
     - pass
   * - drc
     - fail: M6.W.2 (2,220 markers) and M4.W.3 (120 markers)
     - open: M4.W.3 alone, 178 markers in 630 of the die's 3,150 windows; the
       other 774,916 markers lie in 15 rules that stock blocks break too
   * - lvs
     - pass
     - pass, in a second run of IR, routing, LVS, clocks and levels alone with
       its own output folder, started while the whole run was in its timing
       audits
   * - ir, routing, clocks, sdc, constrained, exceptions, levels, goals,
       record
     - not run, or not reached
     - not reported at landing: the whole run was in the shift mode's SS
       audit, which had run for over three hours, and the second run in its
       timing sessions

The slack check timed the tiles by their Liberty views, as its note says. Its
worst path runs from ``u_tile0/xbar_tx_tag[23]`` through six inverters across
the spine into ``u_xbar.route_q[49]``, with tile 0's clock pin at 437 ps
behind two hold-back buffers; the flow's timer read the same path at
-0.8 ps. Run r16 repairs the top's setup to a margin for this reason.

All 178 M4.W.3 markers lie at tile x 104.27 and 104.50. They are the edges of
the via pads that join the tile's VSS strap at x 104.18 to 104.50 to the M4
supply rails of the SRAM ``g_bank[2].u_sram_high``, whose rails begin at
x 104.27: that strap straddles the SRAM's west edge. No pad elsewhere on the
SRAMs was flagged. Moving the tile's straps off the SRAMs' edges needs a new
tile layout and a new tile sign-off, which were not started. Worked out from
the SRAMs' places and the strap pitch, not built: with the tile's straps
0.144 um further east (an offset of 1.344 um), every strap stands at least
50 nm clear of every SRAM edge and rail end, and no other shift on the
0.048 um grid does. A tile built so, at commit ``e79a4d8`` with that one
setting changed, routed with setup +0.7 ps and hold +3.4 ps by the flow's
timer (33,116 cells, no router violation), against +12.9 ps and +7.1 ps for
the signed-off tile; it was not taken, and neither its sign-off nor a top on
it was run.

The tile's own whole run was copied into this build's sign-off folder before
the top's run reached its levels check, since the top's run looks for it
there; the tile's GDS in this build is the same file that run judged.

