007: first route of kva_attn, and LVT clock buffers
===================================================

The partition of run 006 went through the new stages: clock tree, repair against the tree, hold
repair at FF with a 10 ps margin, global route, detailed route, fill and extraction. The SRAM
clock pins were taken off the tree before it was built and hung on buffers of their own beside
the nearest leaf buffer afterwards, and clock wires were estimated as M5 (19 ohm/um) instead of
the platform's 51 ohm/um.

The tree builder picked RVT buffers and built eight levels with 368 to 373 ps of insertion at SS.
Hold repair after the tree then added 2,901 buffers. Sorted by the pin they protect, most went
to scan links and to ports, whose minimum delay counts from the mean clock arrival:

.. code-block:: text

   1286 SDFH/SI    795 SDFH/D    540 AO21/A1    93 fakeram7_256x34/wd_in

With 5% derates the early and late arrivals of one register differ by about 35 ps at this
insertion, and only the common part comes back as clock reconvergence pessimism, so a long tree
costs hold margin on every path whose registers sit on different branches. We gave the tree an
LVT buffer list (BUFx4f to BUFx24). Trials of the tree stage alone on the same placement:

.. list-table::
   :header-rows: 1

   * - Buffers, skew bound, slew aim
     - Insertion at SS (ps)
     - Hold buffers after the tree
   * - default (RVT), 25 ps, 45 ps
     - 368 to 373
     - 2,901
   * - LVT, 25 ps, 45 ps
     - 245 to 269
     - 1,336
   * - LVT, 15 ps, 45 ps
     - 280 to 291
     - 1,950
   * - LVT, 30 ps, 50 ps
     - 245 to 259
     - 1,697

A tighter skew bound lengthens the tree and loses more to the derates than it saves. We kept
LVT at 25 ps and 45 ps. Routed, at SS and FF with the functional constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - RVT tree
     - LVT tree
   * - setup WNS (ps)
     - +5.1
     - +19.0
   * - hold WNS (ps)
     - +4.7
     - +7.5
   * - global route overflow (tracks)
     - 2
     - 5
   * - router violations
     - 0
     - 0
   * - cell area (um2)
     - 12,770
     - 12,529
   * - utilization
     - 67.84%
     - 66.83%

The register clock pins of the LVT tree arrive between 213 and 240 ps at SS, and every port
register lies within 16 ps of the mean, well inside the sign-off's 42 ps (5% of the period).
The RVT run used the flow of commit f9ec024 with the tree builder's default buffers. The
partition has no antenna violation, since the kit's LEF states no antenna rule. Detailed
routing cleared 6,537 first-pass violations in five passes and took 14 s on 8 threads.
