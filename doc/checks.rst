Own checks
==========

Sign-off judges most of the design. A few short scripts of our own cover the rest:
a scan shift through every chain, a four-state run after reset, the Vt mix, the
clock trees across the hierarchy, flat timing, utilization and channels, and
equivalence of each netlist with the RTL. Each is a make target that writes under
``build/checks`` and exits non-zero when it fails or cannot run. ``make checks``
runs them all, and ``make -k checks`` goes on past a failure. The simulations and
equivalence runs also have a target for each level and netlist, such as
``scan-sim-acd_tile``, ``xprop-acd_top-rtl`` or ``equiv-acd_top-last``.

The checks read the last layout of each level. Once the flow has written the routed
database (``build/LEVEL/final.odb``) with its netlist and parasitics
(``build/LEVEL/final/LEVEL.v``, ``LEVEL_ss.spef`` and ``LEVEL_ff.spef``), those are
taken. Before that the placed database is read, and its netlist is written out for the
checks that need one. No check rebuilds a layout.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Target
     - Reads
     - Passes when
   * - ``scan-sim``
     - last netlists, the chain listings of the scan stitch, the kit's cell and
       SRAM models
     - every chain returns its pattern after exactly its length, with its inversion
   * - ``xprop``
     - RTL and synthesized netlists
     - no ready, valid or tlast output is unknown from four ring periods into reset on
   * - ``vt-mix``
     - last databases
     - no level holds an SLVT instance
   * - ``clock-report``
     - last databases, with the flow's libraries and functional constraints
     - ``core_clk`` skew is at most 30 ps in each level and across the hierarchy
   * - ``flat-timing``
     - routed netlists and parasitics of both levels
     - no negative setup slack at SS and no negative hold slack at SS and FF, in
       both modes
   * - ``utilization``
     - last databases
     - the tile's utilization rounds to 62%, and no channel between tiles is
       wider than 12 um
   * - ``equiv``
     - RTL, synthesized and last netlists
     - the equivalence checker proves each netlist equal to the RTL

The tool commands of these targets are in ``tools/checks_tools.mk``.

Scan shift
----------

The testbench (``checks/scan_shift_tb.sv``) holds ``scan_en`` high from the first
edge and drives its own random bit stream into every scan input. Both clocks run at
100 MHz, the ring clock a quarter period after the core clock. A chain's length comes
from ``build/LEVEL/scan_chains.txt``. At the top it is the chain's own registers plus
the tile chain that it runs through, four times for a core chain and eight times for
the ring chain. Every ``SDFH`` inverts, so after ``n`` shifts a chain of length ``L``
shows the bit sent at shift ``n - L + 1``, complemented when ``L`` is odd.

The run is four-state and starts from X. A chain's output must therefore stay unknown
for its first ``L - 1`` shifts, and a chain that is too short shows a known value
early. The netlist runs with the kit's SRAM model and one library of cell models,
made from the kit's RVT models with LVT copies beside them. Timing is off, and every
flop output switches 10 ps after its clock edge, so that a flop behind a clock gate or
buffer never takes its neighbour's new value in the same time step.

The listing must describe the layout that the netlist comes from. The link check
below follows every listed link on that layout's database, so a listing from another
stitch fails there. The routed top read against the listing of a later stitch once
showed about 130 mismatches on eight of its seventeen chains.

In a copy of the placed tile netlist, the scan input of one register of chain 2 was
tied low. Chain 2 then showed a known 0 after 855 of its 1,066 shifts and 332
mismatches, and the run failed while the other eight chains passed.

A shift cannot see two wrong links in one chain, because their inversions cancel, but
the registers between them would load the inverse of every pattern. Before the
simulation, ``checks/scan_links.tcl`` therefore follows every link of every listed
chain on the layout database, from each scan input back through buffers and inverters,
and requires the element before it in the listing as the source, reached through an
even number of inverters. At the top the links into and out of each tile's chain are
followed to the tile's scan pins.

