Both levels routed clean, and the tile's second whole sign-off
===============================================================

Both levels were built from a clean ``build/`` at eight threads from commit
``ce100ae``, with the ECO stage in rounds (commit ``c369e6d``) for the top.
The tile's whole sign-off was run at four cores with ``--record``.

Tile
----

The tile took the port skew and slew fixes (each SRAM's clock wire driven from
a buffer beside its tap, slew repaired again after each hold repair), 50 ps of
hold in hand on its engine inputs and 30 ps on its outputs, and an ECO stage
that also repairs slew. Its own ECO round took setup from -34.3 to +2.2 ps and
hold from -2.5 to +6.7 ps, with no router violation.

.. list-table:: Tile sign-off
   :header-rows: 1

   * - Check
     - r07
     - r10
   * - slack
     - pass, setup +2.5 ps, hold +0.2 ps
     - pass, setup +20.4 ps, hold +9.2 ps
   * - clocks
     - fail, port skew 69.1 ps
     - pass
   * - electrical
     - fail, 4 slews up to 398 ps
     - every pin within its limits; the check fails only because
       ``signoff/pending`` still listed the two slew rows, which the run asks
       to remove
   * - the other 23 checks that apply
     - pass
     - pass (drc, lvs, equiv, gatesim, ir, mutants and the rest)

Verdict line of the run::

    SIGNOFF FAIL acd_tile (not signed off): 26 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: 22,200 synthesized cells, 32,856 placed, 5,914.9 um2 of cells,
38.7% utilization by the flow's count, 77.4 mW, 1000 beats per 1,000 cycles.

Top
---

The top routed with no router violation. Its first ECO round took setup from
-53.2 to -50.0 ps and hold from -9.7 to +7.8 ps; two more rounds made setup
worse (-61.1, then -58.0 ps), because 86 slew misses stayed on bypass hops,
which repair may not touch, and each round rerouted about 900 nets.

.. list-table:: ``acd_top`` routed
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Router violations
     - 1
     - 0
   * - Setup WNS, SS (ps)
     - -164.8
     - -58.1 (475 endpoints)
   * - Hold WNS, FF (ps)
     - -14.1
     - +7.9
   * - Cells
     - 83,588
     - 87,714

Three causes remained. The hops of bypass bits 278 to 291, next to the spine,
went round detours where the spine's wires spill onto M6 over the tiles, up to
522 ps of slew. The bypass ports missed setup by up to 10.9 ps on 438 outputs:
the east column is clocked about 70 ps after the top's mean at SS but 19 ps
before it at FF, so hold repair padded the outputs at FF and turned their port
buffers into delay cells. The scan connection from tile 2 to tile 1, which the
tile's timing model times in the functional mode too, missed by 58 ps. Commit
``cf6326b`` keeps the bypass bits 46 um clear of the spine edges; the top
keeps one ECO round. Sign-off was not run on this top.

.. figure:: pictures/r10_acd_tile_final.png
   :width: 60%

   ``acd_tile`` of this run.
