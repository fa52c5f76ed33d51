Boxer-ACD design plan
=====================

Boxer-ACD is the accelerator chaining dispatcher of a storage DPU. Eight
engines sit around it (DMA, compression, encryption, checksum and others), and
firmware strings two to four of them into a chain with one descriptor. Each
engine's output stream is staged in 1 KB segments inside the engine's own tile.
The next engine of the chain reads those segments through an 8 x 8 read
crossbar, 64 bytes per request, under credits that the top keeps. The block is
built on ASAP7 with RVT and LVT cells only and runs at 1.15 GHz. It has two
hardened levels: ``acd_tile``, placed eight times, and ``acd_top``, which holds
the spine logic and the tiles.

Port and register behaviour is defined in the Boxer-ACD interface
specification, and the targets come from the Boxer-ACD block implementation
specification. This plan explains how the design meets them, and derives the
sizes and margins that the floorplan, the constraints and the RTL depend on.
Figures marked as estimates rest on cell counts, wire lengths or the
typical-only SRAM model. The derivations below were written before the first
synthesis; where layout has since changed a figure, the Floorplan section says
so and names the run.

Data flow
---------

A chain of ``n`` engines has ``n - 1`` hops. In each hop the upstream engine
is the producer and the downstream engine is the consumer. Take chain 0 as DMA,
compress, encrypt. In hop 0 the DMA tile stages the data and the compress tile
delivers it to the compress engine. In hop 1 the compress tile stages the
compressed output and the encrypt tile delivers it. A tile in the middle of a
chain therefore works on both sides at once, consumer on its egress and
producer on its ingress.

The producer's ingress accepts a beat when its TID names a chain in the
tile's producer map, which holds the active chains in which the tile's engine
is a producer and reaches the tile three cycles after each descriptor. It
writes the beat into a segment that the allocator has granted to the tile and
tags the segment with the chain and hop. Segment ``s`` keeps beat ``b`` in
bank ``b mod 4`` at row ``8 s + b / 4``, so the 32 segments fill the 256 rows
of each bank. A unit (two beats, or one beat at the end of a hop) is reported
to the top as soon as its last beat is written.

The credit unit at the top chooses which unit each producer tile reads next and
sends it as ``ctl_read``. The producer's reader fetches the beats from two
banks and sends them through the crossbar with a tag, and the consumer tile
writes them into its receive FIFO, from which the egress feeds the engine. When
the consumer's engine takes the last beat of a segment, the consumer tile
reports the segment (producer tile and segment number) and the allocator
returns it to the producer's free map. A segment cannot be rewritten while
any of its beats is still to be read.

Reads always win a bank. The crossbar then sees a fixed delay from issue to
data, which the scheduling below depends on. A write that loses its bank waits
in the four-beat ingress skid, and the ingress catches up by writing two beats
to two free banks in one cycle. A tile reads at most one bank per cycle while
its ingress needs one bank per cycle on average, so a delayed write finds its
bank free within a cycle or two and TREADY stays high.

Credit loop
~~~~~~~~~~~

The credit scheme follows *INSIDER: Designing In-Storage Computing System for
Emerging High-Performance Drive* (USENIX ATC 2019), section 3.6. There, the
issuing side holds a credit register for each application FIFO, issues a
request of size C while the register is above zero and decrements it, and the
receiving side releases one credit whenever the FIFO's free space exceeds C.
We use C = 64 bytes (one unit) and a receive FIFO of ``XBAR_FIFO_DEPTH`` (D)
units per consumer port.

The credit count is kept per consumer port, not per chain. The receive FIFO
belongs to the port and the port serves one hop at a time, so the count belongs
to the hop being served and carries over to the next one. It starts at D - 1
after reset, which leaves one unit of the FIFO uncommitted, and the tile
returns one credit (``ctl_credit``) for each unit that leaves the FIFO. Under
this rule the FIFO cannot overflow at any depth.

The round trip (RTT) is counted from one issue to the next issue that uses the
returned credit. E0 is the edge at which the credit unit's issue register
loads a read.

