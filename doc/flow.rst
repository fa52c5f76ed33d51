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
   * - ``make tile-route``, ``make top-route``
     - clock tree, routing, ECO, fill, GDS, reports in both modes and ``build/LEVEL/final.png``
   * - ``make route``
     - both levels, the top after the routed tile's views
   * - ``make tile-views``
     - the tile's LEF abstract and one timing model a corner, for the top
   * - ``make handoff``
     - ``build/handoff/LEVEL``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and scan chains of both levels
   * - ``make signoff``
     - every level to GDS, then sign-off of the tile and of the top, one at a time, and the own checks; it fails unless both levels end SIGNOFF PASS and every check passes
   * - ``make check-floorplan``
     - the floorplan and scan check on both placed levels
   * - ``make ci-flow``
     - the flow through routing as far as it goes, and the routed levels' checks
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
     - SRAM row or tile rows, placed by query; channel blockages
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
     - ``global_place.tcl``, ``top_global_place.tcl``
     - ``global_place.odb``
     - the top's bypass stages and repeaters on fixed sites, then timing-driven placement on estimated wires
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
   * - clock tree
     - ``cts.tcl``
     - ``cts.odb``
     - clock gates next to their registers, trees, SRAM and tile clock pins, scan order by clock leaf, repair at SS and FF
   * - global route
     - ``global_route.tcl``
     - ``global_route.odb``
     - global routes; the constraints read again on them; at the top the tree evened out and each tile's clock pin set again; repair with 10% of each slew limit in hand
   * - route
     - ``route.tcl``
     - ``route.odb``, ``route.spef``
     - detailed routing, then extraction; at the top each tile's clock pin trimmed on the extracted parasitics
   * - ECO
     - ``eco.tcl``
     - ``eco.odb``
     - up to two rounds of repair of slew, setup and hold on the extracted parasitics, each routed incrementally and extracted again, while anything fails or the router left violations; at the top setup is repaired to an 8 ps margin, since sign-off read its worst paths 4.2 to 4.6 ps worse than the flow (runs r15 and r16); hold to 5 ps in the tile and 8 ps at the top, and what repair leaves gets delay cells on the branch that can pay for them
   * - final
     - ``final.tcl``
     - ``final.odb``, ``final/``
     - fill, DEF, netlist and SPEF of each corner
   * - final reports
     - ``report_final.tcl``
     - ``reports/final_*``
     - timing, design rules, clocks and utilization of the routed level in each mode, in one session a corner: the fast corner's hold first, then the slow corner's session, which writes the metrics with the worse hold of the two
   * - GDS
     - ``merge_gds.py``
     - ``final/LEVEL.gds``
     - the DEF streamed with the kit's cell layouts and the tile's GDS, without timestamps, so that an unchanged layout gives the same file

The library set-up copies the RVT and LVT Liberty files of the kit at SS, TT and FF into
``build/lib``, with the SRAM's view beside them. No SLVT file is ever copied or read, and
the LEF files are the RVT and LVT ones. The SRAM has a typical view only, so the
constraints derate it by 10% either way instead of 5%. Placement reads SS and FF: setup is
judged at SS and hold at FF. The settings of each stage stand in ``flow/config/acd_tile.tcl``
and ``flow/config/acd_top.tcl``. A few settings of the layout tool that OpenROAD does not
have stand in ``tools/hooks``, one file a level, which ``flow/setup.tcl`` reads where it
exists.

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
pin across the 5.4 um margin between die edge and tile, through one buffer in the rows of
that margin. We allow 20 ps for the buffer, its wires and the port's load, so the tile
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

The tile is 207.36 x 138.24 um. Its eight SRAM macros (16.72 x 84 um, pins on the left
edge on M4, M1 to M4 blocked) stand in one row across the middle as four face-to-face
pairs. The halves of one bank form a pair. The left half is mirrored (MY), so that its pins
face the right half's across a pin channel, and the pairs stand back to back, 1.08 um
apart, with the outer ones flush with the core's west and east edges. Engine streams enter
on the north edge (R0) and everything else uses the south edge, which faces the spine.