This check was written after the routed top of run r18 failed the shift on chain 12,
with every one of its 262 checked bits inverted. The stitch that orders the chains by
clock leaf kept an input port's own buffer at the head of each chain, and took an
inverter for one: placement had put an inverter pair behind ``scan_in[12]``, so the
chain began behind the first inverter. The link check finds that link on the same
layout (``u_chain_table.producer_hop[146]`` driven by ``scan_in[12]`` through one
inverter) and passes the r17 layouts of both levels.

Values after reset
------------------

``checks/xprop_tile_tb.sv`` and ``checks/xprop_top_tb.sv`` run each level in four
states from X, once as RTL and once as the synthesized netlist with the kit's models.
``core_clk`` runs at 870 ps and ``ring_clk`` at 10 ns. Both resets are low from the
start for five ring periods, and ``rst_n`` and ``ring_rst_n`` are released about
22 ns apart. Valid inputs are held low, ready inputs high and data inputs are left
open, so they read X. From 40 ns on, four ring periods into reset and after the third
reset register of either domain, every output below is sampled at each falling edge of
``core_clk`` until 20 ring periods after the ring reset ends.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs that must stay known
   * - ``acd_tile``
     - ``eng_s_tready``, ``eng_m_tvalid``, ``eng_m_tlast``, ``ctl_segment_request``,
       ``ctl_unit_valid``, ``ctl_credit``, ``ctl_free_valid``, ``ctl_hop_done_valid``,
       ``ctl_error_valid``, ``xbar_tx_valid``, ``ring_out_valid``
   * - ``acd_top``
     - ``engN_s_tready``, ``engN_m_tvalid`` and ``engN_m_tlast`` of all eight
       engines, ``desc_ready``, ``cmpl_valid``, ``ring_out_valid``

The egress slice's data register has no reset, so ``eng_m_tlast`` is gated with
``eng_m_tvalid`` and is low until the first beat leaves.

Vt mix
------

``checks/vt_mix.tcl`` counts the instances and area of each level's database by
master: ``_R`` is RVT, ``_L`` LVT, ``_SL`` SLVT, the SRAM macros stand apart and
the tiles at the top count as other. Fill, decap and taps are counted in a column of
their own, since they carry no logic but need their mask all the same.
``checks/vt_mix.py`` prints each level and the top with its eight tiles, and fails on
any SLVT instance, fill included. It also lists any library in the database that holds
an SLVT master.

It failed on a copy of the placed tile in which two inverters had been swapped to a
master named ``INVx1_ASAP7_75t_SL``, a renamed copy of the RVT abstract made for the
test.

Clock trees
-----------

``checks/clock_report.tcl`` takes one level and one corner a session, with the flow's
libraries and functional constraints. For a routed database it propagates the clocks
on the level's parasitics and writes the late arrival of the rising clock (with the 5%
derate) at every register's clock pin, and at the top also at each tile's clock pins.
SRAM clock pins are listed apart, since the flow clocks them early on purpose.
``checks/clock_summary.py`` gives each clock's insertion delay (least, mean and
greatest arrival) and skew (greatest less least). A tile register as the top sees it
arrives at the tile's pin arrival plus its own arrival inside the tile, which gives
the skew across the hierarchy and the offset of the tiles' registers from the top's.

The plan gives no figure for skew. The check holds ``core_clk`` to the 30 ps to which
the tree is built, and reports ``ring_clk`` without judging it. A placed database has
no tree, so it is reported with ideal clocks and nothing is judged.

Taken as if their clocks were built, the placed databases propagate the clock through
unbuffered nets. The tile then showed 5,064 ps of skew and the top 163,155 ps, and the
check failed.

Flat timing
-----------

``checks/flat_timing.tcl`` reads the tile's routed netlist and then the top's, links
the top, and reads each corner's parasitics of the top and, with ``-path``, of each of
the eight tiles. It then reads the top's constraints of one mode with propagated
clocks, and reports setup at SS and hold at SS and FF, in the functional and the shift
mode. Reports go to ``build/checks/flat-timing``.