.. list-table:: Credit round trip
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Where
     - What is registered
   * - E0
     - credit unit
     - read issued, credit count decremented
   * - E1
     - producer tile
     - ``ctl_read`` in the tile control register
   * - E2
     - bank
     - first beat's address taken by the SRAM
   * - E3
     - reader
     - first beat in the transmit register, second beat's address taken
   * - E4
     - reader
     - second beat in the transmit register
   * - E5
     - crossbar
     - second beat in the capture register
   * - E6
     - crossbar
     - second beat in the output register
   * - E7
     - consumer tile
     - second beat in the receive register
   * - E8
     - receive FIFO
     - second beat written, unit complete
   * - E9
     - receive FIFO
     - second beat popped toward the egress
   * - E10
     - consumer tile
     - credit return register pulses ``ctl_credit``
   * - E11
     - credit unit
     - credit count incremented
   * - E12
     - credit unit
     - next read issued with that credit

RTT is therefore 12 cycles. With D - 1 credits in circulation a port moves
``2 (D - 1) / RTT`` beats per cycle. One beat per cycle needs RTT beats in
flight, and we add one unit of margin so that a single unit or a slot
misalignment costs nothing::

    2 (D - 1) >= RTT + 2  ->  2 (D - 1) >= 14  ->  D >= 8

At D = 2 a port gets one credit per round trip, which is 2/12, about a sixth
of a beat per cycle. The block implementation specification quotes about a
quarter at that depth, which is what a loop of 8 cycles would give. Every
register added to the loop adds one cycle, so the floor moves as follows.

.. list-table:: Receive FIFO depth against round trip
   :header-rows: 1

   * - D
     - Beats per cycle at RTT 12
     - Longest RTT that keeps one beat per cycle with margin
   * - 2
     - 0.17
     - 0
   * - 4
     - 0.50
     - 4
   * - 6
     - 0.83
     - 8
   * - 8
     - 1
     - 12
   * - 9
     - 1
     - 14
   * - 10
     - 1
     - 16

The floor is 8 and the specification accepts up to 10. After the first
synthesis we set D = 10 in ``acd_pkg``, because that brings the tile nearest
its cell estimate (22,215 cells against 20,746 at D = 8), and the loop can
then grow to 16 cycles before a port loses rate, which covers a bank output
register or a crossbar stage should layout need one. Each unit of depth costs
about 560 flops in every tile (two beats of 256 data bits and 22 tag bits),
about 100 um2 of cells.

Read slots
~~~~~~~~~~

For each producer tile the credit unit picks, round robin, among the hops that
are at the head of their consumer, have a readable unit and have credit. A full
unit occupies the producer's transmit register and the consumer's output for
two cycles, so the next read for the same producer or the same consumer waits
two cycles. A single unit occupies them for one cycle, and the next read may
follow one cycle later.

The single-unit rule is what keeps odd-length jobs at full rate. A 17-beat job
is eight full units and one single unit, so it takes 8 x 2 + 1 = 17 cycles.
With two cycles for every read it would take 18 (0.94 beats per cycle).

The crossbar has no arbitration and no buffer. Two producers cannot meet at one
output, because the slot rule is applied at issue and every producer has the
same registers from issue to the crossbar mux. For example, consumer 5 ends a
hop from tile 0 with a full unit issued at t and starts a hop from tile 1 at
t + 2. The beats of tile 0 enter the capture registers in front of the mux at
t + 4 and t + 5, and the first beat of tile 1 at t + 6. A repeater stage on
tile 0's bus alone would delay its beats to t + 5 and t + 6, and output 5 would
get a beat from each producer at t + 6. For this reason the crossbar has no
repeater stage, and a stage added later must go on all eight buses.
A testbench assertion checks that no crossbar output receives two beats in one
cycle.

Segment grants
~~~~~~~~~~~~~~

The allocator grants one segment every two cycles, round robin over the tiles
that ask. With all eight asking, each tile gets one grant every 16 cycles.

A long job at one beat per cycle fills a segment in 32 cycles, half the grant
rate. A segment holds only one hop, though, so a short job still takes a whole
segment. A job of ``B`` beats up to 32 needs one grant every ``B`` cycles, and
the grant rate covers that only for ``B >= 16``. The shortest job that holds
one beat per cycle on all eight producers at once is therefore 16 beats
(512 bytes). Longer jobs need at most ``ceil(B / 32)`` grants in ``B`` cycles,
which is within the rate for any ``B >= 16``.

A tile asks (``ctl_segment_request``) while it holds fewer than four granted
segments that it has not started. The request passes a register in the tile
and one at the top, and the tile counts a grant two cycles after stage two, so
the first grant after a pop reaches the tile's count about six cycles later.
With one tile asking, jobs of 2 beats use three segments in that time, so four
in hand let them enter with no gap (jobs of 1 beat enter at one every two
cycles, the grant rate). With all eight asking, the wait is at most 16 cycles
of round robin on top, and four segments cover 64 cycles of 16-beat jobs.
Stage one sees a request as it stood three cycles earlier, so two more grants
can follow the one that fills the fourth place, and the tile has room for
eight.

