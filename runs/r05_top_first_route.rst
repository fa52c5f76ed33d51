First routing attempts of the top
=================================

The top was taken from placement to GDS three times with the routed tile's
views (flow of commit 6746729, RTL before commit b1ef413, eight threads). The
die is 884.7 x 341.3 um (2.59 : 1) with the larger tile.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - first pass
     - tree latency 403 to 750 ps; global route overflowed on about 183,000
       edges (M2, M4, M6 horizontal, and M7) at the spine centre, where the
       placer gathered the crossbar, and the global router stopped the stage
   * - 2
     - layer adjustment 0.15 on M2 to M5 and 0 on M6 and M7
     - global route finished; setup -759 ps, hold -209 ps; the placer pulled
       the capture and output registers to the die centre; 9,277 hold
       buffers, mostly behind ``byp_in``; detailed route stopped at 516,502
       violations
   * - 3
     - placement regions for each tile's crossbar capture and output
       registers beside its pins; detailed route limited to 25 minutes
     - placement WNS -218 ps; after the tree -201 ps; detailed route fell
       from 135,960 to 52,223 violations and was stopped; final setup
       -584.6 ps (TNS -1,291,706 ps on 7,197 endpoints), hold -41.2 ps

The worst paths of run 3 at placement were the single top reset register
driving all eight tiles across about 700 um (-201 ps, fixed in commit b1ef413
with one first-stage register beside each tile), the crossbar's capture
register of tile 0 to the output register of tile 3 over about 650 um
(-153 ps), the allocator's head-hop logic to its read register (-181 ps) and
tile 3's hop-done report to the chain table in the west (-190 ps).

A repeater stage on all eight crossbar paths was tried in the RTL. It took
the crossbar to four cycles and the round trip to 13, which depth 10 covers,
but the 16-beat rate run fell to 962 beats per kcycle: with 16 chain ids the
longer hops leave too few chains in flight. It was not kept.

The routing problem is the spine's cut. The record of the floorplan studies
(r06) counts it.

.. figure:: pictures/r05_acd_top_final.png
   :width: 90%

   ``acd_top`` after run 3, with router violations left.
