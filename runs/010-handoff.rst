010: both levels from a clean build to GDS and views
====================================================

``make kva_engine-final clock-report`` rebuilt both levels under ``build/`` from synthesis to
GDS, views and the clock report, on 8 threads, with the top's RTL of commit 11f24be. The
partition came out exactly as in run 009, since every stage is repeatable on the same inputs.

This build first gave the top +11.6 ps of setup and +11.0 ps of hold. Its clock trunk had its
wide rule on the wrong nets, because each inserted buffer keeps driving the net of the loads,
so the rule had gone to the tap's net and not to the nets between the buffers. With that mended
the top was built again from its clock tree on, and the figures below are that build's.

.. list-table::
   :header-rows: 1

   * - Figure
     - kva_attn
     - kva_engine
   * - setup WNS at SS (ps)
     - +18.9
     - +7.3
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS at FF (ps)
     - +13.4
     - +11.1
   * - global route overflow (tracks)
     - 6
     - 42
   * - router violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - cells
     - 90,336
     - 53,799
   * - cell area (um2)
     - 12,717
     - 7,755
   * - SLVT share
     - 12.9%
     - 10.6%
   * - utilization
     - 67.62%
     - 82.28% (partitions counted as macros)

The figures are the flow's own: functional constraints with scan enable and test mode free, SS
and FF loaded together, parasitics from the kit's one set of extraction rules, and the SRAMs'
typical-only views under the 10% derate, so the memory paths are estimates. Of the sign-off
command only the layout checks were run on these DEFs (``--only placement,macros,grid,routing``,
and antenna at the partition), and every one passed at both levels, with no router marker, open
or short. Timing, electrical, power, drop, DRC, LVS and the function checks were not run.

Clock arrivals from the clock report, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, mean and spread
     - u_attn0 registers flat, mean and spread
     - Partition clock pins
     - Boundary pairs, largest gap
   * - SS
     - 435.7, 14.7
     - 429.9, 14.0
     - 182.4 to 183.9
     - 17.7
   * - TT
     - 331.5, 12.3
     - 324.6, 12.5
     - 138.5 to 140.0
     - 16.5
   * - FF
     - 272.2, 11.1
     - 265.4, 12.9
     - 113.9 to 115.4
     - 17.2

Alone, the partition's registers arrive 248 to 262 ps after its clock pin at SS, and every
port register of either level lies within 8 ps of its clock's mean. The slowest clock edge at
a register is 30.5 ps at TT.

Wall time of each stage in this run:

.. list-table::
   :header-rows: 1

   * - Stage
     - kva_attn (s)
     - kva_engine (s)
   * - synthesis
     - 66
     - 81
   * - floorplan and power grid
     - 5
     - 7
   * - placement
     - 35
     - 52
   * - clock tree and repair
     - 31
     - 41
   * - global route and repair
     - 25
     - 45
   * - detailed route and repair
     - 38
     - 35
   * - fill and final database
     - 14
     - 23
   * - GDS
     - 29
     - 69
   * - views, three corners
     - 22
     - 52
   * - clock report, three corners
     - 18
     - 77

The times are those of the first build. The top's RTL changed while it went on, so the top was
built twice; without that the whole run takes about 12 minutes, and ``make kva_engine-route``
about 8. The rebuild from the clock tree on ran beside other jobs, and its stages took up to
twice as long (clock tree 64 s, global route 61 s, detailed route 65 s).
