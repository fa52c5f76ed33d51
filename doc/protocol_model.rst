Protocol models
===============

The ordering, credit and segment rules of the block are checked with two
Murphi models in ``model/murphi``. ``make model`` builds each verifier with
rumur and ``gcc -O2 -mcx16`` and runs it with four threads under a limit of
five minutes. It also runs mutated copies that must fail with a named error,
so every kind of check is seen to fail once. Logs go to ``build/model``. Both
models use the smallest sizes at which requests meet on a segment pool, a
consumer port or a crossbar output.

Message model
-------------

``acd_messages.m`` holds three engines and their tiles, each tile with two
segments of two units and a receive FIFO of two units (credit starts at 1).
Engine 0 is a DMA engine that only starts chains. Engines A and B also sit in
the middle of chains and end them. Firmware posts two descriptors, each any of
the eight chains these engines allow (DMA-A, DMA-B, A-B, B-A, DMA-A-B,
DMA-B-A, A-B-A, B-A-B), with a job of 1 to 3 units on every hop.

Each message is a rule: descriptor post, segment grant, job start, unit write
with its unit report, read issue, read at the producer tile, crossbar
transfer, unit take with its credit return, segment free and hop done, and
completion. A receiver whose state does not expect a message raises an error,
for example on a grant of a segment still in use, a read of a segment that
the hop does not own or of a freed, unwritten or already read unit, a unit
for a full FIFO or for a hop the consumer is not serving, or a completion
before every TLAST was taken. Engines start their jobs in posting order and
work on one at a time. A middle engine has no buffer: it emits unit k only
after taking unit k, and takes unit k + 1 only after emitting unit k.

The verifier reports a deadlock when no rule is enabled before every chain
has completed, and a liveness property asks that every chain can complete
from every state. Covers must be hit or the run fails: a FIFO at its limit, a
tile holding two hops' data, a producer blocked with every segment in use, a
consumer changing producer between hops, and a segment read while still being
written.

Left out are beats (a unit moves as one message), different lengths within
one chain, chain id reuse, rejected descriptors, format errors, resets and
timing. The middle engine emits unit k only after taking unit k, as the
testbench's engines do, so an engine that emits a job before taking its input
is checked by neither. Descriptors are posted before any stream starts, since a later post
only delays the engines it concerns. The unit report, credit return, segment
free, hop done and grant are delivered in the step that sends them, because
each only enables later work. With them in flight the run was still going at
25 million states after five minutes. The read issue and crossbar transfer
stay separate steps, in issue order for each consumer, which the cycle model
checks. Chains that differ only by swapping A and B are explored once. Three
chains passed 26 million states in 280 seconds even with jobs of 1 or 2
units, so they are left out.

Cycle model
-----------

``acd_credit_pipeline.m`` steps the allocator, the credit unit, the producer
tiles, the read path and the receive FIFOs one ``core_clk`` cycle at a time.
Three hops are posted in this order: tile 0 to tile 2, tile 1 to tile 2, and
tile 0 to tile 1. Consumer 2 thus changes producer between hops, and producer
0 chooses between two consumers. Each hop has 1 to 3 beats, a segment holds
one unit, each producer tile has three segments, and the FIFO holds three
units, so a consumer can have two units in flight. Every engine's TVALID or
TREADY is chosen freely in every cycle.

The model holds all the tables of the plan: free maps, the picked-tile and
grant registers, the tiles' request registers and segment tables, readable and
issued counts and the last flag of each hop, the head hop, credit counter and
issue slot of each consumer, and the issue slot and round-robin pointer of
each producer. It has only the stalls of the plan: one issue every two cycles
for each producer and consumer (one after a single unit), a credit counter
starting at ``XBAR_FIFO_DEPTH - 1``, and a grant loop of two stages that
grants once every two cycles. The 12-cycle round trip is kept.

.. list-table:: Read path, in cycles from the issue decision
   :header-rows: 1

   * - SRAM read
     - first beat into FIFO
     - second beat into FIFO
     - second beat taken
     - credit in counter
     - next issue
   * - 2
     - 8
     - 9
     - 10
     - 11
     - 12

A unit whose last beat is written in cycle w can be issued in cycle w + 2. A
segment whose last beat is taken in cycle x can be granted by stage two in
cycle x + 2, and a grant sent in cycle g can be written from cycle g + 1.

Besides the ownership checks of the message model, the cycle model checks
that the FIFO never overflows, at most one beat reaches a consumer in a cycle,
the two beats of a unit are adjacent, units arrive in hop order and in order
within a hop, and a tile never holds more than four granted segments that it
has not started. For deadlock, a rule runs the model from every reachable
state with every engine valid and ready, requires every hop to finish within
64 cycles, and then restores the state. Left out are bank conflicts and the
catch-up write, TKEEP, the chain table, register slices, resets, segments of
more than one unit, and more than three tiles.

