Boxer-ACD design review
=======================

Before design work began, the plan was handed to reviewers who had no part in
writing it, with the block implementation specification and nothing else.
They worked concrete cases through it step by step, recomputed its budgets and
reported only faults that they could show with a failing case. The plan was
then corrected.

Rows R1 to R10 come from that first review. The corrected plan was then
reviewed again in the same way. Rows S1 to S5 come from that second review,
whose cases were found by reading and worked by hand, with nothing run. Rows
I1 to I6 were found during implementation, by the protocol models, while
the testbench was written, in the layout's timing and in a trial run of a
lone producer. The last column names the run that must pass before a row is closed. Runs written
``+test=NAME`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each hop reserved both its ports until the consumer took TLAST, and
       reads waited for a full segment. With 4 KB jobs back to back a port
       moved 128 beats in about 176 cycles (0.73 beats per cycle). A
       measurement window inside one long job hid the loss.
     - serious
     - No port is reserved. The producer takes its next job right after
       TLAST, each 64-byte unit is readable once written, and a consumer
       moves to its next hop once the last unit of the current one is
       issued. The crossbar routes by tag, and the throughput window spans
       job boundaries.
     - ``+test=workload`` (``FIGURE min_port_beats_per_kcycle`` on all
       sixteen ports), and the protocol model (``make model``) for deadlock
       with engines emitting in posting order
   * - R2
     - The block's outgoing streams used a registered copy of TREADY. With
       engine TREADY 1, 0, 1 the copy still read 1 in the middle cycle, so a
       beat was dropped. Waiting for confirmation instead showed each beat
       twice and halved the rate.
     - serious
     - A two-entry register slice on every stream port.
     - ``+test=random`` (random TREADY on every outgoing port, each beat
       checked once) and ``+test=workload`` (TREADY held high)
   * - R3
     - Reads started a fixed 5 cycles after a segment closed, which put them
       on the bank being written. The write slipped, the next segment closed
       a cycle late and the pattern repeated, so TREADY fell once every 33
       cycles (0.97 beats per cycle).
     - serious
     - Reads always win a bank, which keeps the crossbar latency fixed. The
       ingress catches up by writing two beats to two free banks in one
       cycle.
     - ``+test=alignment`` (reads at every alignment against the writer,
       assertion that ingress TREADY stays high in steady state) and
       ``+test=workload``
   * - R4
     - The credit round trip was counted only to the credit counter
       (10 cycles), leaving out the next issue. With the crossbar and bank
       registers then allowed the loop could reach 14 cycles, where a depth
       of 8 has no margin.
     - minor
     - The loop is counted edge by edge to the next issue (12 cycles). The
       depth must satisfy 2 (D - 1) >= RTT + 2, recomputed whenever a
       register is added.
     - Boxer-ACD design plan, Credit loop, the cycle model of the credit
       pipeline (``make model``), and ``+test=workload`` at the chosen depth.
       A build at ``XBAR_FIFO_DEPTH`` = 2 measured 400 beats in 2,400 cycles
       on one port (2/RTT at RTT 12) during RTL development; that build is
       not part of the committed bench, because the bench cannot override
       the package
   * - R5
     - Round robin over eight tiles at one grant every two cycles gives each
       tile one grant per 16 cycles. That is half of a long job's demand, not
       a quarter, and a short job still takes a whole segment.
     - minor
     - Figure corrected. A job needs at least 16 beats (512 bytes) for one
       beat per cycle, and each tile keeps four granted segments in hand
       (see I6).
     - ``+test=rate`` (jobs of 16 and 17 beats on all eight producers at one
       beat per cycle)
   * - R6
     - The ring crossing used a toggle handshake. After a ring reset alone the
       core saw request 0 against acknowledge 1 and made a write that the ring
       had not sent, and the next read completed at once with old data. After
       a short core reset a write was made twice.
     - serious
     - A four-phase handshake with request and acknowledge reset low. While
       the core is in reset the ring side drops the request and answers with
       an error. The core acts only on a request that it has first seen low,
       and each reset lasts at least three ring periods.
     - ``+test=ring_reset`` and ``+test=core_reset`` (ring accesses across
       each reset, none invented, repeated or lost, each with its specified
       status)
   * - R7
     - Ports stayed open across the reset pipeline. A descriptor taken the
       cycle after ``rst_n`` fell was erased by the chain table's later
       reset, TREADY stayed high for a cycle while its tile was already in
       reset, and the stated first cycle after reset was one to two cycles
       early.
     - serious
     - Three reset registers to every flop of both levels, ready and valid
       gated by the last one, and the first accepting edge (E3) given in the
       specification.
     - ``+test=core_reset`` and ``+test=ring_reset`` (each reset alone in
       mid-traffic, assertion that no handshake completes while the logic
       behind the port is in reset, an access offered at E3)
   * - R8
     - TKEEP was rebuilt from a byte count. A 16-byte beat in mid-stream
       delivered 16 null bytes and lost the job's last 16, an unaligned last
       beat delivered the wrong bytes, and a null TLAST beat left no unit to
       read, so its hop never ended.
     - serious
     - Streams must be aligned and the ingress checks them. Units are counted
       in beats, so a null TLAST beat is delivered. The handling of a
       violation was revised later (S2).
     - ``+test=format`` (partial beat in mid-stream, unaligned last beat,
       null TLAST beat, TLAST on beat 31 of a segment)
   * - R9
     - The tile's IR run fed each supply along its whole M5 straps, so the
       drop along M5 between the top's via stacks (about 5% with 0.12 um
       straps and stacks 50 um apart) showed at neither level.
     - serious
     - The tile's run is fed at the top's via-stack positions, and strap
       width and M8 pitch are sized from it. The M6 tracks under the stacks
       are charged to the spine wiring budget.
     - Tile sign-off IR check with those feed points, and the top's IR check
       fed at the bump positions
   * - R10
     - At 200 x 134 um the estimated cells filled only about 40% of the
       tile's free area. At 62% the tile is about 185 x 120 um, and its
       spine-side strip would then be full.
     - serious
     - Receive FIFO moved to the engine-side strip. The tile is resized from
       the first synthesis, the spine is about 50 um and the die about
       794 x 296 um.
     - Utilization script on the routed tile (62%) and the floorplan check
       in CI
   * - S1
     - A repeater stage on only some crossbar buses lets two producers reach
       one output in the same cycle, because the crossbar has no arbitration
       and relies on every read taking the same time from issue to mux. With
       a repeater on tile 0's bus alone, consumer 5 ending a hop from tile 0
       issued at t and starting one from tile 1 at t + 2 gets a beat from
       each at t + 6.
     - serious
     - No repeater stage. All eight producers have the same registers from
       issue to mux (3 cycles from transmit to receive register), and a stage
       added later goes on all buses.
     - Testbench assertion, on in all runs, that no crossbar output receives
       two beats in one cycle, and ``+test=workload``
   * - S2
     - A TKEEP violation ended the chain in mid-job. The DMA engine kept
       sending the rest of the job under a TID that was no longer active, so
       its port stalled for good. Reusing the chain id would have taken the
       old tail as new data, and the consumer did not get TLAST.
     - serious
     - The ingress discards the job's beats through TLAST with TREADY high,
       whatever is posted meanwhile, and writes a null TLAST beat for the
       consumer. The chain completes with status 4 when all its hops are done.
     - ``+test=format``
   * - S3
     - The engine ordering rules allowed a deadlock when one engine is first
       in one chain and in the middle of another. With chain 0 as DMA,
       compress, encrypt and chain 1 as compress, encrypt, 64 KB jobs and DMA
       late, compress fills its 32 segments with chain 1 while encrypt waits
       for chain 0.
     - serious
     - Each engine emits all its jobs in posting order, counting the jobs it
       starts and those it takes from its input alike.
     - ``+test=deadlock`` and the protocol model (``make model``)
   * - S4
     - A core reset during a ring read could return zero with a good status.
       The core cleared the read data after the ring side saw the
       acknowledge but before the ring node captured the data.
     - serious
     - The read-data holding register has no reset and is loaded only when
       the core accepts a new request.
     - ``+test=core_reset`` (ring reads across a core reset return the held
       value with status 0, or status 1)
   * - S5
     - Odd-length jobs could not hold one beat per cycle. A 17-beat job needs
       9 reads, and at one read every two cycles they take 18 cycles
       (0.94 beats per cycle).
     - minor
     - After a single-beat unit the next read for the same producer and the
       same consumer may follow one cycle later. Odd-length jobs are part of
       the throughput runs.
     - ``+test=rate``
   * - I1
     - Found by the message model. In a chain whose first and last engine
       are the same (A, B, A), an engine that served one side at a time
       stopped once its own segments and B's receive FIFO were full. At full
       size that is a job of about 64 KB or more.
     - serious
     - A fourth engine rule: an engine takes the input of a job in which it
       is the last engine without waiting for any job that it emits.
     - ``make model`` (variant ``messages_last_job_waits`` fails, the default
       passes); the bench's engine models follow the rule
   * - I2
     - Found by the message model. A consumer that left a hop once every
       reported unit was issued skipped a hop with nothing reported yet, so
       the next hop's unit arrived first.
     - serious
     - The credit unit moves a consumer on only after issuing the unit whose
       report carries the last flag.
     - ``make model`` (variant ``messages_order``), ``+test=random``
   * - I3
     - Found while writing the testbench. With 16-beat jobs, two-engine
       chains on all eight producers need more chain ids in flight than the
       16 that exist, because an id is held from posting to completion. The
       rate then falls below one beat per cycle for lack of chains, not of
       bandwidth.
     - minor
     - The specification states the limit. The 16-beat rate run uses chains
       of four engines, which keep every producer fed.
     - ``+test=rate``
   * - I4
     - Found at the tile's port. The stream register slice takes up to two
       beats before a TID is checked, so a beat for an inactive chain is
       held inside the slice, not only at ``tready``.
     - minor
     - The specification states that at most two such beats enter the slice.
     - ``+test=registers`` (held beats, STATUS and the held-beat limit)
   * - I5
     - Found by flat timing and the layout flow. The check for an engine
       named twice ran on the way in, so five levels of compare logic stood
       between ``desc_data`` and a capture register under the 435 ps budget
       and a 0 ps minimum. With the 5% derates on the top's 680 ps tree,
       setup and hold could not both be met: flat setup -12.6 ps (run r17),
       and hold at FF -49 ps that repair could not mend (run r18).
     - serious
     - Every descriptor bit goes to a capture register, and the engines are
       compared in the check cycle, beside the chain lookup. The status
       comes on the same cycle.
     - ``+test=descriptors``; flat timing and the flow's hold at FF, run r18
   * - I6
     - Found by a trial of a lone producer. A granted tile sat out four cycles
       of stage one, in place of an exact free-map flag, so a tile asking
       alone got one grant every six cycles. Jobs of 3 beats took about 1800
       cycles for 300 jobs, with TREADY low in 891. With the pause gone, jobs
       of 2 beats still stalled two cycles at the start of a burst, because
       two segments in hand ran out before the first new grant arrived.
     - serious
     - Stage one takes the free-map flag after stage two's clear, with no
       pause. The tile asks while fewer than four segments are queued and
       has room for eight.
     - ``+test=lone_producer`` with jobs of 3, 2 and 1 beats; ingress
       assertion that at most six segments are queued

The first review also checked and found sound that the credit rule cannot
overflow the receive FIFO at any depth from 2 to 10, that the bank rows fill to
256, that each hop arrives in order, that the outline ratio and the edge pin
counts fit the metal pitches, that the bypass stages are about 400 um apart,
and that 32,000 and 36,000 cells are well within what sign-off handles in one
level.
