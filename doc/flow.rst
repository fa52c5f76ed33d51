Implementation flow
===================

Boxer-ACD is hardened in two levels. ``acd_tile`` is laid out once and placed eight
times as a hard macro inside ``acd_top``, which adds the spine logic (chain table,
allocator, crossbar, bypass, ring node) between two rows of four tiles. Both levels go
through the same Tcl flow, one script per stage, each stage reading the database of the
stage before it and saving its own. Make drives the stages and redoes one only when the
content of its inputs has changed. The tools behind each step are listed in
``tools/README.rst``.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds
   * - ``make lib``
     - the library set-up in ``build/lib``
   * - ``make tile-synth``, ``make top-synth``
     - the synthesized netlist of a level
   * - ``make tile-floorplan``, ``make top-floorplan``
     - outline, macros, taps, power grid, pins and scan flops
   * - ``make tile-place``, ``make top-place``
     - placement with its reports in both modes
   * - ``make place``
     - both levels, the top after the tile's views
   * - ``make tile-views``
     - the tile's LEF abstract and one timing model a corner, for the top
   * - ``make check-floorplan``
     - the floorplan and scan check on both placed levels
   * - ``make pictures``
     - ``build/acd_tile/place.png``, ``build/acd_top/place.png`` and a picture of the spine's centre

Each stage can also be made alone, as ``make tile-STAGE`` or ``make top-STAGE``.
``THREADS`` sets the threads of every run (4 by default, 8 at most on the shared machine).

A stage depends on a stamp in ``build/LEVEL/stamps`` that holds the checksums of its
inputs: the previous database, its script, ``flow/setup.tcl``, the level's settings and
constraints, and the library set-up. The stamp is rewritten only when a checksum
changes, so touching a file redoes nothing, and a changed RTL file redoes synthesis and
every stage after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
     - Work
   * - synthesis
     - ``tools/synth.tcl``
     - ``synth/LEVEL.v``
     - netlist at SS in RVT and LVT, registers kept by name and polarity
   * - floorplan
     - ``floorplan.tcl``, ``top_floorplan.tcl``
     - ``floorplan.odb``
     - die, core, rows and tracks
   * - macros
     - ``tile_macros.tcl``, ``top_macros.tcl``
     - ``macros.odb``
     - SRAM row or tile rows, placed by query; channel blockages; bypass regions
   * - taps
     - ``taps.tcl``
     - ``taps.odb``
     - well taps and end caps every 25 um, rows cut 1.08 um round macros
   * - grid
     - ``tile_grid.tcl``, ``top_grid.tcl``
     - ``grid.odb``
     - the power grid
   * - pins
     - ``tile_pins.tcl``, ``top_pins.tcl``
     - ``pins.odb``
     - ports on their edges, after the grid so that no pin lands on a strap
   * - scan swap
     - ``scan_swap.tcl``
     - ``scan_swap.odb``
     - every ``DFFHQN`` becomes the ``SDFH`` of its drive, with SE on ``scan_en``
   * - global placement
     - ``global_place.tcl``
     - ``global_place.odb``
     - timing-driven placement on estimated wires
   * - scan stitch
     - ``tile_scan_stitch.tcl``, ``top_scan_stitch.tcl``
     - ``scan_stitch.odb``
     - scan chains by location
   * - placement
     - ``place.tcl``
     - ``place.odb``, ``place.def``
     - incremental placement, repairs, the scan enable's buffer tree, legal placement
   * - reports
     - ``report_place.tcl``
     - ``reports/``
     - timing in each mode, design rules, utilization and a trial global route

The library set-up copies the RVT and LVT Liberty files of the kit at SS, TT and FF into
``build/lib``, with the SRAM's view beside them. No SLVT file is ever copied or read, and
the LEF files are the RVT and LVT ones. The SRAM has a typical view only, so the
constraints derate it by 10% either way instead of 5%. Placement reads SS and FF: setup is
judged at SS and hold at FF. The settings of each stage stand in ``flow/config/acd_tile.tcl``
and ``flow/config/acd_top.tcl``.

