Boxer-ACD interface specification
=================================

Boxer-ACD moves job data between the eight engines of the data-processing unit.
Firmware posts a descriptor that names a chain of two to four engines. The first
engine's output stream is written into 1 KB staging segments in that engine's own
tile, and the next engine of the chain reads those segments through the read
crossbar, 64 bytes at a time, under credits kept at the top. This document says
what is seen at the ports and registers of ``acd_top`` and ``acd_tile``, fully
enough to build a testbench from. Sizes and names come from ``acd_pkg``.

Terms
-----

Chain
  One job through two to four engines, named by a chain id from 0 to 15.

Hop
  A pair of neighbouring engines in a chain. Hop 0 runs from engine 0 to
  engine 1 of the descriptor, hop 1 from engine 1 to engine 2, and so on. A
  chain of ``n`` engines has ``n - 1`` hops.

Producer and consumer
  In hop ``h``, engine ``h`` is the producer and engine ``h + 1`` the
  consumer. The producer's data enters at ``engP_s_*`` and the consumer's
  leaves at ``engC_m_*``.

Beat and unit
  A beat is one 32-byte stream transfer. A unit is two beats of one hop that
  sit in beat positions ``2k`` and ``2k + 1`` of a segment. A unit that ends
  the hop on an even beat position holds one beat (a single unit).

Segment
  1 KB of a tile's staging memory (32 beats, 16 units), owned by one hop from
  its grant until its consumer has taken its last beat.

Normal operation
----------------

Descriptors
~~~~~~~~~~~

A descriptor is taken at a rising edge of ``core_clk`` where ``desc_valid``
and ``desc_ready`` are both high. Firmware must hold ``desc_valid`` and
``desc_data`` until the descriptor is taken.

