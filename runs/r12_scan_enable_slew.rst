Scan enable slew mended in the ECO, and both levels' whole sign-off
===================================================================

Both levels were taken from their r11 route databases through the ECO, fill,
GDS, reports and views at eight threads, at commit ``e12ed54`` (slew on the
scan enable's tree repaired with the scan enable free) and ``f9cc157`` (GDS
without timestamps). The stages up to detailed routing were not run again, and
the tile's ECO passed its database through: its final database is the same
file as in r10. The whole sign-off of the tile and then of the top was run at
twelve cores with ``--record``.

Scan enable slew
----------------

Sign-off's electrical check at r11 failed on eight pins of the top's scan
enable tree, up to 361 ps against the 320 ps limit, while the flow reported no
slew miss at all. The functional mode holds ``scan_en`` at 0, and the flow's
timer gives a constant net no slew. The top's first ECO round counted two
misses elsewhere, freed the scan enable's leaf nets for repair, and repair
then sized two leaf buffers down from ``BUFx6f`` to ``BUFx2``, whose loads
it could not see. With the case analysis lifted, the flow's timer on the r11
layout reads 16 misses, up to 396 ps.

The ECO now counts and repairs slew with the scan enable free, and the final
electrical report is written the same way. On the r11 route its first round
found four misses, repaired them with the rest, and the second round found
none.

.. list-table:: ``acd_top`` routed, flow's timer
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Setup WNS at SS (ps)
     - -3.1 (22 endpoints, TNS -10.8)
     - -3.0 (12 endpoints, TNS -7.4)
   * - Hold WNS at FF (ps)
     - +8.6
     - +8.6
   * - Slew misses with the scan enable held
     - 0
     - 0
   * - Slew misses with the scan enable free
     - 16, up to 396 ps
     - 0
   * - Router violations
     - 0
     - 0
   * - Cells
     - 83,796
     - 83,797

The twelve endpoints are nine bypass first-stage inputs, the enable of one
clock gate in the chain table and the engine TREADY inputs of tiles 3 and 7.

Own checks on this layout (``make -k checks``): scan shift passes on every
chain of both levels, X-propagation passes, no SLVT cell, both netlists are
equivalent to their synthesis. Clock skew is as in r11 (tile 45.0 ps, top
110.3 ps, 130.2 ps across the hierarchy at SS), flat setup at SS is -22.9 ps
(TNS -6,632 ps) on the same TREADY paths and flat hold +8.6 ps at FF, and tile
utilization stays at 37.6%.

.. figure:: pictures/r12_acd_top_final.png
   :width: 90%

   ``acd_top`` of this run. The tile's layout is the database of r10, whose
   picture is ``pictures/r10_acd_tile_final.png``.

Tile
----

The tile's GDS was streamed again, now without timestamps, so sign-off took it
for a new one. Its whole run passed as in r11::

    SIGNOFF PASS acd_tile: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

with setup +20.4 ps at SS, hold +9.2 ps, 77.4 mW and the same 20 figures in
``runs/signoff.csv``.

Top
---

The top's whole run started at twelve cores and had not ended at landing,
after about 3 h 40 min: DRC took 70 minutes on its sample of 623 of the die's
3,115 windows, and the timing audits behind the sdc, constrained and
exceptions checks run one session at a time, port by port: the shift mode's
had taken over an hour and reached some 2,900 of the top's ports, with the
functional mode's still to come. Its verdicts so far:

.. list-table:: ``acd_top`` sign-off
   :header-rows: 1

   * - Check
     - r11 (partial)
     - r12
   * - slack
     - setup -13.0 ps at SS, hold +8.4 ps at FF
     - open: setup -12.0 ps at SS on 6 endpoints (TNS -35.9 ps), all engine
       TREADY inputs of tiles 3 and 7; hold +8.4 ps at FF
   * - electrical
     - 8 slew pins up to 361 ps
     - fail: no slew or load miss, but 4,720 engine ports reach the tiles with
       no buffer at the top, and the pending list still held the slew row,
       which was removed after the run had read it
   * - drc
     - stopped after 84 windows
     - fail: M6.W.2 (2,220 markers) and M4.W.3 (120 markers)
   * - lvs, grid, corners, parasitics, placement, gatesim, mutants,
       crossings, rtl, equiv, coverage, bench, structure, design, size, lock
     - passed where run
     - pass
   * - power
     - not run
     - pass, in a second run of clocks, power and IR alone with its own
       output folder; each tile counts with the 77.41 mW of its own run
   * - routing, macros, sdc, constrained, exceptions, clocks, ir, levels,
       record
     - not run
     - not reached at landing; the second run had not reached clocks and IR
       either