The row leaves two strips for the cells, one above and one below, and every east-west
wire of the tile runs in them on M2 and M4, since M1 to M4 are blocked over the macros
and M5 runs north-south. The write data cross the north strip from the ingress to all
four banks, and the read data and the crossbar buses cross the south strip. That wiring,
not the cell area, sets the size. A channel cannot take cells either, because a cell there
would have to reach round the row through a strip, so the flow puts a soft placement
blockage over each channel.

We chose the size from global routes after the clock tree and repair, with a quarter of
the M2 to M5 tracks held back for the router, and from detailed routes of the candidates:

.. list-table::
   :header-rows: 1

   * - Tile (um)
     - Global route overflow
     - Detailed route
   * - 185.3 x 120.96
     - 38,009
     - stopped at 54,249 violations after ten passes
   * - 185.3 x 129.6
     - 6,085
     - not run
   * - 185.3 x 138.24
     - 1,081
     - not run
   * - 205.2 x 138.24
     - 183
     - 3 violations where back-to-back pairs abut
   * - 207.36 x 138.24, pairs 1.08 um apart
     - 548 edges, none short of tracks
     - clean in under a minute

The width keeps the top's outline near 2.7 : 1 as the height grows, and goes to the four
pin channels, 17.3 um each. The placed utilization is about 32%, and 37% once routed,
well under the 62% target.

The tile's power grid has M1 and M2 rails under the rows and M5 straps (0.312 um wide,
a VDD and VSS pair every 5.4 um) over the whole tile, macros included. The straps cross
the SRAMs' M4 supply stripes, to which they connect, and are the tile's supply pins.
They take about 12% of the M5 tracks, which leaves room for the buses that cross the
macro row on M5. The pins are placed after the grid, so none lands under a strap.
One VSS strap, at x 104.18 to 104.50 um, crosses the west edge of
``g_bank[2].u_sram_high``, whose M4 rails begin at 104.27 um. The grid builder clips
the 110 vias there to the rails' ends, and their pads leave stubs of M4 that break the
kit's M4.W.3 width rule (178 markers in the top's sign-off of run r15). The grid stage
takes out every M4 to M5 via narrower than its strap; the SRAM's rails stay fed by the
straps that cross them whole. Shifting all the straps 0.144 um east would also have
cleared every SRAM edge, but the tile built so came out with 12 ps less setup slack and
a clock tree 35 ps deeper, where the tile with the vias taken out is the same as before
in timing, cells and views (run r17).

Top floorplan
-------------

The top is 893.376 x 347.76 um (2.57 : 1). Tiles 0 to 3 form the north row (R0) and tiles
4 to 7 the south row (MX), west to east, so that every tile has its engine edge on the
die edge and its spine edge on the spine. The widths and heights follow from the tile.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
   * - west and east columns
     - 16.416 um each
   * - four tiles
     - 4 x 207.36 um
   * - three channels between tiles
     - 10.368 um each
   * - engine edge margins, north and south
     - 5.4 um each
   * - two tile rows
     - 2 x 138.24 um
   * - spine
     - 60.48 um

The spine is sized by its wiring. At a spine of 49.68 um (a die of 2.69 : 1) the trial
global route left 7,390 congested gcell edges, mostly on M4 and M6 at the tiles' spine
edges, where each tile brings 745 pins. At 56.16 um (2.63 : 1) it left 2, and at 60.48 um
none, so we took 60.48 um. These trials were made with the first, smaller tile.

Each engine port sits straight over its tile's pin on the die edge. A BUFx3 joins the
two, in the 14 rows that the edge margin leaves outside the tile's halo. These buffers are
made before global placement, which puts them between their pins, and repair keeps them,
since sign-off asks for a buffer at every port that switches. At 2.16 um the margin had
rows for none of the 4,720, and the ports met their tiles by plain wires (run r12).
With the 5.4 um margins and 12.096 um columns the outline fell to 2.54 : 1 (run r14), so
the columns grew to 16.416 um. Columns and channels are multiples of 0.864 um, which keeps
the tiles' pins on the routing tracks: at 15.876 um the router found no access point for
5,340 of them (run r15).

