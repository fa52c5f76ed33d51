Engine port buffers and shorter grid via stacks
===============================================

This run took the top from its floorplan to GDS at commit ``7842f14``, on the
tile of the second r12 variant (engine inputs at 400 ps, rebuilt from
synthesis and identical to the one the whole tile sign-off below judged). It
mends two of the misses that the top's sign-off found at r12.

Port buffers
------------

Sign-off's electrical check asks for a buffer or pad at every port that
switches. At r12 the 4,720 engine ports met their tile pins by plain wires,
because the tiles stood 2.16 um from the die's edge and the strip between had
rows for two cells at most. The edge margin is now 5.4 um, which leaves 14
rows between the die edge and each tile row, and one ``BUFx3`` joins each
engine port to its tile pin. The buffers are made before global placement,
which put all 4,720 of them in those rows, and repair keeps them. The M8
straps start at 0.54 um, so that the first and the last pair cross those
rows. The die is 884.736 x 347.76 um (2.54 : 1).

M6 width
--------

Sign-off's DRC at r12 found 2,220 markers of M6.W.2 (M6 at most 0.64 um
wide across its direction) on the grid's M5 to M8 via stacks, whose M6 pads
were 1.536 um tall, the height of the M8 strap. The stacks now keep six rows
of cuts, and their M6 pads are 0.444 um tall (0.422 um where the M7 to M8
cuts set the height).

Result
------

.. list-table:: ``acd_top`` routed, flow's timer
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Setup WNS at SS (ps)
     - -3.0 (12 endpoints, TNS -7.4)
     - -10.4 (9 endpoints, TNS -28.2)
   * - Hold WNS at FF (ps)
     - +8.6
     - +4.0
   * - Slew misses
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Cells
     - 83,797
     - 87,436

The two worst endpoints are engine outputs of tiles 2 and 6
(``eng2_m_tdata[237]`` at -10.4 ps). The port buffer takes 28 ps there at SS,
against the 20 ps that the plan allows for it, and the top clocks those two
tiles' registers about 50 ps after its own mean arrival (clock pins at 424 ps,
the top's registers' mean at 642.6 ps, the tile's own mean 269.9 ps). The
same tiles' engine inputs keep 25.7 ps. Resizing the port buffer from
``BUFx2`` to ``BUFx6f`` moved the output's slack by less than 2 ps either way,
so the clock is the cause, and run r14 trims it. The other seven endpoints
are bypass and descriptor inputs and one chain-table register, as at r12.

Tried and not taken
-------------------

Hanging the tiles' core clock pins on the standing register tree, as the tile
hangs its SRAMs, was built up to global routing. Without the tiles as sinks
the tree builder gave the top's registers 502 to 517 ps, but a tile pin hung
on the tap nearest its aim of 198 to 207 ps was fed by one unbuffered wire,
and came out between 173 and 688 ps. That run was stopped.

Tile
----

The tile of this run passed its whole sign-off at six cores::

    SIGNOFF PASS acd_tile: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

with setup +21.5 ps and hold +9.3 ps (sign-off's figures), 76.9 mW and IR
drop 0.43%. Its DRC ran on 59 of the tile's 294 windows and found nothing
beyond the stock cells' markers. Its figures are in ``runs/signoff.csv``.

.. figure:: pictures/r13_acd_tile_final.png
   :width: 90%

   ``acd_tile`` as signed off in this run, the tile of every later run.