The M6 markers are the pads of the grid's stacked vias from the M8 straps
down to the M5 straps, 0.288 um wide and 1.536 um tall, against M6's maximum
width of 0.64 um. The M4 markers all lie on the tiles' vias from their M5
straps onto the SRAMs' M4 supply pins, whose pads are 96 nm tall, as the pins
are. The SRAM is a black box without layout. The tile's own run takes it as
its LEF pins, and its sample of 59 of the tile's 294 windows flagged nothing;
at the top the SRAM's cell inside the tile is empty. The kit's deck, run by
hand on a 20 um clip of the tile's own GDS around one SRAM's pins, flags the
same 34 pads there as on the same clip of the top. The port buffers are a requirement of sign-off that the top's flow
never met: the tiles' engine pins are joined to the ports by plain wires,
since the tiles come within 3 um of the die's edge and leave no row for a
buffer.

Tried and not taken
-------------------

The top's sign-off at r11 missed setup by 13 ps on ``eng3_m_tready`` and
``eng7_m_tready``. In sign-off's report the reference register for the input
budget is clocked at 752.6 ps (late), and tile 7's clock pin at 385.5 ps
(early), so the tile's registers come about 50 ps before the reference where
the tile's own timing assumed its own mean.

A tile with 400 ps on its engine inputs, 30 ps over its share, built cleanly
with the scan enable free in every design repair: setup +18.8 ps and hold
+4.9 ps by the flow, ``eng_m_tready`` at +38.9 ps against 400 ps (+14.0 ps
against 370 ps in r10), 32,274 cells. A whole sign-off of that tile passed every
check it reached (slack, electrical, corners, LVS, equivalence, RTL, bench,
coverage, macros, grid, crossings, placement, structure, size and design) and
was stopped before DRC, to keep to one whole run at a time. With placement's
first repair done with the scan enable held, as in the variants below from the
third row on, the tile came out at setup +12.9 ps, hold +7.1 ps and 33,905
cells.

A top built on the first of these tiles did not hold its timing, and the
variants below looked for the cause. Each was built from synthesis at eight
threads and judged at global route, after that stage's repairs:

.. list-table:: Top at global route
   :header-rows: 1

   * - Variant
     - Setup WNS (ps)
     - Hold buffers
   * - r11 (reference)
     - -37.1
     - 3,075
   * - tile at 400 ps, scan enable free in every design repair
     - -255.8
     - 5,197
   * - as above, but placement's first repair, which runs before the scan
       enable's tree exists, with it held
     - -114.7
     - 3,552
   * - tile at 370 ps, scan enable free in every design repair after the
       tree is built
     - -51.0
     - 4,004
   * - third row, with the clock tree built from ``BUFx12f`` and ``BUFx16f``
       only
     - -56.1
     - 4,482

Two variants were routed through the ECO and final reports:

.. list-table:: Top routed, flow's timer
   :header-rows: 1

   * - Variant
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Register clock arrival at SS (ps)
     - Router violations
   * - r12 (this run)
     - -3.0, 12 endpoints
     - +8.6
     - 642 - 746
     - 0
   * - tile at 370 ps, scan enable free after its tree
     - -16.3, 336 endpoints
     - +0.8
     - n/a
     - 0
   * - tile at 400 ps, scan enable free after its tree, clock tree from
       ``BUFx12f`` and ``BUFx16f`` only
     - -0.4, 5 endpoints (TNS -1.3)
     - +0.3
     - 628 - 677
     - 0

The larger clock buffers lowered the tree's insertion at the tree stage from
414 - 761 ps to 362 - 689 ps, the spread that the tree builder reports with
derates from 175.9 to 151.7 ps, and the routed registers' spread from 104 to
49 ps. That last variant's five misses are two scan outputs and three bypass
inputs, all within 0.4 ps, and its worst hold path is one descriptor input
register at +0.3 ps. It has not been through sign-off, and none of the variants
was merged.

The top's result at global route moves by up to 200 ps with small changes to
the tile's timing model or to placement. Three causes show in every variant.
The top's tree is about 700 ps deep at SS, because the tiles' clock pins sit
some seven buffer levels down the tree and the top's registers are padded by
the tiles' own insertion of about 300 ps, so the 5% derates take some 35 ps
from each side of every path between the levels. On the global routes the
tree spreads to 157 - 196 ps of skew after the clock repair. And the spine's
centre asks for 124% to 144% of what detailed routing can fill. The next step
is the last variant's whole sign-off, with the tile at 400 ps, and then a still
shorter tree, with the tiles' clock pins fed from a trunk of their own.
