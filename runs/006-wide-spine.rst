006: a wider spine for the top's routes
=======================================

A trial global route of run 005's top (not a flow stage, ``global_route -allow_congestion``
on the placed database) overflowed badly. The spine was 69.9 um wide, the partitions' aspect
having been set for the plan's 188 x 103 um, and the spine holds 54,000 cells, five macros and
the 844 south pins.

.. code-block:: text

   Total          7201278       1514557           21.03%            24 / 19 / 56875
   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 392%
   near (207.5, 12.5) um.

The worst gcells lay at the spine's south-west corner, where the AXI and command pins fan out
over the partition that only M7 may cross. The partition's own trial route had no overflow.

Since the die is 2:1 around two rows of partitions, the partition's aspect sets the spine. At
0.62 (196.4 x 121.8 um of core) the die is 527.4 x 263.7 um and the spine 123.4 um, which the
top's cells and macros fill to 35.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 005
     - 006
   * - die (um)
     - 498.2 x 249.1
     - 527.4 x 263.7
   * - spine (um)
     - 69.9
     - 123.4
   * - global route overflow (tracks)
     - 56,875
     - 7,855
   * - share of the die over capacity
     - 9%
     - 1.4%
   * - top setup WNS (ps)
     - -48.4
     - +31.6
   * - partition setup WNS (ps)
     - +21.2
     - +18.9
   * - partition utilization
     - 66.01%
     - 65.91%

What is left sits at the channel's east mouth (257% near 451, 136 um), mostly on M6, where the
result wires and their registers meet the pins. The die grows from 0.124 to 0.139 mm2. Neither
level is routed in detail yet.