Results
-------

.. list-table:: ``make model``
   :header-rows: 1

   * - Run
     - States
     - Time (s)
     - Result
   * - ``messages``
     - 2,404,301
     - 131 to 146
     - pass, of which 22 s exploring and the rest proving liveness
   * - ``credit_pipeline``
     - 997,397
     - 132
     - pass
   * - ten mutants
     - 28 to 441,158
     - 0 to 49
     - each fails with its expected error

Mutant counts vary between runs, because four threads search at once. The
whole target takes about ten minutes. A one-off run with five segments per
tile (2.2 million states, 371 s, so not in ``make model``) never saw a tile
hold four granted segments.

Rules the models needed
-----------------------

1. An engine takes the input of a job in which it is the last engine without
   waiting for any job it emits. Rules 1 and 2 for the engines order the jobs
   that it starts and those it takes as a middle engine.
2. A hop writes its unit k into its segment of order k / 16, at unit k mod 16.
   A segment holds one hop's units and closes when full or when the hop's
   TLAST beat is written. The producer's next hop starts a new segment.
3. The producer tile drops a segment's table entry when the last written unit
   of the closed segment is read. A read matches chain, hop and order against
   valid entries only, so a reused chain id cannot hit a stale entry.
4. ``segment_end`` is set on a segment's sixteenth unit and on its hop's last
   unit. The consumer tile sends ``ctl_free`` when its engine takes the last
   beat of such a unit, and only then does the segment return to the free map.
5. The credit unit moves a consumer to its next hop in the cycle after issuing
   the current hop's last unit, which it knows from the unit report's last
   flag. Having issued every reported unit is not enough.
6. After a full unit the next issue to the same consumer or from the same
   producer is at least two cycles later, after a single unit one cycle, also
   across a change of hop and producer.
7. Every crossbar path has the same number of register stages. If one bus
   needs a repeater, every bus gets one.
8. The first beat of a unit is in the transmit register two cycles after the
   tile control register holds the read, and the second beat three cycles
   after, which gives the 12-cycle round trip.
9. ``ctl_segment_request`` is registered in the tile and again in the
   allocator, and the tile counts a grant two edges after stage two, so a tile
   can get two grants after its request falls. The RTL's tile asks while it
   holds fewer than four granted segments that it has not started, and so
   holds at most six. The cycle model's tile asks below two and registers the
   request once, so it holds at most three, checked against a limit of four.
   The RTL's bound of six is held by an assertion on the ingress grant queue,
   which is on in every bench run.

The FIFO never held more than ``XBAR_FIFO_DEPTH - 1`` units, and a credit
start value of ``XBAR_FIFO_DEPTH`` passed both models too.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Case found
     - Bench test that covers it
   * - ``messages_rule2``
     - Chain 0 is DMA, A, B (2 units a hop) and chain 1 is A, B (3 units). A
       starts chain 1 first and fills both its segments, then has nowhere to
       write chain 0, while B waits for chain 0.
     - DMA, A, B then A, B with a chain 1 job over 32 KB. Both complete, and
       the engine models assert rule 2.
   * - ``messages_last_job_waits``
     - Chain A, B, A where A serves one side at a time deadlocks with a job of
       9 units or more, once both tiles' staging and B's FIFO are full. At
       full size that is a job over about 64 KB.
     - A, B, A with an 80 KB job completes.
   * - ``messages_order``
     - A consumer that leaves a hop once its reported units are issued skips a
       hop with nothing reported yet, and the next hop's unit arrives first.
     - Two hops into one consumer from two producers, the first producer
       pausing TVALID before its first and last beats. Scoreboard on order.
   * - ``messages_no_clear``, ``credit_pipeline_no_clear``
     - A grant that leaves the free map bit set gives one segment out twice.
     - Assertion that a grant never names a segment its tile holds, with all
       eight producers on 512-byte jobs.
   * - ``messages_credit``, ``credit_pipeline_credit``
     - A credit count starting at ``XBAR_FIFO_DEPTH + 1`` overflows the FIFO
       while the engine stalls.
     - FIFO occupancy assertion, consumer TREADY low for a whole job.
   * - ``credit_pipeline_slot``
     - A full unit holding the consumer slot for one cycle puts the next
       hop's first beat on the crossbar output with its second beat.
     - Two one-unit hops into one consumer from two producers, asserting one
       beat per consumer per cycle at the crossbar output.
   * - ``credit_pipeline_skew``
     - One more stage on the path from tile 0 makes its last beat meet the
       first beat of tile 1's next hop.
     - The same test with the slower path first.
   * - ``credit_pipeline_stall``
     - A credit counter reset to zero issues nothing.
     - A transfer in the first cycles after reset.