.. list-table:: Descriptor (``desc_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - chain
     - chain id, carried as TID by every stream of the chain
   * - 5:4
     - count
     - number of engines less one (0 names a single engine and is rejected)
   * - 8:6
     - engine0
     - first engine (producer of hop 0)
   * - 11:9
     - engine1
     - second engine
   * - 14:12
     - engine2
     - third engine, when count is 2 or 3
   * - 17:15
     - engine3
     - fourth engine, when count is 3
   * - 31:18
     - reserved
     - ignored
   * - 63:32
     - tag
     - returned unchanged in the completion
   * - 127:64
     - reserved
     - ignored

Engine fields beyond ``count`` are ignored. A descriptor is rejected, and
queues an error completion without making any chain active, in the first of
these cases that applies:

1. count is 0 (status 1, short chain);
2. the chain id is active (status 2, chain busy);
3. one engine is named twice among the producers (engine0 to engine ``count -
   1``) or twice among the consumers (engine1 to engine ``count``) (status 3,
   engine repeated).

With no other completion waiting, a rejection's completion can be taken at
the fifth rising edge after the one that took the descriptor.

An engine may be the consumer and the producer of neighbouring hops (that is
its normal place in the middle of a chain), and the first and last engine may
be the same.

A descriptor that is accepted makes its chain active at the next rising edge,
and ACTIVE shows it from then on. The chain's producer tiles learn of it later
(see Engine streams into the block). No port is reserved.

The block counts each descriptor from the edge that takes it to the edge that
takes its completion. The count therefore covers the descriptor being
checked, the active chains and the completions waiting in the completion
queue. ``desc_ready`` is high while that count, as it stands after the
previous edge, is below 16, so a full chain table holds ``desc_ready`` low
rather than rejecting. The queue therefore always has room for every
completion that can arise.

Completions
~~~~~~~~~~~

A completion is taken at a rising edge where ``cmpl_valid`` and ``cmpl_ready``
are both high. ``cmpl_data`` is stable while ``cmpl_valid`` waits.

.. list-table:: Completion (``cmpl_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - chain
     - chain id of the descriptor
   * - 7:4
     - status
     - 0 done, 1 short chain, 2 chain busy, 3 engine repeated, 4 stream format error
   * - 31:8
     - reserved
     - zero
   * - 63:32
     - tag
     - the descriptor's tag

A chain completes when, for every one of its hops, the consumer has taken the
hop's TLAST beat, which for a hop with a format error is the null TLAST beat
that the tile writes (see Stream format errors). Its completion is then
queued, with status 4 if its producer streams broke the format rules below at
any hop, else 0, and the chain id becomes free in the same cycle. With no
other completion waiting, the completion can be taken at the sixth rising
edge after the one at which the last of these TLAST beats was taken.
Completions leave in the order in which they were queued. Where several are
queued in one cycle their order is free, so a testbench should match
completions by chain id and tag.

Engine streams into the block (``engN_s_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports follow AXI4-Stream: a beat moves at a rising edge with ``tvalid``
and ``tready`` high. Every beat carries the chain id in ``tid``. Streams are
aligned: every beat is full (``tkeep`` all ones) except the ``tlast`` beat,
whose ``tkeep`` is a run of ones from byte 0, and may be all zeros (a null
TLAST beat).

The tile of engine ``N`` accepts a beat with ``tid = c`` once chain ``c``'s
producer-map bit has reached the tile, three cycles after the descriptor is
taken, and until the tile has taken that hop's TLAST. The bit is set only for
a chain that names engine ``N`` as a producer. A beat that moves at the port
four or more cycles after its descriptor was taken finds the bit in place.
Other beats are held: at most two of them enter the port's register slice,
``tready`` then stays low, and the tile's STATUS register records it. They
move once the bit of a matching chain reaches the tile, and nothing is lost.
Firmware should therefore post a chain at least three cycles before its first
engine raises ``tvalid`` for it, or the first beats wait and set STATUS
bit 0.

Between jobs there is no gap: the beat after a TLAST may belong to the next
job (another chain) and is taken in the next cycle if that chain's bit is in
the tile's producer map. ``tready`` is otherwise high whenever the tile holds
a granted segment that it can write. With the steady read rate of one
consumer it does not fall.

Block streams to engines (``engN_m_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each consumer port serves the hops that name its engine as consumer one at a
time, in the order their descriptors were posted. Within a hop the beats leave
in the order they came in, with the same data. ``tid`` is the chain id,
``tkeep`` is all ones except on the TLAST beat, which carries the run of ones
that the producer gave it, and ``tlast`` marks the hop's last beat. A null
TLAST beat is delivered as a beat with ``tkeep`` zero. The port moves to the
next hop in the cycle after the current hop's last unit is issued for reading,
which the credit unit knows from the producer's report of that unit, so
back-to-back hops leave no gap at the port.

``tvalid`` and the beat stay stable until the beat is taken, whatever
``tready`` does. ``tdata``, ``tkeep`` and ``tid`` carry meaning only while
``tvalid`` is high, and may be unknown before the first beat after a reset.
``tlast`` is low while ``tvalid`` is low, from reset on. Every stream port
has a two-entry register slice beside its pins, so a port moves one beat per
cycle while ``tready`` is held high.

Rules for the engines
~~~~~~~~~~~~~~~~~~~~~

The block's freedom from deadlock rests on these rules, and the testbench's
engine models follow them.

1. An engine takes its jobs one at a time and emits them in the order it took
   them.
2. An engine emits all its jobs in descriptor posting order, counting
   together the jobs that it starts as a first engine and those it takes from
   its input. An engine in the middle of chain 0 must not emit a job of a
   later chain 1 that it starts itself while chain 0's job has not been
   emitted.
3. An engine emits each job once, with one TLAST, and only for a chain that
   names it as a producer.
4. An engine takes the input of a job in which it is the last engine without
   waiting for any job that it emits. Rules 1 and 2 order only the jobs that
   it starts and those it takes as a middle engine.

Rule 2 matters when one engine is first in one chain and in the middle of
another. Without it a later job can fill the engine's 32 segments while the
consumer waits for the earlier one. Rule 4 matters for a chain whose first
and last engine are the same (A, B, A): an engine that served one side at a
time would stop once its own segments and the other tile's FIFO are full,
which at full size happens for jobs of about 64 KB and more.

Apart from these rules, an engine may emit a job before, while or after it
takes that job's input.

Throughput
~~~~~~~~~~

With every engine holding ``tready`` high and offering a beat in every cycle,
each of the sixteen stream ports moves one beat per cycle, all at once, for
jobs of 16 beats (512 bytes) or more, including jobs of an odd number of
beats. A single unit occupies the producer's and consumer's read slot for one
cycle, a full unit for two. A chain id stays in use from posting to
completion, so short jobs need enough chains in flight: with jobs of 16 beats,
two-engine chains on all eight producers need more than 16 chain ids, and
longer chains are used instead.

Register ring
~~~~~~~~~~~~~

The ring runs on ``ring_clk``, asynchronous to ``core_clk``. Flits are 16
bits, and a flit moves at each rising edge of ``ring_clk`` with
``ring_in_valid`` or ``ring_out_valid`` high. A packet is two flits on
consecutive cycles: a header and a data flit.

.. list-table:: Ring header flit
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - response
     - 0 in a request, 1 in a response
   * - 14
     - write
     - 1 for a write, 0 for a read
   * - 13:10
     - node
     - 0 for the top, 1 to 8 for tiles 0 to 7
   * - 9:2
     - address
     - register address
   * - 1:0
     - status
     - 0 in a request; in a response 0 done, 1 core in reset, 2 no such register

The data flit of a write request holds the value. In a read request it is
ignored. Nodes are passed in the order top, tile 0, 1, 2, 3, 7, 6, 5, 4, each
adding one cycle. A node forwards every flit that is not a request addressed
to it. It removes a request addressed to it, performs the access, and sends a
response packet from its own place on the ring. The response header repeats
the request's write bit, node and address, with bit 15 set and the status,
and the data flit carries the read data, or the written value for a write.
Only one request may be outstanding. Firmware sends the next request once
both flits of the response have left ``ring_out``. A request for node 9 to 15
comes back with the response bit clear.

Counted from the rising edge at which the request header moves at
``ring_in`` to the one at which the response header moves at ``ring_out``, a
response takes at most 12 ``ring_clk`` cycles for ID and at most 15 for any
other address, whatever the node. The figure of 15 assumes that ``core_clk``
runs at least three times as fast as ``ring_clk``.

.. list-table:: Top registers (node 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x00
     - ID
     - read
     - 0xACD0, served in the ring domain, also while the core is in reset
   * - 0x01
     - SCRATCH
     - read and write
     - 16 bits, reset 0
   * - 0x02
     - ACTIVE
     - read
     - bit ``c`` is set while chain ``c`` is active
   * - 0x03
     - DEPTH
     - read
     - receive FIFO depth in units (``XBAR_FIFO_DEPTH``)
   * - 0x04
     - REJECTED
     - read
     - descriptors rejected since reset, modulo 65536
   * - 0x05
     - COMPLETED
     - read
     - completions taken since reset, modulo 65536, rejections included

.. list-table:: Tile registers (node ``1 + tile_id``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x00
     - ID
     - read
     - 0xAC10 plus the tile index, served in the ring domain
   * - 0x01
     - SCRATCH
     - read and write
     - 16 bits, reset 0
   * - 0x02
     - STATUS
     - read, write one to clear
     - bit 0: a beat was held because its TID named no chain in the tile's
       producer map that waits for this producer (none posted, its bit not
       yet at the tile, or its TLAST already taken); bit 1: a stream format
       error was seen; bits 15:2 read 0
   * - 0x03
     - HELD
     - read
     - segments granted to the tile and not yet read out; with no traffic it
       counts the granted segments that wait to be written (four to six)

Every register but ID is in the core domain. A core reset clears it (DEPTH,
a constant, aside) and a ring reset leaves it unchanged. While the core is in
reset, every address but ID answers with status 1, and a response with status
1 carries 0 for a read and the written value for a write. Other addresses
answer with status 2 and data 0, for a write too. Writes to read-only
registers are ignored and answer with status 0.

STATUS sets a bit at the ``core_clk`` edge at which the tile takes the bad
beat from the port's register slice (bit 1) or first finds a beat held there
(bit 0). When the tile has taken every earlier beat, that is the edge after
the beat moves at the port, provided for bit 1 that the tile holds a granted
segment that it can write. An event in the cycle of its clear sets the bit.

Access to core registers crosses to ``core_clk`` by a four-phase handshake
through two-flop synchronizers. The ring side raises a request and holds it;
the core performs the access on a rising request that it has first seen low,
loads the read data into a holding register and raises the acknowledge; the
ring side then takes the data and drops the request, and the core drops the
acknowledge. The ring side starts a new access only while it sees the
acknowledge low. The read-data holding register has no reset and is loaded
only when the core accepts a new request, so a core reset cannot change data
that the ring side is about to take.

Stream format errors
--------------------

A beat breaks the format when it is not the TLAST beat and ``tkeep`` is not
all ones, or it is the TLAST beat and ``tkeep`` is not a run of ones from
byte 0. The tile then:

1. discards the bad beat and every later beat of the job up to and including
   its TLAST beat, with ``tready`` high, so the engine is not blocked;
2. writes a null TLAST beat in their place, so the consumer receives a
   job that ends early with ``tkeep`` zero on its last beat (its data is
   that of the bad beat and carries no meaning);
3. marks the chain, which completes with status 4.

The consumer engine then ends its own job normally, and later hops run as
usual. The chain completes once each consumer has taken its hop's TLAST beat,
the null one included, and that can be before the producer has sent the
discarded tail's TLAST. The tile discards the tail through that TLAST
whatever is posted meanwhile, so the tail is never taken as another job's
data, even when the chain id is used again.

Resets
------

``rst_n`` is synchronous to ``core_clk`` and ``ring_rst_n`` to ``ring_clk``.
Each is held low for at least three ``ring_clk`` periods. Each passes through
three registers to every flop of both levels, so all flops of one domain enter
and leave reset on the same edge.

Let ``E0`` be the first rising edge of a domain's clock at which its reset
input is sampled high, and ``E1``, ``E2``, ``E3`` the edges after it. Let
``F0`` be the first edge at which it is sampled low.

.. list-table:: Port behaviour around a reset
   :header-rows: 1

   * - Port
     - Last edge before reset at which a transfer completes
     - First edge after reset at which a transfer completes
   * - ``engN_s`` (``tready``), ``desc`` (``desc_ready``)
     - ``F2``; the data is lost in the reset
     - ``E3``
   * - ``engN_m`` (``tvalid``), ``cmpl`` (``cmpl_valid``)
     - ``F2``
     - no data is pending after reset
   * - ``ring_in``
     - ``F2``
     - a flit at ``E3`` is taken; earlier flits are dropped
   * - ``ring_out``
     - ``F2``
     - ``ring_out_valid`` is low until a response is sent

From ``F3`` to ``E2`` the domain's ready and valid outputs are low, so no
handshake completes while the logic behind a port is in reset.

The core's reset state reaches the ring side through a synchronizer, and a
request takes one ``ring_clk`` cycle per node to reach its node. An access to
a core register whose request header enters ``ring_in`` from ten
``ring_clk`` cycles before to four after the core's ``E3`` may therefore
answer either with status 1 or normally.

A core reset alone clears every active chain, every staged segment, the
credits, the completion queue and the core-domain registers. Engines must be
reset with it, since a stream in flight has no active chain afterwards and
would be held. The bypass bus has no reset and keeps moving. A ring access
that meets a core reset completes with status 1 (core in reset), unless its
read data was already taken, in which case it completes with status 0 and
the value before the reset. No access is performed twice, and none is
created by the reset.

A ring reset alone clears the ring nodes and their packets. A request in
flight is lost without a response, and its access may or may not have been
performed by the core. Firmware that resets the ring must therefore treat its
last request as unknown. The core side finishes its half of the handshake and
starts no new access. The data path is not affected.

Bypass bus
----------

``byp_out`` equals ``byp_in`` delayed by exactly three ``core_clk`` cycles.
The bus has no valid bit and no reset.

Scan
----

``scan_en`` high shifts every scan chain by one flop per ``core_clk`` or
``ring_clk`` edge. Core flops and ring flops lie on separate chains. The flops
have only an inverted output, so every chain inverts the data an odd or even
number of times, as its scan definition states. In functional mode
``scan_en`` must be low and ``scan_in`` is ignored.

Between the top and a tile
--------------------------

These ports are internal to ``acd_top``, but they are the pins of the hardened
``acd_tile``. All are registered on the driving side, so a signal crosses the
level boundary in one cycle.

.. list-table:: Tile control ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``tile_id[2:0]``
     - in
     - strap, the tile's index
   * - ``ctl_producer_map[15:0]``
     - in
     - bit ``c`` is set while chain ``c`` names this tile's engine as a
       producer, from the cycle given in Engine streams into the block until
       the cycle after the chain completes; it is low for at least one cycle
       between two chains of the same id
   * - ``ctl_producer_hop[31:0]``
     - in
     - two bits for each chain: the hop of which the tile is producer
   * - ``ctl_grant_valid``, ``ctl_grant_segment[4:0]``
     - in
     - a segment granted to the tile; the tile takes every grant
   * - ``ctl_segment_request``
     - out
     - high while the tile holds fewer than four granted segments that it has
       not started to write; the tile has room for eight
   * - ``ctl_unit_valid``, ``ctl_unit[7:0]``
     - out
     - a unit became readable (``unit_report_t``: chain, hop, last unit of
       the hop, single unit)
   * - ``ctl_read_valid``, ``ctl_read[23:0]``
     - in
     - read one unit (``read_issue_t``: chain, hop, segment order within the
       hop, unit within the segment, one-hot consumer)
   * - ``xbar_tx_valid``, ``xbar_tx_data[255:0]``, ``xbar_tx_tag[29:0]``
     - out
     - the unit's beats: with ``ctl_read_valid`` high at the tile's pins in
       cycle ``t``, the first beat is valid in cycle ``t + 3`` (two cycles
       after the tile's control register) and the second in ``t + 4``
   * - ``xbar_rx_valid``, ``xbar_rx_data[255:0]``, ``xbar_rx_tag[29:0]``
     - in
     - beats from the crossbar for this tile's consumer port
   * - ``ctl_credit``
     - out
     - one pulse for each unit leaving the receive FIFO
   * - ``ctl_free_valid``, ``ctl_free[7:0]``
     - out
     - the engine took the last beat of a segment (``segment_free_t``)
   * - ``ctl_hop_done_valid``, ``ctl_hop_done_chain[3:0]``, ``ctl_hop_done_hop[1:0]``
     - out
     - the engine took a hop's TLAST beat
   * - ``ctl_error_valid``, ``ctl_error_chain[3:0]``
     - out
     - the ingress found a stream format error

Segment ``s`` holds beat ``b`` in bank ``b mod 4``, row ``8 s + b / 4``.
Unit ``k`` of a hop is unit ``k mod 16`` of the hop's segment of order
``k / 16``. A segment holds the units of one hop only, and closes when it is
full or when the hop's TLAST beat is written, so the producer's next hop
starts in a new segment. The producer tile drops a segment's table entry when
the segment's last written unit is read, and a read matches chain, hop and
order against valid entries only, so a chain id used again never finds an old
entry. ``segment_end`` marks the last beat of a segment's sixteenth unit and
of its hop's last unit, and the consumer tile reports ``ctl_free`` when its
engine takes that beat. Only then does the segment return to the free map.

After a full unit the next read from the same producer, or to the same
consumer, is issued at least two cycles later, after a single unit at least
one cycle later, also across a change of hop or producer. Every path through
the crossbar has the same number of registers, so these spacings hold at every
crossbar output and two producers never meet there. A single unit always ends
its hop. ``ctl_segment_request`` is registered in the tile and again at the
top, so a tile can still receive two grants after it falls. The ingress
registers the producer map once more before it uses it, so a beat is held
unless it moves at the port at least one cycle after its bit rises at the
tile's pins.

Reads always win a bank. The ingress catches up on a delayed beat by writing
two beats to two free banks in one cycle. The credit unit keeps one count for
each consumer port, starting at ``XBAR_FIFO_DEPTH - 1`` after reset, and
decrements it for each unit issued. Each credit pulse adds one.
