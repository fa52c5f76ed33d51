Tile clock trim after routing
=============================

This run rebuilt the top from its floorplan at commit ``f809f93``, on the tile
of r13, with one change: after detailed routing the route stage now trims
each tile's clock pin on the extracted parasitics.

Cause
-----

At r13 the engine outputs of tiles 2 and 6 missed setup by 10.4 ps, while
their engine inputs kept 25.7 ps. Each engine path runs through a port buffer
that repair keeps, so only the tile's clock moves its slack. The worst setup
slack of each tile's engine paths on the routed r13 layout, by the flow's
timer at SS:

.. list-table:: Engine paths of each tile at r13 (ps)
   :header-rows: 1

   * - Tile
     - Launched by the tile
     - Captured by the tile
   * - 0, 4
     - +10.0
     - +18.4
   * - 1, 5
     - +18.2
     - +16.0
   * - 2, 6
     - -10.3, -9.8
     - +25.7, +25.8
   * - 3, 7
     - +10.6, +10.8
     - +7.7, +7.5

The tree places a tile's registers to within about 20 ps of where they
belong, and from the tree's estimate to the extracted layout they moved by a
further 28 to 45 ps, different for each tile. Only the extracted layout can
set them to a few picoseconds.

Fix
---

The route stage takes each tile's worst engine slacks, launched and captured,
and moves the tile's clock pin where that raises the lesser of the two: one
level up the tree, past the buffer that drives it (about 25 ps earlier), or
behind one more ``BUFx2`` (about 30 ps later). A tile moves once, and each
round is routed incrementally and extracted again. Here tiles 2 and 6 moved
up, past the leaf buffer that drove both of them:

::

    trim round 1: u_tile2 launches at -10.3 ps, captures at 25.7 ps, move earlier
    trim round 1: u_tile6 launches at -9.8 ps, captures at 25.8 ps, move earlier
    trimmed: u_tile2 launches at 15.2 ps, captures at 2.9 ps
    trimmed: u_tile6 launches at 15.7 ps, captures at 3.1 ps

.. list-table:: ``acd_top`` routed, flow's timer and own checks
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - Setup WNS at SS (ps)
     - -10.4 (9 endpoints, TNS -28.2)
     - -4.7 (5 endpoints, TNS -6.8)
   * - Hold WNS at FF (ps)
     - +4.0
     - +4.0
   * - Router violations
     - 0
     - 0
   * - Cells
     - 87,436
     - 87,459
   * - Clock skew at SS, tile / top / across the hierarchy (ps)
     - not measured (r12: 45.0 / 110.3 / 130.2)
     - 31.3 / 46.7 / 74.8
   * - Flat setup at SS (ps)
     - not measured (r12: -22.9, TNS -6,632)
     - -17.2 (TNS -3,342)

No engine path fails any more. The five endpoints left are the descriptor
input into the chain table's repeat check (-4.7 ps, two hold buffers on its
path), three bypass first-stage inputs and one chain-table register. Flat
timing fails on the same kind of path: it counts the input budgets from the
mean arrival of all registers, the tiles' included, which lie about 20 ps
after the top's own, so the descriptor and bypass inputs read some 12 ps worse
there. The other own checks passed: scan shift on every chain of both levels,
X-propagation, no SLVT cell, and equivalence of both netlists with their
synthesis. The clock skew figures are the own clock report's, against the
flow's 30 ps bound.

Tried and not taken
-------------------

A first version of the trim read its slacks before the extraction had reached
the timer, and moved tiles 0, 1, 4 and 5 on placement estimates; it also
moved a tile every round, so tiles 1 and 5 went up, down and up again. The
trim now uses the extracted parasitics, counts the engine paths alone (the
ECO after it repairs the spine's paths), and moves a tile once.

Outline
-------

With 5.4 um edge margins and the 12.096 um columns of before, the die was
884.736 x 347.76 um, 2.54 : 1, which the floorplan check fails against
2.7 : 1 within 5%. The whole sign-off started on this layout was stopped
after its first checks, and run r15 widens the columns.
