First routed tile and its first whole sign-off
==============================================

The tile went from placement to GDS (commit 6746729 holds the flow; the run
was made on the RTL of commit b1ef413, eight threads). The SRAM clock pins are
taken off the tree before clock tree synthesis and hung on the ungated
register tree afterwards, each through its own buffer, 10 ps ahead of the
registers' mean arrival. Clock gates are moved to the middle of their
registers before the tree, and the scan chains are reordered by clock leaf
after it.

Routing first failed at the planned outline. At 185.33 x 120.96 um, after the
tree and repair, global routing overflowed on 38,009 edges, all horizontal M2
and M4 in the two strips beside the SRAM row, and a trial detailed route gave
up at 54,249 violations. The row blocks M1 to M4 over 134 of the tile's width,
so every east-west wire runs in the strips. Taller outlines were tried:

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Overflowed edges
     - Detailed route
   * - 185.3 x 121.0
     - 38,009
     - stalled at 54,249
   * - 185.3 x 129.6
     - 6,085
     - not run
   * - 185.3 x 138.2
     - 1,081
     - not run
   * - 205.2 x 138.2
     - 183
     - 3 violations (M4 spacing between abutting macros)
   * - 207.36 x 138.24, 1.08 um gap in each back-to-back pair
     - 0
     - 0 violations in 42 s

The flow's first routed tile missed setup by 87 ps on the east bank's SRAM
write data, with the SRAMs clocked 80 ps early. With 10 ps of advance and
one ECO round (sizing and buffering) the routed tile reached:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup WNS, func, SS (ps)
     - +29.2
     - +32.4 (bank 3 write data)
   * - Hold WNS, FF (ps)
     - +7.9
     - +10.6
   * - Setup WNS, shift, SS (ps)
     - +3,808
     - +4,002
   * - Router violations
     - 0
     - routing check passes
   * - Cells, cell area
     - 32,665, 5,815 um2
     -
   * - Utilization
     - 38.1%
     -
   * - Core clock latency at SS
     - 265 to 343 ps
     -

The first whole sign-off of this tile (``signoff run signoff/acd_tile.toml``)
ended SIGNOFF FAIL with 18 checks passed, among them lvs, drc, routing,
placement, macros, grid, slack, electrical, sdc, constrained, exceptions,
bench, coverage and mutants. What failed:

- ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power`` and ``ir`` could
  not run: "Cannot add cell \\scan_en_tree_0_0 because a signal with the same
  name was already created". The scan enable tree named each buffer and its
  output net alike. ``parasitics`` failed on the same 1,083 nets ("no or
  partial parasitics"). The tree's buffers now have their own names
  (commit 6746729).
- ``gatesim`` failed every run from every start: the crossbar's
  single-sender assertion fired in the first cycles from a random power-up
  state, before the reset pipeline had filled. The RTL checks now wait for a
  flag that only a reset sets (commit 149d129).
- ``clocks``: port skew at SS 57.7 ps against 43.5 ps on 3 of 1,576 port
  registers (worst ``u_ingress.u_slice.ready_q``, 341 ps against a mean of
  283 ps). The tree leaves clock tree synthesis with 20 ps of skew and spreads
  to 78 ps through the later repairs.
- ``record``: runs/signoff.csv had no row yet.

.. figure:: pictures/r04_acd_tile_final.png
   :width: 60%

   ``acd_tile`` routed, 207.36 x 138.24 um.
