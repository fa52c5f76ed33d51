Top routed: bypass out of the spine, tiles' clocks set again
=============================================================

The top had never routed: at r07 the router left 778,799 violations. This run
took the bypass bus out of the spine and mended three things that global
routing showed. Both levels were built from a clean ``build/`` at eight
threads, from commit ``ac6f23a`` with the tile's engine-edge hold margin of
30 ps (committed in ``ce100ae``).

What changed
------------

The bypass bus now runs bit by bit along one M6 track over the tiles. Its
first stage stands in the west column, its second in the channel between tiles
1 and 2, and its third in the east column, each at the height of the bit's
pins. A BUFx16f beside the first two stages drives each hop of about 215 um,
and the netlist's inverter on each hop, resized to INVx13, stands in the
channel halfway along. These 4,032 cells are fixed before global placement and
their hop wires are kept from repair. The crossbar and bypass regions of r07
and r08 are gone, so the placer gathers the crossbar at the centre.

At the first global route the paths across the spine were chains of up to 14
small buffers. Repair had buffered 27,132 nets into and over the tiles against
crosstalk, which no limit asks for. The layout tool's own hook now turns those
cures off, and 1,648 buffers were added instead of 29,132.

The routed clock wires were slower than the tree's estimate, so the tiles'
registers came up to 77 ps before the top's and the engine ports failed both
ways. The global-route stage now evens out the top's tree on its routes, sets
each tile's clock pin again against the top's mean arrival, and reads the
constraints again, so that port budgets count from the mean on those routes.
Clock trunks route on M6 and M7.

.. list-table:: ``acd_top`` at global route, flow's timer, SS setup and FF hold
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - bypass out of the spine, crosstalk cures on
     - -434.1
     - -98.2
   * - crosstalk cures off, clock trunks on M6 and M7
     - -164.9
     - -145.8
   * - tile clock pins set again, constraints read again, tree evened out
     - -56.3
     - -21.6
   * - tile's engine edge keeps 30 ps of hold in hand
     - -67.7
     - +1.0

Placement met the placement target: setup +6.3 ps at SS on ideal clocks, hold
+4.9 ps, 76,104 cells.

Routed result
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - Router violations
     - 778,799
     - 1 (the router's 1,500 s limit)
   * - Setup WNS at SS (ps)
     - -1,872
     - -164.8 (52 endpoints, TNS -1,540.6)
   * - Hold WNS at FF (ps)
     - -67.8
     - -14.1 (236 endpoints)
   * - Cells
     - about 147,000
     - 83,588
   * - Top clock latency at SS (ps)
     - n/a
     - 636.5 to 714.0

The router's violations fell from 1,078 after its fifth pass to 11 after the
twelfth and 1 when its time ran out. Global routing left 25 congested gcell
edges, and reported 9% of the die over what detailed routing fills, near the
centre of the spine.

The worst setup endpoints are crossbar output registers (-164.8 ps on
``u_xbar.g_output[0].output_data[161]``, where an SDFHx1 capture register
drives 23.7 fF at 372 ps of slew and the output register is clocked 120 ps
before it), the allocator's head registers (-79 ps) and crossbar receive pins
of tiles 0 and 4 (-78 ps). The ECO stage did not run: the top's own ECO script
skipped any routing with router violations, a rule left from r07. The hold
misses are the engine inputs of tiles 2 and 6, which the top joins by plain
wires: those tiles are clocked late at FF by up to 45 ps, beyond the 30 ps that
the tile kept.

Follow-up, in commit ``ce100ae``: the tile keeps 50 ps of hold on its engine
inputs, the ECO stage also repairs slew and routes the router's last
violations, the top uses the shared ECO stage, and the router gets 2,700 s.
Sign-off was not run on this layout.

.. figure:: pictures/r09_acd_top_final.png
   :width: 90%

   ``acd_top`` of this run: the bypass bits run over the tiles on M6, and the
   spine's wiring crowds its centre.
