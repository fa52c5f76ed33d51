Integration notes
=================

Boxer-ACD is delivered as one hard block, ``acd_top``, which contains eight
copies of the hard block ``acd_tile``. This page says what chip integration
gets, and what it must provide. Port behaviour is in the interface
specification, and the floorplan and budgets in the plan.

Deliverables
------------

``make handoff`` builds the views of both levels into ``build/handoff/LEVEL``
from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``LEVEL.gds``
     - merged with the kit's cells; the SRAM macro stays an empty cell, as the
       kit ships no layout for it
   * - Abstract
     - ``LEVEL.lef``
     - pins and obstructions; the tile blocks M1 to M5, the top M1 to M7
   * - Timing models
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - one corner a session, written from the routed database and its
       parasitics, from constraints without driving cells
   * - Netlist
     - ``LEVEL.v``
     - the routed netlist, scan stitched
   * - Parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     -
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - as written by the flow; the sources are in ``constraints/``
   * - Scan definitions
     - ``scan_chains.txt``
     - every chain's scan-in and scan-out port and its flops in shift order
   * - Vt mix
     - ``build/LEVEL/reports/final_func_metrics.txt`` (``vt_mix``)
     - RVT and LVT cells only; no SLVT view enters any stage

Clocks and resets
-----------------

``core_clk`` runs at 870 ps in functional mode and 10 ns in scan shift, and
``ring_clk`` at 10 ns, asynchronous to the core. ``rst_n`` must be synchronous
to ``core_clk`` and ``ring_rst_n`` to ``ring_clk``. The chip's reset
controller synchronizes both and holds each low for at least three ring
periods. The block adds three reset registers of its own, so a port accepts a
transfer from the fourth edge after the reset is sampled high.

Port budgets
------------

The block takes the engine streams with 350 ps outside, the descriptors and
completions with 435 ps, the bypass bus with 470 ps and the ring with 5 ns,
each counted from the mean clock arrival at the block's port registers. Every
port that switches has a buffer beside its pin. Each stream port then meets a
two-entry register slice inside its tile, whose engine edge stands 5.4 um from
the die edge. The bypass bus crosses from the west edge to the east edge in
exactly three register stages.

Power
-----

The tile's supply pins are its M5 straps. The top has M8 and M9 straps over
the whole die with via stacks down to the tile and spine straps, and no supply
wiring on M6 or M7. Its supply pins are the M9 straps, a VDD and VSS pair
every 25 um. The IR-drop share is 0.8% for the tile and 2.2% for the
top, with one VDD and one VSS bump every 50 um assumed over the die. That bump
pitch is an assumption for integration to confirm.

Scan
----

``scan_en`` high shifts every chain, core chains on ``core_clk`` and the ring
chain on ``ring_clk``. The top has sixteen core chains and one ring chain
(``scan_in[16:0]``, ``scan_out[16:0]``), each running the top's flops and then
the tiles'. The scan flops have only an inverted output, so a chain may invert
the data it shifts; ``scan_chains.txt`` gives the order.

State of the views
------------------

The views of both levels come from the layouts of run r19, and both levels
are signed off. The top meets setup at SS by 8.4 ps and hold at FF by 1.4 ps
by sign-off's slack check, and its engine, descriptor and bypass ports keep that margin against
their budgets, which count from the mean clock arrival of the top's own
registers. ``eng_m_tlast`` is low while ``eng_m_tvalid`` is low, from reset
on, through one gate after its register.
``signoff/pending`` lists every open item and the README's table gives the
figures and the run behind each.