Descriptors, completions, the ring, clocks, reset and scan enter on the west edge beside
the spine.
The bypass bus enters on the west edge and leaves on the east edge. Bit k has one
height for both of its pins, over the south tile row for bits 0 to 287 and over the north
row for bits 288 to 575, 0.48 um apart. Its first stage stands in the west column at that
height, its second in the channel between tiles 1 and 2, and its third in the east column,
so that the bit crosses the die along one M6 track over the tiles and never enters the
spine. Each hop of about 430 um has a BUFx16f beside the stage that drives it and the
netlist's inverter, resized to INVx13, in the channel halfway along. These cells are
placed on fixed sites before global placement, and the two wires of each hop are kept from
repair, which would otherwise legalize its repeaters into the spine rows (run r09).
An earlier layout held the stages to regions, with the second stage at the centre of the
spine, and the bus then took about 590 of the spine's horizontal tracks (run r06).

The crossbar, the chain table, the allocator and the rest of the spine logic are placed
freely. Regions that held the crossbar's capture registers beside the producer tiles and
its output registers beside the consumer tiles put the mux and up to 650 um of wire into
one cycle, and doubled the crossbar's wires at the cuts between tile columns (runs r06
and r08).

The top's grid has M1 and M2 rails and M5 straps where the spine, columns and channels
have rows, M8 straps (1.6 um, a VSS and a VDD strap 1 um apart, a pair every 10.725 um)
across the die and M9 straps (1.6 um, a pair every
25 um) as the top's supply pins. Via stacks join M8 to the tiles' M5 straps and to the
spine's, with no supply wire on M6 or M7. The cuts of the M5 to M8 stacks stand 0.078 um
apart and those between M8 and M9 0.114 um, as the deck's spacing rules need. A stack
keeps six rows of cuts under its M8 strap, so that its M6 pad is 0.444 um tall, since M6
may be at most 0.64 um wide across its direction. Stacks as wide as the strap left 1.536 um
pads and 2,220 markers of that rule (run r12). With an M8 pair every 10.725 um, a tile's
strap is fed about every 10.7 um along its length.

The pitch and offset of the M8 pairs are set so that the first and the last pair cross
the port buffers' rows along the north and south edges, and each strap lies far enough
into those rows for its stacks, whose six rows of cuts sit at the strap's centre. The two
straps of a pair stand 1 um apart, the spacing that the technology LEF asks between wide
M8 wires. At other pitches the grid builder left the VSS straps of the north rows without
a stack, and those rows were then fed only along their rails from the columns.

Power grid sizing
~~~~~~~~~~~~~~~~~

These figures are estimates, since no power or IR run has been made yet. A tile draws
28 mW in its SRAMs and, taking its logic at about as much again, some 80 mA at 0.7 V, or
2.4 mA on each of its 34 VDD straps. A 0.312 um M5 strap has about 1.5 ohm per um, so a
10.7 um stretch between two feeds, carrying a tenth of its strap's current spread along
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

In the functional mode ``scan_en`` is held at 0, and the timer gives a constant net no
slew, while sign-off still times the tree. The ECO therefore counts and repairs slew with
the case analysis lifted, and the final electrical report is written the same way.
Before that, the top's ECO freed two leaf nets for repair and sized their buffers down to
``BUFx2``, which left eight pins up to 361 ps against the 320 ps limit in sign-off
(run r11). The stages before the ECO still repair with ``scan_en`` held.

Clock tree
----------

Each clock gets one tree of LVT buffers (``BUFx4`` to ``BUFx16f``), bounded to 30 ps of
skew, with its wires estimated on M5 in the tile and M6 at the top, where it is routed.
Three things are done around the tree builder.

Clock gates are first moved to the median place of their registers. A gate left beside
its enable logic (the ingress skid gates stood at the spine edge, their registers at the
engine edge) is clocked well ahead of its registers through a long subtree, and its gating
check loses that time.