Until both levels are routed and extracted the target fails and names the missing
files. Run on the placed netlists without parasitics, the script took 15 s for both
levels together and failed, because the clocks reach the registers through unbuffered
nets.

Utilization and channels
------------------------

``checks/utilization.tcl`` divides the standard-cell area, without taps, fill and
decap, by the core area less the macros and their halos. The halos are clipped to the
core and counted once where they overlap, since the tile's macros stand flush with the
core edges and back to back. The tile's target of 62% is given to a whole percent, so
the tile meets it when its utilization rounds to 62. At the top, each pair of
neighbouring tiles in a row must leave a channel of at most 12 um. The spine between
the rows is not such a channel.

The check fails on the tile. It measured 47.9% on the first placed tile (185.328 x
120.96 um) and 36.9% on the last routed tile of 207.36 x 138.24 um. The flow's own
reports give 51.8% and 38.1%, because they take the full halo of every macro, also
where halos overlap each other or lie outside the core.

Equivalence
-----------

Each level's synthesized netlist and its last netlist are compared with the RTL,
with the tiles as black boxes at the top. The reference is written from the RTL with
``scan_out`` left out, and ``checks/remove_ports.py`` turns ``scan_out`` into a plain
wire in a copy of the netlist. At the top the same copy ties the tiles' ``scan_in``
pins low, as the RTL does, because the tiles are compared at their pins and the chains
would otherwise differ there. The tile's own check shows that ``scan_in`` does nothing
while ``scan_en`` is low. Both clocks are named, ``scan_en`` is held low, the glitch
rule is off because there are two clocks, and an X of the reference (the default of a
unique case) may take any value. The search takes the synthesis stages as hints and
stops after an hour. Only a proof passes.

When ``XBAR_FIFO_DEPTH`` was raised from 8 to 10 in the RTL while the netlists were
still of depth 8, the check found both levels not equivalent, the tile in 76 s and the
top in 85 s. Later the RTL gave each tile a first reset register of its own at the top
while the placed top was still the older one. The checker then found no relation for
those registers and gave no answer after 756 s, which also fails. Before the tiles'
scan inputs were tied, the stitched top failed at those pins.

Results
-------

The last run of the whole set read the routed layouts of run r19 (commit ``3800c91``),
with the checks of that commit, on 2 threads (``make -k checks``). Each check's
netlist is the routed one, except the four-state runs, which read the RTL and the
synthesized netlists, and the first equivalence runs.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - ``acd_tile`` (routed)
     - ``acd_top`` (routed)
   * - scan links and shift
     - pass, 9,758 links; 8 chains of 1,209 or 1,210 flops and one of 72, 2 s
     - pass, 13,051 links; 16 chains of 5,641 to 5,646 flops and one of 649, 12 s
   * - values after reset, RTL and netlist
     - pass, under 1 s each
     - pass, under 1 s each
   * - Vt mix (logic instances)
     - pass, 27,375 RVT and 4,160 LVT, no SLVT
     - pass, 56,697 RVT and 30,795 LVT, no SLVT, and 275,697 RVT and 64,075 LVT
       with the eight tiles
   * - clock trees, ``core_clk``
     - fail, insertion 297.3 to 332.0 ps and skew 34.7 ps at SS, 181.2 to
       213.7 ps and 32.5 ps at FF
     - fail, insertion 667.3 to 729.2 ps and skew 61.9 ps at SS, 430.4 to
       477.4 ps and 47.1 ps at FF. Across the hierarchy 67.5 ps at SS and
       50.3 ps at FF, with the tiles' registers 12.4 ps (SS) and 8.3 ps (FF)
       later on average than the top's
   * - utilization and channels
     - fail, 37.0% against 62%
     - pass, six channels of 10.368 um (utilization 17.7%)
   * - equivalence, synthesized netlist
     - pass, 5 s
     - pass, 13 s
   * - equivalence, routed netlist
     - pass, 5 s
     - pass, 15 s