Order and completion
~~~~~~~~~~~~~~~~~~~~

Each consumer port serves its hops in descriptor posting order and moves to the
next hop as soon as the last unit of the current one is issued, so back-to-back
jobs leave no gap at the port. The block is free of deadlock only if engines
emit their jobs in posting order, counting together the jobs they start as
first engine and those they take from their input (Boxer-ACD interface
specification, Rules for the engines).

The reason is the shared staging space. Suppose chain 0 is DMA, compress,
encrypt and chain 1 is compress, encrypt, both with 64 KB jobs, and DMA is slow
to start. If compress began chain 1 by itself, its 64 segments would fill the
compress tile's 32 while encrypt, which serves chain 0 first, waits for chain 0
data that compress can no longer stage. The order rule makes compress wait for
chain 0 instead. The rule is to be model-checked for deadlock
(``make model``), and the testbench run ``+test=deadlock`` takes this case.

A chain completes when the consumer of each of its hops has taken that hop's
TLAST beat.

Stream format errors
~~~~~~~~~~~~~~~~~~~~

A beat with a bad TKEEP does not end the chain. The ingress discards the rest
of the job through its TLAST with TREADY high, so the engine port does not
stall, and writes a null TLAST beat for the consumer in place of the tail.
Later hops run as usual, and the chain completes with status 4 once the
consumer of each hop has taken its TLAST beat, the null one included. That can
happen before the producer has sent the tail's TLAST, so the chain id may
already be in use again. The ingress therefore drops the tail through its
TLAST whatever has been posted meanwhile, and a new chain with the same id
never takes it as its first data.

Throughput figure
~~~~~~~~~~~~~~~~~

The workload run of the top testbench prints the line
``FIGURE min_port_beats_per_kcycle N``. N is the lowest, over the sixteen
stream ports,
of beats moved per 1,000 cycles, in a window of at least 4,000 cycles with all
eight engines busy in both directions. Jobs are 4 KB and posted back to back,
so the window spans job boundaries. The target is 1,000.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 8 24 20 48

   * - Level
     - Module
     - Placed in
     - Function
   * - tile
     - ``acd_ingress``
     - engine-side strip
     - engine stream in, TKEEP check, four-beat skid, bank writes, unit reports
   * - tile
     - ``acd_bank`` (4)
     - macro row
     - 256 x 256 bit single-port bank, two ``acd_sram_256x128`` facing each
       other
   * - tile
     - ``acd_segment_table``
     - spine-side strip
     - 32 entries of chain, hop, fill, last flag and order within the hop
   * - tile
     - ``acd_reader``
     - spine-side strip
     - unit reads, bank read mux, crossbar transmit register
   * - tile
     - ``acd_rx_fifo``
     - engine-side strip
     - receive FIFO of D units of two beats, credit return
   * - tile
     - ``acd_egress``
     - engine-side strip
     - engine stream out, TID, TKEEP and TLAST from the tag
   * - both
     - ``acd_ring_node``
     - spine-side strip (tile), spine west end (top)
     - ring stop on ``ring_clk``, four-phase handshake to the core registers
   * - top
     - ``acd_xbar``
     - spine centre
     - 8 x 8 crossbar of 287-bit buses (valid, 256 data bits, 30 tag bits),
       routed by the one-hot destination in the tag
   * - top
     - ``acd_chain_table``
     - spine west end
     - 16 chains, descriptor checks, hop order per consumer, completion queue
   * - top
     - ``acd_alloc``
     - spine centre
     - free maps, segment grants, credit counts, round-robin read issue
   * - top
     - ``acd_bypass``
     - west column, spine centre, east column
     - 576-bit flash read path, three register stages
   * - both
     - ``acd_sram_256x128``, ``acd_clock_gate``, ``acd_sync``
     - where used
     - SRAM macro, ICG cell and two-flop synchronizer wrappers

Shared types and ``XBAR_FIFO_DEPTH`` are in ``acd_pkg``. The top instantiates
the hardened tile without parameters, so each tile learns its index from the
``tile_id[2:0]`` strap. Instances are ``u_tile0`` to ``u_tile3`` in the north
row and ``u_tile4`` to ``u_tile7`` in the south row, both numbered west to
east.