The SRAM clock pins are taken off before the tree and hung on the ungated register tree
afterwards, each through a buffer of its own beside the pin. The flow picks the tap whose
arrival lands the pin 10 ps before the registers' mean arrival, and checks the result.
Built as sinks, the macros would get a tree of their own, clocked far from the registers
that talk to them. Hold into the SRAM asks for 50 ps, and an earlier SRAM clock would give
it more, but the write data of the east bank cross the whole tile from the ingress and
take that time from their setup. With the SRAMs 50 ps early they missed setup by 165 ps
after routing, while hold into the SRAMs kept 48 ps or more at FF, so 10 ps is enough.

The scan chains are then put in the order of the clock leaves, so that two neighbours on
a chain share every clock buffer but the last. In the location order of the stitch, 765
scan inputs missed hold by up to 15 ps after the tree, because the skew between two
branches and the derate on the unshared part of the tree exceed a flop's clock-to-output.
With the leaf order 29 did. The walk only looks ahead 32 registers along the chain, which
keeps the chain's wire within twice its first length. A chain keeps an input port's own
buffer at its head and an output port's at its tail, but never an inverter there: at run
r18 placement had put an inverter pair behind ``scan_in[12]``, and the chain began between
the two, so that chain 12 shifted inverted data.

At the top the tiles' clock pins are sinks, and the tree builder balances each with the
latest clock latency of the tile's model. The tile's registers sit at their mean arrival,
about 20 ps earlier, so the flow holds each tile pin back with buffers until that mean
meets the top's own registers. The tile's views give the mean beside each model
(``acd_tile_SS.clock``).

