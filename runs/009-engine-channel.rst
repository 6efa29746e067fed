009: the channel's mouths and arms at the top
=============================================

With the partitions on the top's tracks, the top routed in detail but ended with 1,720
violations after 9 minutes, at +5.3 ps setup and +8.4 ps hold:

.. code-block:: text

     626 Short    673 Lef    251 Cut Spacing    86 Metal Spacing    35 Cut Short
      23 DeadEnd   22 Corner Spacing    4 Min Area

Nearly all lay at x = 202 um between y = 128 and 137 um, where the channel's west arm meets the
spine. The congestion map of global routing (3,482 tracks over) showed the same mouth and a
second spot in the east arm:

.. list-table::
   :header-rows: 1

   * - Place
     - Tracks over
     - Nets
   * - west mouth, x 195 to 210 um
     - 1,011
     - inputs of u_attn0 and u_attn1 at their inner corners, and the arm's through wires
   * - east arm, x 475 to 510 um
     - 2,360
     - wires through the arm around 341 flops of ``u_merge`` and about 800 gates placed inside it

The basis memories stand against the spine's edges across both mouths and block M1 to M4
there, so every wire that leaves an arm for the spine crosses a memory on M6. The partition's
clock and broadcast pins began 2 um from the inner corner and took the same M6 tracks. In the
east arm the placer had pulled the result registers and the gates beside them to the result
pins, into a channel 7.8 um tall that also carries the east partitions' scan chains.

Fixes, each in the floorplan:

* soft placement blockages over both arms of the channel, so that global placement keeps logic
  in the spine, while repair may still put buffers there
* a corridor of 4 um (``BASIS_CORRIDOR``) between each basis memory and the partitions, where the
  arm's wires can turn before they cross the memory
* the partition's first M6 pin 8 um from its inner corner (``IO_CLOCK_OFFSET``), which leaves the
  mouth's M6 tracks to the channel

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - global route overflow (tracks)
     - 3,482
     - 122
   * - router violations
     - 1,720
     - 0
   * - detailed route time
     - 532 s
     - 22 s
   * - setup WNS at SS (ps)
     - +5.3
     - +8.7
   * - hold WNS at FF (ps)
     - +8.4
     - +10.4
   * - cells
     - 53,693
     - 53,882

The partition, rebuilt for the new pin positions and tracks, first came out of routing with
-2.8 ps of hold at the port ``scan_in[6]``: the capturing register's clock arrived 10 ps later
on extracted wires than on the global route's estimate. A repair on the routed wires with the
flow's 10 ps hold margin now follows detailed routing at both levels. It added 1,259 hold
buffers to the partition, whose hold is then +13.4 ps and setup +18.9 ps.

The runs before the fixes used the flow of commit b08c5d5 without its three floorplan changes,
and the partition's without the repair on routed wires.

Flat, with both levels' routed netlists and parasitics (the project's clock report), the top's
registers arrive 10 to 14 ps after the partitions' on average at SS, and the clock arrivals of
the 7,011 register pairs across the partition boundary differ by at most 20.8 ps (19.3 ps at FF),
within the plan's 30 ps. The top's port registers lie within 7 ps of their clock's mean. Neither
level has been through the sign-off command yet.
