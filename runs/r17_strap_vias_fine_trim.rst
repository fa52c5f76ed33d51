Strap vias, a finer tile trim and the top's setup met
=====================================================

This run rebuilt both levels from synthesis at commit ``92306d4``, at eight
threads into an empty build folder, and ran the tile's whole sign-off on it.
The top's slack and electrical checks ran alone on the same layout, and then
its whole sign-off at commit ``cd5a016``, which differs only in the testbench,
the checks document and the pending list. The layout carries two changes.

Tile strap vias
---------------

The M4.W.3 markers of r15 sat on the via pads between the tile's VSS strap at
x 104.18 to 104.50 um and the M4 rails of ``g_bank[2].u_sram_high``, which
begin at 104.27 um. The grid builder had clipped those 110 vias to the rails'
ends. The tile's grid stage now takes out every M4 to M5 via narrower than its
strap::

    grid: 110 strap vias clipped at SRAM rail ends taken out

The SRAM's rails are still fed by the straps that cross them whole. The tile
came out the same as at r13 in everything the flow reports (setup +12.9 ps,
hold +7.1 ps, 33,905 cells, 38.8%), and its LEF and three Liberty views are
byte for byte those of r13. Its whole sign-off, run with six cores and
``--record``, ended::

    SIGNOFF PASS acd_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +21.5 ps at SS, hold +9.3 ps, and 76.9 mW, as before. Its mutant
draw left three survivors, which the testbench now kills (commits
``ffa5527`` to ``0ddeaa4``, see the checks document, section Surviving
mutants). The mutant check alone, run again at commit ``cd5a016`` with an
output folder of its own, ended::

    PASS  mutants      2 of 2 items passed, 186 s
    all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The tile's whole sign-off, run again at commit ``cd5a016`` with the new
tests and six cores, ended ``SIGNOFF PASS acd_tile: 28 passed``, its record
check now among them, with the same timing, power and IR figures and 30 of 30
and 20 of 20 mutants caught.

Finer tile trim and the ECO margin
----------------------------------

At r16 the trim could move a tile's clock only by about 25 ps, and tiles 1
and 5 were left capturing at +2.7 ps. The trim now chooses among four moves,
each listed with the delay it was measured at on the r16 layout (25 ps
earlier, or 5, 17 or 29 ps later), and runs three rounds, each routed and
extracted again. The top's ECO repairs setup to an 8 ps margin, up from 5 ps.

.. list-table:: Worst engine path slacks of each tile after the trim, flow's timer at SS (ps)
   :header-rows: 1

   * - Tile
     - Moves
     - Launched by the tile
     - Captured by the tile
   * - 0, 4
     - none
     - -15.3, -15.2
     - +2.5, +2.7
   * - 1, 5
     - earlier, then later by 5 ps
     - +8.4, +8.1
     - +6.6, +6.8
   * - 2, 6
     - later by 17 ps
     - +16.5, +16.6
     - +16.6, +16.7
   * - 3, 7
     - later by 5 ps
     - +11.3, +11.4
     - +13.1, +13.1

The outputs of tiles 0 and 4 are repaired by the ECO, whose two rounds ended
at +0.1 ps and +1.0 ps. The flow's final report reads setup +1.1 ps and hold
+7.8 ps, with 90,208 cells (59,679 RVT, 30,529 LVT) and no router violation.

Sign-off's slack and electrical checks, run alone with an output folder of
their own, read::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 37 items passed
          fail pending/setup/func/SS: nothing fails under the pending row acd_top:slack:setup/func/SS: remove the row
    setup/func/SS   0.002471 ns (at least 0), eng0_s_tdata[88] to u_tile0/eng_s_tdata[88]
    hold/func/FF    0.004385 ns (at least 0), ring_in_valid to u_ring_node.data_next_q$_DFF_P_/D

The slack check failed only on the pending row, which commit ``cd5a016``
removes together with the M4.W.3 row.

.. list-table:: ``acd_top``, timing at SS and FF in the functional mode
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Flow's setup (ps)
     - +1.0
     - +1.1
   * - Sign-off setup (ps)
     - -1.2 (4 endpoints)
     - +2.5
   * - Sign-off hold at FF (ps)
     - +4.4
     - +4.4
   * - Tiles 1 and 5 capturing, flow (ps)
     - +2.7, +3.0
     - +6.6, +6.8

Whole sign-off of the top
-------------------------

The top's whole sign-off ran at commit ``cd5a016`` with twelve cores and
``--record``, and ended after 5 hours 25 minutes::

    PASS  mutants      2 of 2 items passed, 935 s
    PASS  lvs          7 of 7 items passed, 1805 s
    PASS  drc          3 of 3 items passed, 3603 s
            note: the deck ran on 630 of the die's 3150 windows; --seed draws others
    PASS  slack        36 of 36 items passed, 4964 s
    PASS  exceptions   3 of 3 items passed, 17772 s
    PASS  constrained  19 of 19 items passed, 17774 s
    PASS  sdc          21 of 21 items passed, 17778 s
    PASS  ir           2 of 2 items passed, 19312 s
    PASS  routing      6 of 6 items passed, 19505 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS acd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

DRC no longer flags M4.W.3. The mutant draw left the three survivors that the
checks document explains (28 of 30 and 19 of 20 caught). IR drop is 1.24% on
VDD and 1.26% on VSS against 2.2%, and power is 722.7 mW on the workload run
at TT. Most of the time went into the timing audits, which ran one after the
other on one core: the shift mode's at SS took 107 minutes and the functional
mode's about 110. A second run of the grid, macros, IR, routing, clocks and
levels checks alone, started while the audits ran, passed grid and macros and
was stopped once the whole run had reached IR. The figures of the whole run
are in ``runs/signoff.csv``.

Own checks
----------

``make -k checks`` on these layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - r17
   * - Scan shift
     - pass, every chain of both levels
   * - Four-state reset
     - pass at both levels, RTL and netlist
   * - Vt mix
     - pass, no SLVT; top 59,679 RVT and 30,529 LVT
   * - Equivalence
     - pass, synthesized and last netlists of both levels
   * - Utilization
     - fails: tile 37.7% against 62%; channels 10.4 um pass
   * - Clock skew at SS
     - fails: tile 31.3 ps, top 66.2 ps, 87.4 ps across the hierarchy
       (r15: 78.2 ps), against the flow's 30 ps
   * - Flat timing
     - fails: setup -13.9 ps at SS (TNS -398.9 ps), hold +8.1 ps at FF
       (r15: -8.6 ps and +8.1 ps)

The tiles' registers lie 26.2 ps after the top's own at SS by the clock
report (about 20 ps at r15), and flat timing counts the top's input budgets
from the mean of all registers, here 14 ps after the top's own. The inputs
captured at the top (``desc_data[10]`` to ``u_chain_table.desc_repeated``, ``byp_in`` to the
bypass's first stage) lose that much against sign-off, which counts from the
top's own registers. The engine inputs of tiles 0, 1, 4 and 5 follow. All
three misses stay in the pending list.

.. image:: pictures/r17_acd_top_final.png
   :width: 100%
   :alt: acd_top routed at r17

The tile's picture (``pictures/r17_acd_tile_final.png``) is the same image as
at r13, since the vias taken out are too small to show.
