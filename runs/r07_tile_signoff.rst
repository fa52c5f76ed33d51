Rebuilt tile and its second whole sign-off
==========================================

Both levels were rebuilt from synthesis with the hop-start fix in the ingress
(commit 149d129) and the scan enable tree's renamed buffers, at eight
threads. The tile's whole sign-off was then run with ``--record``, which
wrote ``runs/signoff.csv``.

.. list-table:: Tile sign-off, first and second run
   :header-rows: 1

   * - Check
     - First run (r04)
     - Second run
   * - equiv, rtl, structure, crossings, power, ir
     - could not run (buffer and net named alike)
     - equiv, rtl, power and ir pass; structure and crossings failed, and
       pass after the configuration listed them (below)
   * - parasitics
     - 1,083 nets without parasitics
     - pass
   * - gatesim
     - 0 of 13 (crossbar check before reset)
     - 0 of 24 (credit check armed by a random reset at the first edge);
       24 of 24 after commit 7bd2ba8
   * - slack
     - pass
     - pass: setup +2.5 ps at SS, hold +0.2 ps at FF
   * - clocks
     - port skew 57.7 ps
     - port skew 69.1 ps, clock skew 79.9 ps
   * - electrical
     - pass
     - 4 hold buffer outputs at up to 398 ps slew against 320 ps
   * - drc, lvs, routing, placement, macros, grid, sdc, constrained,
       exceptions, bench, coverage, mutants
     - pass
     - pass

The structure check failed on the eight destination bits of ``xbar_rx_tag``,
which the consumer tile has no use for, and crossings on the ring node's
handshake, the core-reset indication, the held access and read data, and the
tile index strap. They are now listed in ``signoff/acd_tile.toml`` with their
schemes, and a run of those checks (with gatesim) passed on the same layout.
The verdict stays SIGNOFF FAIL on clocks and electrical, both listed in
``signoff/pending``.

Figures of the second run: 22,190 synthesized cells (9,726 registers),
32,165 placed cells, 5,835 um2 of cells, IR drop 0.52% (3.65 mV) against the
tile's 0.8% share, power 77.4 mW in the workload, of which 55.5 mW are the
eight SRAMs at 3.5 mW each in the limits' model and the activity of the run.
The flow's own timer read -10.1 ps of setup on one endpoint, where sign-off
reads +2.5 ps.

The top was rebuilt too. With the larger tile its detailed route left
778,799 violations, and the router stopped early. Its final report first
read 0 violations, because the report's date was compared with the wrong
database; commit 2669245 fixed the count. Setup is -1,872 ps and hold
-67.8 ps in the flow.

.. figure:: pictures/r07_acd_tile_final.png
   :width: 60%

   ``acd_tile`` of this run.

.. figure:: pictures/r07_acd_top_final.png
   :width: 90%

   ``acd_top`` of this run, not routed clean.
