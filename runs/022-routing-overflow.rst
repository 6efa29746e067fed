022: global routing overflow at both levels
===========================================

Run 012 ended global routing with 4 tracks of overflow in the partition and 45 at the top. The
partition's figure was partly stale: its last incremental route stored no congestion markers
(GRT-1279), so the report still held the first route's four. The stage now ends with a whole
route after the repairs, whose report is its own, and a route that stores no marker writes no
report, which the stage takes as no overflow and says so in its log. Every marker reads
"all have free tracks": the overflow is against the capacity less the share kept for detailed
routing, never against the tracks themselves.

We then read each level's markers and fixed them at their place.

.. list-table::
   :header-rows: 1

   * - Change
     - kva_attn overflow
     - kva_engine overflow
   * - run 012
     - 4 (stale)
     - 45, 25 of them on M6 at the east arm's mouth
   * - M5 to M7 keep 15% of their tracks for detailed routing instead of 25%; they carry long
       wires and vias, no cell pins
     - 3, on M3 and M5 at the mouth of the pin channel between two code memories
     - 17, on M3 and M6 along the east basis memory's 4 um corridor
   * - top: corridor of 6 um between each basis memory and the partitions
     - (unchanged)
     - 3, at the south-west corner of ``u_attn2``
   * - top: soft blockage over the corridors at the arms' mouths
     - (unchanged)
     - 6, same corner (not kept)
   * - top: corridor of 8 um
     - (unchanged)
     - 9, now over the west basis memory (not kept)
   * - partition: pin channels of 12 um
     - 3, one track on each of three M2 edges in the logic
     - (unchanged)
   * - final layout: partition pin lattice every 2.7 um and the top's M7 on it (run 021)
     - 3
     - 9

The nets on the last markers at the top are the broadcast (``bcast_basis``, ``bcast_freq``): one
driver feeds the pins of both partitions of a side, which sit on either side of the channel's
arm, so about 300 wires cross the arm's mouth next to the partition's corner. Moving cells away
from the mouth did not help, and a wider corridor moved the crowding elsewhere. The partition's
last three are single tracks on M2 among the cells. Detailed routing ends with no violation at
both levels. Both rows stand in ``signoff/pending`` (``kva_attn-grt-overflow``,
``kva_engine-grt-overflow``), and CI now fails on overflow that the list does not name
(``scripts/check_slack.py`` stage ``grt``, seen failing on ``tests/cases/flow/grt_bad.figures``).

Flow timing of the final layout (setup and hold at SS and FF, flow's own report):

.. list-table::
   :header-rows: 1

   * - Level
     - global route setup / hold
     - routed setup / hold
     - router violations
   * - kva_attn
     - +7.7 / +9.9 ps
     - +13.1 / +12.9 ps
     - 0
   * - kva_engine
     - +1.8 / +10.3 ps
     - +9.8 / +11.2 ps
     - 0