Constraints
-----------

Each level has a functional and a scan shift mode (``constraints/LEVEL.func.sdc`` and
``LEVEL.shift.sdc``), in ps and fF. In both, ``core_clk`` and ``ring_clk`` are
asynchronous, uncertainty is 26 ps for setup and 8 ps for hold, and cells and nets carry
5% early and late derates. The functional mode runs the core at 870 ps and the ring at
10 ns with ``scan_en`` held low. The shift mode runs both clocks at 10 ns and times every
port, ``scan_en`` and the scan data included, at half the shift period on each side.

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` of
the sign-off helper), which is the clock port before the tree is built. Every crossing
between the two clocks goes through the four-phase handshake of ``acd_sync`` and is
bounded to one core period by ``set_max_delay -ignore_clock_latency``, with its hold check
removed. Scan chains 0 to 7 of the tile (0 to 15 of the top) are on the core clock and
the last chain on the ring clock, and their ports are timed against that clock.

The top's budgets are the specification's: 350 ps on the engine streams, 435 ps on the
descriptors and completions, 470 ps on the bypass bus and 5 ns on the ring, with a
``BUFx2`` driver and the specification's loads. Reset and the core scan ports have no
budget of their own in the functional mode, and take the descriptors' 435 ps since they
enter on the same edge.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's budgets follow from the top's. On the engine edge, a top port meets its tile
pin straight across the 2.16 um margin between die edge and tile, as a plain wire that
the flow marks untouchable. We allow 20 ps for that wire and the port's load, so the tile
sees 370 ps outside and keeps 474 ps of the 844 ps cycle (870 ps less 26 ps of
uncertainty) for its own logic.

Every signal on the spine edge is registered on its driving side, and crosses the spine
in one cycle. The longest of these routes, from tile 0 or tile 3 to the crossbar at the
centre, runs about 300 um across and 30 um up. With the top's launching or capturing
register, about 0.6 ps per um of buffered wire on M6 and M7, and the top's own
uncertainty, that takes about 330 ps. We give the top 520 ps, 60% of the period, which
leaves the tile 324 ps for a register next to its pins and the short wire to them.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Clock
     - Input and output delay (max)
     - Load
   * - ``eng_s_*``, ``eng_m_*`` (engine edge)
     - ``core_clk``
     - 370 ps
     - 4 fF
   * - ``xbar_*``, ``ctl_*``, ``rst_n``, ``scan_in[7:0]``, ``scan_out[7:0]`` (spine edge)
     - ``core_clk``
     - 520 ps
     - 10 fF
   * - ``tile_id`` (strap, tied at the top)
     - ``core_clk``
     - 0 ps
     - none
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 5 ns
     - 6 fF
   * - every port in the shift mode
     - its chain's clock
     - 5 ns
     - 6 fF

Every minimum delay is 0 ps, as at the top. The tile's timing models for the top are
written from its functional constraints without the drivers, which the model would
otherwise count into every arc, in one session a corner.

Tile floorplan
--------------

The tile is 185.328 x 120.96 um. Its eight SRAM macros (16.72 x 84 um, pins on the left
edge on M4, M1 to M4 blocked) stand in one row across the middle as four face-to-face
pairs. The halves of one bank form a pair. The left half is mirrored (MY), so that its pins
face the right half's across a pin channel, and the pairs stand back to back, flush with
the core's west and east edges. Engine streams enter on the north edge (R0) and
everything else uses the south edge, which faces the spine.

The width comes from the macro row. Eight macros take 133.76 um. Each macro has 267 pins
at a 0.288 um pitch, and at the middle of a channel about half of a pair's 534 wires are
still on their way north or south. M3 and M5 give 48 vertical tracks per um together, so
270 wires need 5.6 um of fully used tracks, and about twice that with the pin escapes on
M4 and the vias. The four channels therefore take about 12 um each, which gives 185 um
and also suits the die's ratio below.

The height comes from the first synthesis, and the cells must fit in the two strips
above and below the row. A channel cannot take cells, because nothing can route sideways
past the macros in the tile's layers (M1 to M4 are blocked and M5 runs north-south), so
a cell there has to reach round the row through a strip. The flow therefore puts a soft
placement blockage over each channel. The first synthesis gave 3,502 um2 of logic
(20,746 cells with the macros, 8,601 of them registers), which grew to 4,696 um2 at
placement with the scan flops, the scan enable tree and repair. Two strips of 185 um by
16.9 um hold that at 75% density. We chose the height from trial placements and their
global routes:

.. list-table::
   :header-rows: 1

   * - Tile height
     - Placed utilization
     - Congested gcell edges (trial global route)
   * - 114.48 um, row toward the spine edge
     - 57.2%
     - 11,470
   * - 116.64 um, row across the middle
     - 56.3%
     - 1,258
   * - 118.80 um, row across the middle
     - 53.6%
     - 182
   * - 120.96 um, row across the middle
     - 51.8%
     - 54

At 120.96 um the placed utilization is 51.8%, which the clock tree and hold repair will
raise by a few points. It stays under the 62% target because the channels, about
3,500 um2, count as free area but cannot take cells. A smaller tile either overfills the
strips or breaks the die's outline.

The tile's power grid has M1 and M2 rails under the rows and M5 straps (0.312 um wide,
a VDD and VSS pair every 5.4 um) over the whole tile, macros included. The straps cross
the SRAMs' M4 supply stripes, to which they connect, and are the tile's supply pins.
They take about 12% of the M5 tracks, which leaves room for the buses that cross the
macro row on M5. The pins are placed after the grid, so none lands under a strap.

Top floorplan
-------------

The top is 796.608 x 306.72 um (2.60 : 1). Tiles 0 to 3 form the north row (R0) and tiles
4 to 7 the south row (MX), west to east, so that every tile has its engine edge on the
die edge and its spine edge on the spine. The widths and heights follow from the tile.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
   * - west and east columns
     - 12.096 um each
   * - four tiles
     - 4 x 185.328 um
   * - three channels between tiles
     - 10.368 um each
   * - engine edge margins, north and south
     - 2.16 um each
   * - two tile rows
     - 2 x 120.96 um
   * - spine
     - 60.48 um

The spine is sized by its wiring. At a spine of 49.68 um (a die of 2.69 : 1) the trial
global route left 7,390 congested gcell edges, mostly on M4 and M6 at the tiles' spine
edges, where each tile brings 745 pins. At 56.16 um (2.63 : 1) it left 2, and at 60.48 um
none, so we took 60.48 um and a die of 2.60 : 1.

Each engine port sits straight over its tile's pin on the die edge. Descriptors,
completions, the ring, clocks, reset and scan enter on the west edge beside the spine.
The bypass bus enters on the west edge and leaves on the east edge, half of it north and
half south of the spine. Its three stages are held to regions: the first fills the west
column, the second stands in a 24 um wide box at the centre of the spine, and the third
fills the east column, so that the bus crosses the die in three hops of about 390 um.
The placer keeps every other cell out of a region, so a region is sized to its group.

The top's grid has M1 and M2 rails and M5 straps where the spine, columns and channels
have rows, M8 straps (1.6 um, a pair every 10.8 um) across the die and M9 straps (1.6 um,
a pair every 25 um) as the top's supply pins. Via stacks join M8 to the tiles' M5 straps
and to the spine's, with no supply wire on M6 or M7. The cuts of the M5 to M8 stacks
stand 0.078 um apart and those between M8 and M9 0.114 um, as the deck's spacing rules
need. With an M8 pair every 10.8 um, a tile's strap is fed every 10.8 um along its length.

Power grid sizing
~~~~~~~~~~~~~~~~~

These figures are estimates, since no power or IR run has been made yet. A tile draws
28 mW in its SRAMs and, taking its logic at about as much again, some 80 mA at 0.7 V, or
2.4 mA on each of its 34 VDD straps. A 0.312 um M5 strap has about 1.5 ohm per um, so a
10.8 um stretch between two feeds, carrying a tenth of its strap's current spread along
it, drops about 0.5 mV at its middle. The rails between straps add about 0.2 mV. Both
stay well inside the tile's 5.6 mV share (0.8% of 0.7 V). With feeds 50 um apart and
0.12 um straps, the same estimate gives about 25 mV, the case of finding R9 of the design
review.

Scan
----

Every register is a scan flop. ``SDFH`` has only QN, so the chains invert. The tile has
8 core chains and 1 ring chain. Its core registers are cut by location into 8 bands of
equal count along the tile. Each band runs up its west half and back down its east half,
so that it starts and ends near the scan ports on the spine edge. The ring chain holds
the ring-clock registers.

The top has 16 core chains and 1 ring chain. Chain k runs through a stripe of the top's
own registers from west to east, then back west through chain k mod 8 of the four tiles
of one row, tile 3 to tile 0 for chains 0 to 7 and tile 7 to tile 4 for chains 8 to 15,
so that it ends beside its port. The ring chain runs through the top's ring registers,
then tiles 0 to 3 and 7 to 4.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Registers
   * - tile
     - 0 to 7
     - 1,066 or 1,067 each
   * - tile
     - 8 (ring)
     - 72
   * - top
     - 0 to 15
     - 806 or 807 of the top's, then 4 x 1,066 or 1,067 in the tiles
   * - top
     - 16 (ring)
     - 73 of the top's, then 8 x 72 in the tiles

No chain ends on a synchronizer's first stage: if the last register of a chain takes its
data from a register of the other clock, the stitcher moves another register to the
end. ``build/LEVEL/scan_chains.txt`` lists each chain's registers in order.

The scan enable gets a buffer tree of its own, built at the end of placement on the final
places of its loads. Its loads (SE of every scan flop, clock gate and tile) are split by
location into groups of at most 16, each driven by a ``BUFx6f`` at the group's centre.
These buffers are grouped by eight under ``BUFx12f`` trunk buffers, up to one root at the
port. Repairs leave the leaf nets as built, since they would otherwise rebuild them as
long chains, and only add repeaters to the trunk. The tile's tree has 947 leaf buffers and
the top's 1,024, and neither level breaks a slew or load limit in the shift mode.

Floorplan check
---------------

``flow/check_floorplan.tcl`` holds a placed level and the flow's settings to the
floorplan and scan targets, and exits with 1 if any check fails. It checks that every
cell is placed and none stands within a macro's halo, the tile's placed utilization
(between 50% and the 62% target), the macro row and its orientations (MY, R0 four times,
west to east), the tiles' rows, orientations and channels (at most 12 um) and the die's
ratio (2.7 : 1 within 5%), the edge of every pin, the routing and pin layers against the specification's
limits (tile M5, top M7), the supply layers (no strap on M6 or M7 at the top), and that
each chain runs from its scan input to its scan output on one clock, through the right
tiles, without ending on a synchronizer's first stage, with every scan register on a
chain.

Results at placement
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acd_tile``
     - ``acd_top``
   * - synthesized cells (registers)
     - 20,746 (8,601)
     - 51,622 (12,971), with the eight tiles
   * - placed standard cells
     - 23,509
     - 82,369
   * - placed cell area
     - 4,696 um2
     - 11,538 um2
   * - utilization
     - 51.8%
     - 19.7%
   * - setup WNS / TNS at SS, functional
     - +75.0 ps / 0
     - +29.8 ps / 0
   * - setup WNS at SS, shift
     - +4,209 ps
     - +3,357 ps
   * - hold WNS at FF, ideal clocks
     - -10.8 ps
     - -10.8 ps
   * - slew, load and fanout violations, both modes
     - 0
     - 0
   * - congested gcell edges (trial global route)
     - 54
     - 0

These are placement figures on estimated wires with ideal clocks. Hold is repaired after
the clock tree, and the worst hold ends at placement are scan inputs, whose 0 ps minimum
delay meets the 8 ps uncertainty. The top is timed with the tile's models written from
its placed database. No clock tree, routing, extraction or sign-off run has been made.