Names used by the sign-off limits are fixed: levels ``acd_tile`` and
``acd_top`` (``signoff/acd_tile.limits.toml`` and
``signoff/acd_top.limits.toml``), clocks ``core_clk`` and ``ring_clk``, modes
``func`` and ``shift``, and the port prefixes ``eng``, ``desc_``, ``cmpl_``,
``byp_``, ``ring_`` and ``scan_``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Reaches
   * - ``core_clk``
     - 0.870 ns (1.15 GHz)
     - 10 ns
     - all data path and control, both levels
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - ring nodes and the ring side of the synchronizers

In ``func`` mode ``scan_en`` is 0, and in ``shift`` mode it is 1 and both
clocks run at 100 MHz. Setup is signed off at SS 0.63 V 100 C and hold at SS
and at FF (0.77 V 0 C). Uncertainty is 26 ps for setup and 8 ps for hold, with
a 5% OCV derate.

``core_clk`` and ``ring_clk`` enter on the west edge. The top's tree drives the
spine flops and the clock pins of the eight tiles, which sit at the middle of
each tile's spine edge. Each tile contains a clock tree, and the top balances
the tile pins against the insertion delay in the tile's timing model, so that
the registers on either side of a level boundary see the same clock. Flat
timing across the hierarchy is checked by one of our scripts.

Every register group with an enable is clock gated through ``acd_clock_gate``,
whose test enable is driven by ``scan_en``.

Port budgets
~~~~~~~~~~~~

