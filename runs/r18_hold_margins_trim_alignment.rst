Hold margins, aligned tiles and flat timing met
===============================================

This run went through several layouts of the top, each built at eight threads
from the one before as the commits went in; the table at the end lists them.
The final layouts are those of commit ``2b3d80c``: a clean build of commit
``44a6cab`` into an empty folder gave byte-identical DEF, GDS and netlist
files and scan listings at both levels. The tile's whole sign-off ran on its
final layout, and the top's checks ran in five parts side by side (see
below).

The starting point was the flat timing miss of r17 (-12.6 ps at SS). Flat
timing counts the top's port budgets from the mean clock arrival of all
registers, and the tiles' registers sat 26.2 ps after the top's own, because
the route stage's trim had clocked the tiles late to meet their engine
inputs. Those inputs were slow for a reason of their own.

Hold padding in the tile
------------------------

The tile's engine input paths carried up to 280 ps of delay cells at SS. On
the r17 tile, ``eng_s_tdata[88]`` into its ingress slice met hold at FF by
43.6 ps against its 50 ps input margin, and the ECO had put one of its three
delay cells in while the path met hold by 21.6 ps. The layout tool's hold
repair also pads ends that meet the margin narrowly, unless told not to. The
r17 ECO began with one end missing hold by 0.003 ps::

    round 1: setup -38.3 ps, hold -0.0 ps, 0 slew violations

and its hold repair put in 792 buffers on 753 nets.

Of the tile's 6,746 delay cells, most sat on ends with 20 to 40 ps of hold
slack at FF. Hold repair now aims at each stage's margin and no further (a
setting in the tools' hooks), and the ECO repairs hold to 5 ps in the tile
and 8 ps at the top.

.. list-table:: ``acd_tile``, flow's timer and tile alone (ps)
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - Setup at SS
     - +12.9
     - +33.4
   * - Hold at FF
     - +7.1
     - +5.1
   * - Engine inputs, setup at SS
     - +14.7
     - +46.0
   * - Engine outputs, setup at SS
     - +46.7
     - +89.6
   * - Delay cells
     - 6,746
     - 3,733
   * - Cells, cell area
     - 33,905, 5,929 um2
     - 30,936, 5,762 um2

The tile's whole sign-off on this layout, with six cores and ``--record``,
ended::

    PASS  slack        36 of 36 items passed, 197 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  drc          3 of 3 items passed, 932 s
    PASS  mutants      2 of 2 items passed, 948 s
    SIGNOFF PASS acd_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +50.5 ps and hold +2.2 ps, IR drop 0.42%, 76.8 mW, and 30 of 30
and 20 of 20 mutants caught.

The descriptor's repeated-engine check
--------------------------------------

With the same repair at the top, the top's hold failed at FF on
``u_chain_table.desc_repeated``, which took the engine fields of
``desc_data`` through five levels of compare logic under the 435 ps input
budget. Its short paths from ``desc_data`` needed more delay than its long
paths had setup slack to give (-9.8 ps without padding, -49.1 ps with it).
A new ECO step puts delay cells before the last pin on the worst hold path
whose setup slack can pay for them (``flow/hold_mend.tcl``). Tried on the ECO
database of layout b, it put cells on 33 branches and stopped at -10.9 ps. The same register had missed flat setup at
r17. The RTL now captures every descriptor bit straight from its pin and
compares the engines in the check cycle from ``desc_count`` and
``desc_engine`` (commit ``4d5d8a1``, an RTL change after the freeze, with
this run as its reason). The status comes on the same cycle, and the twelve
bench runs pass.

Tiles aligned with the top
--------------------------

With the tile's engine paths faster, the trim of r17 still clocked the tiles
late. Once a tile's engine paths keep 15 ps, the trim now brings its
registers nearer the top's own instead, and has one more move, about 8 ps
earlier:

.. list-table:: Route-stage trim of the final top (flow's timer at SS, ps)
   :header-rows: 1

   * - Tile
     - Before: launch, capture, registers after the top's
     - After
   * - 0, 4
     - +58.2, +39.3, +26.6
     - +70.6, +26.8, +15.1
   * - 1, 5
     - +58.7, +44.7, +32.7
     - +87.1, +18.2, +1.7
   * - 2, 6
     - +37.7, +48.5, +36.6
     - +66.7, +21.6, +8.2
   * - 3, 7
     - +39.2, +47.0, +35.1
     - +70.2, +18.2, +4.9

Flat timing then read ring inputs at the top 6 ps worse than the top alone,
at -1.0 ps, which the top's ECO hold margin of 8 ps covers.

The scan chain that shifted inverted data
-----------------------------------------

The first layout with all of this failed the scan shift on chain 12, with all
262 checked bits inverted. The clock-tree stage stitches the chains again in
the order of the clock leaves and keeps an input port's own buffer at the
head of each chain, and it took an inverter for one: placement had put an
inverter pair behind ``scan_in[12]``, and the chain began between the two.
The stitch now keeps only buffers there. A shift cannot see two such links in
one chain, so a new check follows every listed link on the layout before the
shift (see the checks document, section Scan shift); it found this link and
passes the final layouts. The placed stitch and the tree's stitch now write
their own listings.

The top's sign-off in parts
---------------------------

The top's whole sign-off takes about five and a half hours, most of it in the
two timing audits, which run one after the other on one core. To see every
check on this layout within the session, its checks ran in five parts, each
with an output folder of its own, started together on this layout with the
configuration of commit ``44a6cab``:

.. list-table::
   :header-rows: 1

   * - Part
     - Checks
     - Result
   * - 1
     - exceptions, clocks, constrained, sdc
     - all passed, 202 min
   * - 2
     - slack, electrical, corners, parasitics
     - all passed, 34 min
   * - 3
     - drc
     - passed, 101 min on three cores
   * - 4
     - lvs, routing, placement, macros, grid, ir, power
     - all passed, 55 min
   * - 5
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, levels, goals
     - all passed, 22 min

Lines from their logs::

    PASS  slack        36 of 36 items passed, 2060 s
    PASS  drc          3 of 3 items passed, 6041 s
            note: 763357 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2951 s
    PASS  mutants      2 of 2 items passed, 1293 s
    PASS  exceptions   3 of 3 items passed, 12110 s
    PASS  clocks       16 of 16 items passed, 12110 s

Setup is +11.9 ps at SS (``scan_in[6]`` to ``u_bypass.west_q[300]``) and hold
+5.4 ps at FF (``u_alloc.unit_chain_select[116]`` to ``u_alloc.holdoff[5]``).
IR drop is 1.30% on VDD and 0.88% on VSS against 2.2%, and power is
720.9 mW. The mutant draw left the three survivors that the checks document
explains (28 of 30 and 19 of 20 caught). The clock check read 47.0 ps of
skew and 24.4 ps of port skew, against its 43.5 ps bound. The five parts
passed 29 checks, the same 29 that the whole run of r17 passed. They are no
sign-off: only the whole run's verdict signs a level off, and it has not been
made on this layout.

Results
-------

.. list-table:: Both levels, r17 against r18
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - Top, flow's setup at SS (ps)
     - +0.9
     - +10.3
   * - Top, flow's hold at FF (ps)
     - +7.8
     - +8.1
   * - Top cells (RVT, LVT)
     - 90,208 (59,679, 30,529)
     - 87,826 (56,335, 31,491)
   * - Flat setup at SS (ps)
     - -12.6, TNS -251.4
     - +13.3
   * - Flat hold at FF, functional and shift (ps)
     - +8.1, +6.2
     - +1.1, +1.1
   * - Tiles' registers after the top's, at SS (ps)
     - +26.2
     - +0.3
   * - Clock skew across the hierarchy, SS and FF (ps)
     - 87.4, 64.0
     - 52.5, 44.9
   * - Top's own skew, SS (ps)
     - 66.2
     - 46.9
   * - Tile skew, SS (ps)
     - 31.3
     - 37.0
   * - Tile utilization
     - 37.7%
     - 36.6%

Flat timing passes for the first time. The tile's skew at SS rose from 31.3 to
37.0 ps on the same tree, whose routes changed with the cells around them,
and its utilization fell with the delay cells taken out. Scan shift, four-state reset, Vt mix and
equivalence pass on both levels.

.. list-table:: Layouts of the top in this run
   :header-rows: 1

   * - Layout
     - Change
     - Outcome
   * - a
     - no hold padding at either level
     - flow hold -9.8 ps at ``desc_repeated``; flat setup -8.8 ps, hold -5.8 ps
   * - b
     - padding kept at the top
     - flow hold -49.1 ps at ``desc_repeated``; the mend, tried on its ECO database, stopped at -10.9 ps
   * - c
     - the RTL change
     - flow setup -0.7 ps (``scan_out[4]``); flat setup -3.9 ps, hold -9.6 ps
   * - d
     - trim toward the top's registers above 20 ps
     - flat setup +5.3 ps, hold -3.5 ps; only tiles 2 and 6 moved
   * - e
     - floor of 15 ps and the 8 ps move
     - flat setup +12.6 ps, hold -1.0 ps (ring inputs)
   * - f
     - ECO hold margin 8 ps at the top
     - flat timing met; scan shift failed on chain 12
   * - g
     - the stitch keeps only buffers
     - final: flat timing met, every scan link right

.. image:: pictures/r18_acd_top_final.png
   :width: 100%
   :alt: acd_top routed at r18

The tile's picture is ``pictures/r18_acd_tile_final.png``.