The top's tree is built on estimated wires, and on its global routes it came out up to
77 ps later at the top's registers than at the tiles' pins, and spread over about 180 ps.
The global-route stage therefore evens the tree out on the routes (a setting of the layout
tool's own, in ``tools/hooks/acd_top.tcl``), reads the constraints again so that the port
budgets count from the mean on those routes, and sets each tile's clock pin again by
adding or removing its hold-back buffers (``flow/clocks.tcl``). After routing the tiles'
registers stood within about 20 ps of each other and 31 ps after the top's mean at SS
(run r11). The tile keeps 50 ps of hold in hand on its engine inputs and 30 ps on its
outputs, since the top's hold repair sees its side of these paths only.

That is still too coarse for the engine ports. Each runs through one port buffer between
its pin and the tile, which repair keeps, so only the tile's clock can move its slack, and
the tile keeps just 30 ps of setup margin on its engine inputs and what its outputs have to
spare. At run r13 the routed top clocked tiles 2 and 6 some 18 ps too late: their outputs
missed setup by 10.4 ps while their inputs kept 25.7 ps. The top's route stage therefore
trims the tiles' clocks once the layout is extracted (``flow/top_route.tcl``). For each
tile it takes the worst setup slack of the engine paths that the tile launches and of those
that it captures, and makes the move of the configuration's list that raises the lesser of
the two by at least 2 ps, each counted at its listed size. The moves, measured at the tile
pins of the top of run r16, are: one level up the tree, onto the net that feeds the buffer
driving the pin (25 ps earlier); that, with a ``BUFx2`` in front of the pin (5 ps later);
a ``BUFx6f`` in front of the pin (17 ps later); and a ``BUFx2`` in front of it (29 ps
later). The layout is routed incrementally and extracted again after each of three rounds,
and a later round judges the earlier moves by their real effect. Run r16, whose trim had
only the 25 ps and 30 ps steps, left tiles 1 and 5 capturing at +2.7 ps and tiles 2 and 6
at +2.6 ps; run r17 brought them to +6.6 and +16.6 ps (tiles 1 and 2, by the flow's
timer). Tiles 0 and 4 stay: their outputs' paths miss by 15 ps before the ECO, which
repairs them, and the trim counts them as they stand. The spine's paths to and from the
tile shift with it, and the ECO that follows repairs them.

Once a tile's engine paths keep 15 ps, about three times what sign-off read worse than
the flow on them, the trim brings the tile's registers nearer the top's own instead, at
their mean arrivals, with the same moves and one more (passing the driving buffer and
putting a ``BUFx6f`` in front of the pin, about 8 ps earlier). Flat timing counts the
top's port budgets from the mean arrival of all registers, the tiles' among them, so a
tile clocked late moves that reference. At run r18 the tiles' registers came from
29.4 ps after the top's own at SS to 0.3 ps after them, by the clock report.

The SRAM clock buffers of the tile are driven from a second buffer beside their tap, so
that the wire to the macro does not load the tree net. Before that, seven of the eight
SRAMs hung on two trunk nets, and the four port registers below them came 60 ps after the
mean, past the 43.5 ps that sign-off allows.

Repair after the tree, on the global routes and in the ECO works at SS and FF together.
Hold repair may use the ``HB`` delay cells, which the rest of the flow leaves alone. Every
input with its 0 ps minimum delay needs about 45 ps at FF after the tree, because the
budget counts from the reference register's early arrival and the capturing register's
late arrival is 5% on each side away from it, so most hold buffers sit behind the inputs.
Every port that switches also gets a buffer at placement, as sign-off asks.

Hold repair aims at each stage's margin and no further. The layout tool pads ends that
already meet the margin unless told not to (a setting in ``tools/hooks``), and on the
r17 tile that left most repaired ends 20 to 40 ps past the margin at FF. A delay cell
costs about three times its FF delay at SS, so the padding took 60 to 120 ps of setup
slack at SS, on the engine input paths too, and 3,000 cells. The ECO repairs hold to a
margin of its own, 5 ps in the tile and 8 ps at the top: sign-off read the top's hold
3.4 ps worse than the flow, and flat timing read the top's ring inputs 6 ps worse than
the top alone. Where repair leaves an end short, because a short path meets the long ones
only near the end, ``flow/hold_mend.tcl`` follows the end's worst hold path back to the
last pin whose setup slack can pay for the delay, counted at 3.5 times the FF delay, and
puts delay cells before it, each kept only while setup through it keeps the ECO's margin.

Floorplan check
---------------

``flow/check_floorplan.tcl`` holds a placed level and the flow's settings to the
floorplan and scan targets, and exits with 1 if any check fails. It checks that every
cell is placed and none stands within a macro's halo, the tile's placed utilization
(at most the 62% target), the macro row and its orientations (MY, R0 four times,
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

These are placement figures of the first floorplan (a tile of 185.328 x 120.96 um and the
first synthesis) on estimated wires with ideal clocks. Hold is repaired after the clock
tree.

Results after routing
---------------------

The figures of run r18 (commit ``2b3d80c``) come from the flow's own timer on extracted
parasitics, each corner in a session of its own, and from sign-off's slack check on the
same GDS. Paths through the SRAM are estimates, since its timing view is typical only.
Earlier states, down to the first routed top with 52,223 router violations (run r05), are
in the run records.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acd_tile``
     - ``acd_top``
   * - cells, cell area, utilization (flow's count)
     - 30,936, 5,762 um2, 37.7%
     - 87,826, 12,994 um2, 17.6%
   * - setup WNS at SS, functional, flow and sign-off
     - +33.4 ps and +50.5 ps
     - +10.3 ps and +11.9 ps
   * - hold WNS at FF, flow and sign-off
     - +5.1 ps and +2.2 ps
     - +8.1 ps and +5.4 ps
   * - clock latency of the registers at SS (late, clock report)
     - 293.5 to 330.5 ps
     - 656.6 to 703.6 ps
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0

The top's clock latency follows from balancing its registers with the tiles' own, about
300 ps inside each tile, and the 5% derates on so long a tree make every input with a 0 ps
minimum delay need about 70 ps of hold delay at FF.

The ECO stage has work to do on every build of the tile: the write data of the east bank
miss setup after detailed routing, where their last wire detours across the congested
north strip, and sizing and buffering on the extracted parasitics win it back. At run r18
the tile's ECO began at -62.3 ps of setup (``g_bank[3]`` write data) and -6.3 ps of hold
and ended at +33.4 ps and +5.1 ps in one round.
