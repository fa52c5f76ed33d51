Top near closure, and its first sign-off
=========================================

The top was built from a clean ``build/`` at eight threads from commit
``cf6326b`` (bypass bits clear of the spine edges), and its ECO stage and
reports were run again at commit ``6c3aa7a`` (slew repaired after the ECO's
hold buffers and on the scan enable's leaves). The tile's layout is that of
r10; its stages were not changed.

Layout
------

Keeping the bypass bits 46 um clear of the tile rows' spine edges took every
hop off the detours of r10. The first ECO round then repaired 2 slew misses,
took setup from -78.5 to -3.1 ps and hold from -39.1 to +8.6 ps, and a second
round found nothing more to gain.

.. list-table:: ``acd_top`` routed, flow's timer
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup WNS at SS (ps)
     - -58.1 (475 endpoints)
     - -3.1 (22 endpoints, TNS -10.8)
   * - Hold WNS at FF (ps)
     - +7.9
     - +8.6
   * - Slew misses
     - 86
     - 0
   * - Router violations
     - 0
     - 0
   * - Cells
     - 87,714
     - 83,796
   * - Global-route setup WNS (ps)
     - -78.6
     - -37.1

The 22 endpoints are 18 bypass first-stage inputs (up to -3.2 ps), the engine
TREADY inputs of tiles 3 and 7 (-5.1 ps at the tile pin) and two chain-table
registers. The west column is clocked about 90 ps before the top's mean at SS
and after it at FF, so hold repair pads ``byp_in`` at FF and the padding costs
setup at SS.

Own checks on this layout: ``make clock-report`` gives 110.3 ps of skew among
the top's registers at SS and 130.2 ps across the hierarchy, the tiles'
registers 30.7 ps after the top's mean; ``make flat-timing`` gives setup
-22.5 ps at SS on ``eng3_m_tready`` and ``eng7_m_tready`` into the tiles'
egress registers (TNS -6,445 ps) and hold +8.6 ps at FF; ``make scan-sim``
shifts every chain of both levels with no mismatch; ``make vt-mix`` finds no
SLVT cell. The global route ended with no congested gcell edge, with the
bypass over the outer part of each tile row and the spine's wires spilling onto
M6 over the inner 46 um.

Sign-off
--------

A whole sign-off of the top was started at four cores. It passed lock, size,
design, bench, coverage, gate-level simulation, placement, grid, mutants and
LVS, and failed three checks on its configuration: structure (the reserved
descriptor bits, ignored, and completion bits, zero), crossings (the top's own
ring node, which the tile's configuration lists already) and equivalence and
RTL (the tiles' scan inputs, which the RTL ties low and the layout stitches).
DRC had then finished 84 of its 623 windows in 39 minutes, about five hours in
all, so the run was stopped. Commit ``985842f`` lists those cases, and the
tiles' scan inputs are held low for the comparison, as scan_en is.

Two runs with ``--only`` followed on the same layout. One of ``equiv`` and
``rtl`` passed both (``SIGNOFF PARTIAL acd_top (not signed off): 2 passed``).
The other, of every check but DRC and those already passed, was still running
at landing. It passed structure with the allowances, and its timing sessions
for func at FF and SS had finished::

    func FF hold:  +0.0084 ns (MET)
    func SS setup: -0.0130 ns (VIOLATED), eng7_m_tready to u_tile7, 5 endpoints
    func SS slew:  load_slew78189/A 0.361 ns against 0.320 (8 pins over)
    func SS min period: u_tile0/core_clk 0.8678 ns against 0.870 (MET)

The setup miss is the one that flat timing shows: tiles 3 and 7 are clocked
about 20 ps before the others, and the tile keeps no setup margin on its engine
inputs. Its errors on equiv and rtl come from a version of the configuration
that named the tiles' pins as ports, which sign-off refuses. The top's DRC,
IR, power, clocks and electrical verdicts are not on record.

The tile's whole sign-off was run again on the layout of r10 once the stale
slew rows had left ``signoff/pending``::

    SIGNOFF PASS acd_tile: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

with setup +20.4 ps at SS, hold +9.2 ps, port skew 31.2 ps, clock skew
39.7 ps, IR drop 0.51% (3.56 mV) and 77.4 mW in the workload.

.. figure:: pictures/r11_acd_top_final.png
   :width: 90%

   ``acd_top`` of this run: the bypass bits over the outer part of each tile
   row, the spine's wiring between the rows.