Flat timing of both levels together passed. Each mode and corner took 18 to 22 s.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (worst, total)
     - Hold at SS
     - Hold at FF
   * - functional
     - +4.8 ps, 0
     - +18.0 ps
     - +5.1 ps
   * - shift
     - +1,945.9 ps, 0
     - +18.0 ps
     - +5.1 ps

On the r17 layouts flat setup failed at -12.6 ps (total -251.4 ps), every failing path
starting at an input port. The budgets of the top's ports count from the mean clock
arrival of the registers, and flat timing sees the tiles' registers among them, which
stood 26.2 ps after the top's own at SS, because the trim clocked the tiles late to meet
their engine inputs. Run r18 took the padding out of the tile's hold repair, which gave
those inputs 31 ps, and let the trim align the tiles with the top (see the flow document).

Before commit ``62aaa9f`` the slow and the fast corner shared one session. That run
read setup at SS -13.9 ps with a total of -398.9 ps on the r17 layouts, and hold at FF
in the shift mode +8.1 ps, 1.9 ps better than the run with a session for each corner.

Surviving mutants
-----------------

The sign-off command's mutant draw on the top (commit 7bd2ba8) caught 28 of 30
mutants over all modules and 19 of 20 in control logic. We looked at each
survivor and found no legal input that shows it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - ``acd_rx_fifo``, write enable of entry 14 stuck high
     - The credit rule keeps at most ``XBAR_FIFO_DEPTH - 1`` units in flight
       or stored, so the entry under the write pointer never holds an unread
       beat, and the real beat rewrites it before any read.
   * - ``acd_chain_table``, one bit of a queue position compare stuck high
     - The stray write lands on a queue entry past the queue's length, which
       becomes live only by being written again or shifted from a live entry.
   * - ``acd_alloc``, round-robin mask of the segment grants
     - It only changes which tile is served first after a cycle in which no
       tile asked, which delays a grant by about two cycles. Each tile keeps
       four granted segments in hand, so no rate or order the specification
       defines changes.

These stay as survivors, and the design was not changed to remove them.

The draw on the tile left three more survivors. Each shows at the ports under
legal input, so the bench now kills each of them, and the design was not
changed. The draw mutates one entry or one chain id, so each mutant was
written by hand into a copy of its RTL file once for every entry (0 to 31) or
chain id (0 to 15) and for all of them at once. Every copy fails the run
named below, except entry 0 of the chain compare, which passes that run and
fails eleven others. The real RTL passes all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Mutant
     - Run that kills it
     - First failure on the mutated copy
   * - ``acd_segment_table``, bit 0 of an entry's chain stuck high in the
       lookup compare
     - ``+test=deadlock``
     - With entry 31 mutated, ``port 1, chain 15 ... hop 0 beat 20: byte 0
       98 (expected 5d)``. In the fill rounds segment 31 held only odd chains.
       Odd rounds now give it an even chain, and the mutated entry then
       answers reads of the odd id beside it.
   * - ``acd_ingress``, ``store & beat_end`` stuck low in ``taken_set``
     - ``+test=registers``
     - ``tile 2 took 5 beats of chain 10 after its hop ended``, and with one
       chain id mutated ``tile N took 5 beats of chain C after its hop's
       TLAST``. Only chain 10 was tried before, and there the run ended on a
       null handle in the testbench rather than a failed check. Every chain
       id is now held after its own TLAST.
   * - ``acd_segment_table``, the close compare of the ``keep_q`` update
       inverted
     - ``+test=deadlock``
     - With entry 20 mutated, ``port 1, chain 8 ... beat 642: tkeep 01ffffff
       (expected 00000001)``. The mutated entry takes the byte count of every
       hop that closes in another segment instead of its own. The fill
       rounds now end a hop in every segment, with a byte count unlike that
       of the other hop of its tile.

The twelve runs took 17.8 s before these tests and 20.9 s with them.

With these tests in, the sign-off command's mutant check on the tile, run
alone at commit ``cd5a016`` (run r17), caught 30 of 30 mutants over all
modules and 20 of 20 in control logic.