Each output of both levels is driven from a register, through at most one
gate (``eng_m_tlast`` is gated with ``eng_m_tvalid``), and each input is
captured in a register close to its pin, so the external budget applies to one
short path on our side.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Ports
     - Level
     - External delay (``func``)
     - Registered in
   * - ``engN_s_*``, ``engN_m_*``
     - top
     - 350 ps
     - tile register slices (the tile's engine edge is 5.4 um from the die edge)
   * - ``desc_*``, ``cmpl_*``
     - top
     - 435 ps
     - chain table, spine west end
   * - ``byp_in``, ``byp_out``
     - top
     - 470 ps
     - bypass stage 1 (west column) and stage 3 (east column)
   * - ``ring_*``
     - top
     - 5 ns
     - top ring node
   * - ``rst_n``
     - top
     - 435 ps (our assumption)
     - first core reset register, spine centre
   * - ``eng_s_*``, ``eng_m_*``
     - tile
     - 400 ps in, 370 ps out
     - two-entry register slices
   * - ``xbar_*``, ``ctl_*``
     - tile
     - 520 ps
     - registers in the spine-side strip
   * - all ports
     - both
     - 5 ns (``shift``)
     - as above

At the engine edge the tile takes the top's 350 ps plus 20 ps for the top's
port buffer and the 5.4 um join. That leaves 870 - 370 - 26 = 474 ps for the
path between pin and register inside the tile, which is why the register
slices stand beside the pins. The top joins these pins to its ports through one
buffer each, in the rows between the die edge and the tile, and its tree places each tile's registers
only to within about 30 ps of its own mean arrival at FF, and about 45 ps late
at one routed top (run r09). The tile therefore takes a minimum delay of -50 ps
on its engine inputs and -30 ps on its engine outputs, so that its own hold
repair keeps that much in hand. Setup needs the same care on the inputs, whose
paths fan out to the slices' enables: at run r11 the two tiles at the east end
were clocked about 20 ps before the others at SS and missed setup on
``engN_m_tready`` by 13 ps. The tile's engine inputs therefore take 400 ps, 30 ps
above their share, while its outputs, which have some 80 ps to spare, keep 370 ps. At the spine edge the top's wires of up to about
330 um (see Spine) get 520 ps of each cycle and the tile keeps the other
350 ps.

The only timing exceptions are between the two clocks. Paths from one clock to
the other get a maximum delay of one core period (0.87 ns), without clock
latency and without a hold check, instead of a false path. Each of them is
either a synchronizer input or a handshake bus that is held stable while the
request is up, and the receiving side samples it two synchronizer stages later.
Within ``core_clk`` there are no multicycle or false paths.

Resets
------

``rst_n`` is synchronous to ``core_clk`` and ``ring_rst_n`` to ``ring_clk``,
and the chip's reset controller holds each low for at least three ring
periods. ASAP7 scan flops have no asynchronous reset, so each reset reaches
every flop through a pipeline of three registers. For the core, the first is
at the top at the spine centre, and the second and third are in each tile.
Flops in the spine use three registers at the top. The ring reset follows
the same pattern on ``ring_clk``.

Let E0 be the first edge at which the reset input is sampled high. The first
register releases after E0, the second after E1 and the third after E2, so a
flop is last reset at E2 and runs from E3. Every ready and valid output is
gated with the third register, and ready flops reset to the value they have
when idle, so the first transfer completes at E3. Going into reset, with F0
the first edge at which the input is sampled low, the third register rises
after F2 and the last transfer completes at F2. The port-by-port table is in
the Boxer-ACD interface specification, Resets.

The top's first core reset register sits at the spine centre so that the wires
from it to the eight tiles are at most about 320 um. ``rst_n`` travels about
390 um from the west pin to reach it, inside the 435 ps budget that we assume
for it. That leaves about 410 ps for the wire, enough for a buffered route by
our estimate.

Ring accesses to core registers cross by a four-phase handshake through
``acd_sync`` with request and acknowledge reset low. While the ring side sees
the synchronized core-in-reset bit it drops the request and answers with status
1, and after its own reset the core acts only on a request that it has first
seen low. The read-data holding register has no reset and is loaded only when
the core accepts a new request. A core reset that arrives between the
acknowledge and the ring node's capture therefore cannot turn a good read into
zero.

Scan
----

All flops are scan flops (SDFH). SDFH has only an inverted output, so the
chains invert, and each scan definition states the inversion of its chains.
Core and ring flops are on separate chains, so no lockup latch is needed. The
tile's chains are stitched by location after the first global placement.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 60

   * - Level
     - Core chains
     - Ring chains
     - Ports and order
   * - tile
     - 8
     - 1
     - ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en``
   * - top
     - 16
     - 1
     - ``scan_in[16:0]``, ``scan_out[16:0]``, ``scan_en``. Core chain ``k``
       runs through a share of the top flops and then chain ``k mod 8`` of
       the four tiles of one row (north for ``k < 8``). The ring chain runs
       through the top, then tiles 0 to 3 and 7 to 4.

A tile core chain holds about 980 flops, and a top core chain about 4,400
(a sixteenth of the top flops and four tile chains). One load takes about
44 us at 100 MHz. These lengths are estimates.

Floorplan
---------

The outlines below are the plan's. Layout changed most of them. The tile is
207.36 x 138.24 um, because at 185 x 121 um the two cell strips beside the
SRAM row overflowed on M2 and M4 after the clock tree (38,009 edges, run r04),
and the spine is 60.48 um, because the tiles' spine-edge pins overflowed at
about 50 um (run r02). The engine edge margins are 5.4 um, because each engine
port needs a buffer at the top and the first strips, 2.16 um, had rows for
none (run r13), and the west and east columns are 16.4 um, which keeps the
outline near 2.7 : 1 with the taller margins. The die is therefore 893.4 x
347.8 um, 2.57 : 1, and
the tile's utilization is about 37% against the 62% target, which stays open
(run r06 shows why no floorplan with this SRAM row reaches it).

Tile outline
~~~~~~~~~~~~

Tile utilization is the standard-cell area, fill and decap aside, over the core
area less the macros and their halos. It must be 62% on the routed tile, as
measured by a project script. The cell estimate is about 7,900 flops and
24,000 other cells. We size the tile from it, and will resize it from the
first synthesis.

.. list-table:: Tile outline (estimate)
   :header-rows: 1
   :widths: 34 42 24

   * - Item
     - Arithmetic
     - Result
   * - cells before tree and repair
     - 7,900 x 0.36 um2 (SDFHx1) + 24,000 x 0.06 to 0.10 um2
     - 4,300 to 5,300 um2
   * - cells after tree and repair
     - about 10% more
     - up to 5,800 um2
   * - free area at 62%
     - 5,800 / 0.62
     - 9,350 um2
   * - macros with a 1 um halo
     - 8 x 18.72 x 86
     - 12,880 um2
   * - tile area
     - 9,350 + 12,880
     - 22,230 um2
   * - width, set by the macro row
     - 8 x 16.72 + 4 x 12.6 (pin channels) + 2 x 0.54 (core margin)
     - 185 um
   * - height
     - 22,230 / 185
     - 120 um

At 185 x 120 um the free area is 9,320 um2, so the estimate fills 46% to 57%
before the tree and repair and leaves 5,780 um2 at 62%. The first synthesis
came out smaller than this estimate (22,215 cells and 9,725 registers at
D = 10, about 4,900 um2 after placement), and the outline was then set from
trial global routes rather than from the cell area, as the flow document
explains.

Inside the tile
~~~~~~~~~~~~~~~

The drawing shows the tile in R0, as placed in the north row. The south tiles
are the same layout mirrored about x (MX), so every tile has its engine edge on
the die edge and its spine edge on the spine.

::

      engine edge: eng_s_*, eng_m_* pins                            y (um)
    +-------------------------------------------------------------+ 120
    | stream register slices, ingress skid, receive FIFO, egress  |
    |                                                  (24 um)    |
    +-------------------------------------------------------------+  96
    |   +----+  +----++----+  +----++----+  +----++----+  +----+  |
    |   |    |  |    ||    |  |    ||    |  |    ||    |  |    |  |
    |   | MY p  p R0 || MY p  p R0 || MY p  p R0 || MY p  p R0 |  |
    |   |    |  |    ||    |  |    ||    |  |    ||    |  |    |  |
    |   +----+  +----++----+  +----++----+  +----++----+  +----+  |
    |       bank 0        bank 1        bank 2        bank 3      |
    +-------------------------------------------------------------+  10
    | bank read mux, transmit and receive registers, segment      |
    | table, control registers, ring node              (10 um)    |
    +-------------------------------------------------------------+   0
      spine edge: xbar_*, ctl_*, ring, clock, reset, scan pins
    x: 0                                                       185

The eight macros (16.72 x 84 um, pins on M4 along one edge, M1 to M4 blocked)
stand in one row. Each bank is a face-to-face pair, the left macro mirrored
(MY), with a pin channel of about 12.6 um between the two pin edges. The pairs
stand back to back, so no thin slivers of cells are left between them. The
macro's read-data pins lie on the lower 37 um of its pin edge and its
write-data, address and control pins on the upper half. With the macros in R0
and MY in a north tile, read data leaves toward the spine-side strip, while the
ingress reaches the write pins from the engine side. The transmit register sits
at the middle of the spine-side strip, so the farthest bank's read pins are
about 110 um from it and the address pins about 150 um.

The strips are unequal because most flops are on the engine side. The receive
FIFO alone holds about 5,560 flops at D = 10, and the two register slices and
the skid about 1,170 each.

.. list-table:: Tile regions (estimate)
   :header-rows: 1
   :widths: 22 14 16 48

   * - Region
     - Size
     - Cells at 62%
     - Holds
   * - engine-side strip
     - 185 x 24 um
     - 2,750 um2
     - register slices, ingress skid, receive FIFO, egress (about 3,000 um2,
       the rest spilling into the top of the pin channels)
   * - macro row
     - 3,030 um2 free
     - 1,880 um2
     - bank address and write steering in the pin channels, clock tree and
       repair
   * - spine-side strip
     - 185 x 10 um
     - 1,150 um2
     - bank read mux, crossbar transmit and receive registers, segment table,
       control registers, ring node (about 700 um2, with room for a bank
       output register)

North-south wiring crosses the macros on M5. Read data and write data of a bank
run over its pair, and the 287-bit receive bus runs from the spine-side receive
register to the FIFO on the engine side.

Die outline
~~~~~~~~~~~

.. list-table:: Die outline
   :header-rows: 1
   :widths: 25 50 25

   * - Item
     - Arithmetic
     - Result
   * - width
     - 12 (west column) + 4 x 185 + 3 x 10 (channels) + 12 (east column)
     - 794 um
   * - height
     - 3 + 120 + 50 (spine) + 120 + 3
     - 296 um
   * - aspect
     - 794 / 296
     - 2.7 : 1

The strips along the north and south edges hold a buffer for each engine port,
between the die's engine pin and the tile pin below it. The 10 um channels between tiles hold only top-level
fill, taps and the clock and scan wires between neighbours. The columns hold
the first and last bypass stages next to their pins.

::

        296 +--------------------------------------------------------------+
            |    eng0 pins     eng1 pins     eng2 pins     eng3 pins       |
        293 +--+-----------+--+-----------+--+-----------+--+-----------+--+
            |  |  u_tile0  |  |  u_tile1  |  |  u_tile2  |  |  u_tile3  |  |
            |W |  R0       |ch|  R0       |ch|  R0       |ch|  R0       |E |
        173 +--+-----------+--+-----------+--+-----------+--+-----------+--+
            |  ring node,         alloc and credits, crossbar,             |
            |  chain table        reset registers                          |
        123 +--+-----------+--+-----------+--+-----------+--+-----------+--+
            |W |  u_tile4  |ch|  u_tile5  |ch|  u_tile6  |ch|  u_tile7  |E |
            |  |  MX       |  |  MX       |  |  MX       |  |  MX       |  |
          3 +--+-----------+--+-----------+--+-----------+--+-----------+--+
            |    eng4 pins     eng5 pins     eng6 pins     eng7 pins       |
          0 +--------------------------------------------------------------+
            |12|    185    |10|    185    |10|    185    |10|    185    |12|

Dimensions are in micrometres. On the west edge, the spine part carries the
descriptors, completions, ring, clocks, reset and scan, and ``byp_in`` lies
beside the tile rows. ``byp_out`` is on the east edge.

Pins
~~~~

Every edge has ample room for its pins.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 26 34 10 16 14

   * - Edge
     - Signals
     - Pins
     - Needed
     - Available
   * - die north or south, per tile
     - ``engN_s_*``, ``engN_m_*``
     - 590
     - 57 um on M5
     - 185 um
   * - die west, spine part
     - descriptors, completions, ring, clocks, reset, scan
     - 269
     - 26 um on M4
     - 50 um
   * - die west, tile rows
     - ``byp_in``
     - 576
     - 55 um on M4
     - 240 um
   * - die east
     - ``byp_out``
     - 576
     - 55 um on M4
     - 296 um
   * - tile spine edge
     - crossbar, control, ring, clocks, resets, scan
     - 745
     - 72 um on M5
     - 185 um

The lengths place pins on every other track (0.096 um on M4 and M5).

Spine
~~~~~

The spine is sized by its wiring, not its cells. The top's 36,000 cells come to
about 5,100 um2 (an estimate from about 7,900 flops), a fifth of what the spine
holds at 62%. The busiest place is the cut beside the crossbar, where
everything to and from the four western tiles passes, together with the
bypass. Horizontal tracks are counted at the ASAP7
pitches (M4 48 nm, M6 64 nm). The top may route M6 over the tiles, which use
M1 to M5.

.. list-table:: Wiring at the cut beside the crossbar (estimate)
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Arithmetic
     - Wires or tracks
   * - crossbar buses of tiles 0, 1, 4 and 5 (to and from)
     - 8 x 287
     - 2,296
   * - bypass
     - one bus
     - 576
   * - tile control of the same tiles
     - 4 x 111
     - 444
   * - descriptor path, ring, reset and scan
     - estimate
     - about 150
   * - **demand**
     - sum
     - **about 3,470**
   * - M4 in the spine
     - 50 / 0.048
     - 1,040
   * - M6 in the spine
     - 50 / 0.064
     - 780
   * - M6 over both tile rows
     - 2 x 120 / 0.064
     - 3,750
   * - less rows of supply via stacks
     - 24 rows x about 10 tracks
     - -240
   * - **supply**
     - sum
     - **about 5,330**

The cut runs at about 65% of its tracks. Each micrometre of spine height is
worth about 36 tracks, so a 40 um spine would take the cut to about 70%, and
the crossbar's 4,600 flops and muxes would stretch further along the spine.
We therefore keep about 50 um.

The crossbar has a capture register near its inputs and an output register
after its mux. From a producer tile's transmit register to the consumer tile's
receive register that is 3 cycles, within the 5 that the block implementation
specification allows. Each tile's transmit and receive pins sit side by side at
the middle of its spine edge, so the longest wire between a tile pin and a
crossbar register is about 330 um (tile 0 or 3, plus half the spine). By our
estimate a buffered M6 route covers that within the top's 520 ps at SS. The
spare two cycles are not used (see Read slots).

The bypass bus has three stages: one in the west column, one in the channel
between tiles 1 and 2 at the die's centre, and one in the east column. Each
bit keeps one height from its west pin to its east pin and runs over a tile
row on M6, so the bus never enters the spine. The bits stay 46 um clear of the
tile rows' spine edges, where the spine's own wires spill onto M6 and pushed
the nearest hops round detours (runs r10 and r11). The stages are about 430 um
apart, and each hop has an inverter in the channel halfway along as its
repeater. Stages one and three are next to their pins, so the 470 ps budgets
are spent outside the block. The first layout put stage two at the spine's
centre, where the bus took 576 of the cut's tracks (run r06).

Power
-----

The tile has M1 and M2 rails and M5 straps, which are its supply pins and
cross the macros' M4 supply stripes. The top has M8 and M9 straps over the
whole die, and via stacks down to the M5 straps of the tiles and the spine.
Supply wires use no M6 or M7. Static IR drop is limited to 3% per rail, which
we share out between the levels because their drops add.

.. list-table:: IR drop shares
   :header-rows: 1
   :widths: 12 12 16 60

   * - Level
     - Share
     - At 0.63 V
     - Fed at
   * - tile
     - 0.8%
     - 5.0 mV
     - the positions of the top's via stacks on the tile's M5 straps
   * - top
     - 2.2%
     - 13.9 mV
     - the bump positions, one VDD and one VSS bump every 50 um, each a
       16 um pad on the M9 straps
   * - total
     - 3.0%
     - 18.9 mV
     - limit per rail

The bump array is an assumption that chip integration must confirm. Each SRAM
is taken at 3.5 mW at full access (5.6 mA), which is 44 mA for a tile's eight
and 356 mA for all 64. Logic power comes from the workload run's activity.

The tile's run is fed only where the top's stacks land, so its share includes
the drop along M5 between stacks. With 0.12 um straps and stacks 50 um apart
that drop alone is about 5%. It grows with the square of the stack spacing and
falls with the strap width, so we start from 0.312 um straps and stacks 25 um
apart (M8 straps of each net at a 25 um pitch), which gives about 0.5% and
leaves 0.3% for the rails and vias. The tile run sets the final values. The
M8 grid is symmetric about the die's horizontal centre line, so the mirrored
south tiles see their stacks at the same places as the north tiles and one
tile run holds for all eight. The M6 tracks under the stacks are charged to
the spine wiring above.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 34 34

   * - Layer
     - Direction
     - Pitch
     - Tile
     - Top
   * - M1
     - vertical
     - 36 nm
     - cell pins, rails with M2
     - same in the spine and columns
   * - M2
     - horizontal
     - 36 nm
     - rails, local wiring
     - same
   * - M3
     - vertical
     - 36 nm
     - signals, pin channels
     - signals
   * - M4
     - horizontal
     - 48 nm
     - signals, SRAM pins (the macros block M1 to M4)
     - spine buses, west and east pins
   * - M5
     - vertical
     - 48 nm
     - signals over the macros, supply straps (the supply pins), engine
       and spine edge pins
     - spine signals and straps, north and south pins
   * - M6
     - horizontal
     - 64 nm
     - not used
     - crossbar buses and bypass, over the tiles too
   * - M7
     - vertical
     - 64 nm
     - not used
     - joins between the spine and M6 over the tiles
   * - M8
     - horizontal
     - 80 nm
     - not used
     - supply straps, via stacks to M5
   * - M9
     - vertical
     - 80 nm
     - not used
     - supply straps and bump pads

Critical paths
--------------

Without SLVT cells, the paths below are expected to limit the clock. Each has
its fix in the first RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Fix in the RTL
   * - crossbar select, fanning out to every bit of a 287-bit bus
     - The one-hot destination is captured with the data, once for each
       32-bit slice, so no select bit drives more than about 32 mux inputs.
   * - allocator grant loop
     - Two stages (pick the tile, then find, clear and grant its first free
       segment), one grant every two cycles. The loop is two registers long
       and needs no timing exception.
   * - SRAM read, bank mux and wire to the transmit register
     - Registered one-hot bank select, with the mux at the transmit register.
       The SRAM model gives 218 ps from clock to data at every corner
       (typical-only, so an estimate), leaving about 590 ps at SS for the mux
       and up to about 110 um of wire. The fallback is a bank output register,
       which adds one cycle to RTT.
   * - segment lookup and wire to the SRAM address pins (E1 to E2)
     - The lookup compares chain and order only (10 bits over 32 entries),
       because a tile produces at most one hop of a chain, and the row address
       is a concatenation. The wire to the farthest address pins is about
       150 um. The fallback is a register after the lookup, which also adds
       one cycle to RTT.
   * - engine stream ports at 350 ps
     - Two-entry register slices beside the pins.
   * - crossbar and bypass wires of about 330 and 391 um
     - Registers placed as in the floorplan. No added stage on the crossbar.
