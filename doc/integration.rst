Integration notes for sunstone-kva
==================================

sunstone-kva is the paged KV-cache attention engine of the edge inference accelerator, and
the accelerator places eight of them. Each engine is one hard block, ``kva_engine``, that
contains four placed copies of the attention partition ``kva_attn`` and runs at 1.175 GHz
(851 ps) at the ASAP7 SS corner. It reads KV pages from the NoC over a 512-bit AXI4 read port,
takes commands and queries from the sequencer on a 256-bit AXI4-Stream, sends results to the
vector unit on a 128-bit AXI4-Stream, and sits on the configuration ring. The ports and
registers are specified in the interface chapter, and the design and its budgets in the
specification.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Content
   * - Top layout
     - GDS of ``kva_engine`` with its four ``kva_attn`` instances (``u_attn0`` NW R0,
       ``u_attn1`` SW MX, ``u_attn2`` NE MY, ``u_attn3`` SE R180)
   * - Top views
     - LEF, Liberty for the slow, typical and fast corners, netlist and SPEF
   * - Partition abstracts
     - LEF and Liberty for each corner of ``kva_attn``, each written with one corner loaded,
       with the partition's port budget of 35% in and out
   * - Constraints
     - SDC for each level and each mode (``func``, ``bist``, ``shift``)
   * - BIST map
     - macro index, instance path, cell and placed location of all 37 macros, generated from
       the layout

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Requirement
   * - ``clk``
     - south
     - 851 ps in ``func`` and ``bist``, 10 ns in ``shift``
   * - ``ring_clk``
     - west
     - 4 ns, asynchronous to ``clk``, 10 ns in ``shift``
   * - ``rst_n``
     - south
     - active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``ring_rst_n``
     - west
     - active low, asserted asynchronously, released through a two-stage synchronizer

``rst_n`` is the interface reset (ARESETn) of the AXI4 read port and of both streams. The NoC
port, the sequencer and the vector unit must reset their side of these interfaces with it,
because the engine forgets every outstanding read. While ``rst_n`` is low, ``axi_arvalid``,
``axi_rready``, ``cmd_tready`` and ``res_tvalid`` are low, so no transfer completes on the edge
where reset arrives. Each reset may be applied alone, and the interface chapter, Clocks and
resets and Ring, says what each keeps. The block forwards no clock and uses no divided clock.

Port budgets
------------

Each interface may spend the share of the period below outside the block, counted from the
mean clock arrival at the block's port registers. Every port is timed with a
``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside share
     - Outside (ps)
   * - AXI4 read port (``axi_*``), to the adjacent NoC router
     - south
     - 35%
     - 298
   * - commands (``cmd_*``), from the sequencer
     - south
     - 55%
     - 468
   * - results (``res_*``), to the vector unit
     - east
     - 45%
     - 383
   * - ring and BIST status (``ring_*``, ``bist_done``, ``bist_pass``)
     - west
     - 40%
     - 1,600
   * - scan (``scan_*``), in ``shift``
     - west
     - 40%
     - 4,000

AXI4 read master
----------------

The block is a read-only AXI4 master with no write channels. Every burst is INCR with ARSIZE
6 (64-byte beats) and is one of two shapes.

.. list-table::
   :header-rows: 1

   * - Burst
     - ARADDR
     - ARLEN
   * - coefficients of a page
     - KV base + entry x 4,096
     - 15 (16 beats)
   * - values of a page
     - KV base + entry x 4,096 + 1,024
     - 33 (34 beats)

The KV base has bits 11:0 zero and every entry is below 2^28, so a page lies in one aligned
4 KB frame and no burst crosses a 4 KB boundary. ARID is the index of the partition that owns
the page (0 to 3). The slave must return the data of one ID in order and may interleave the
beats of different IDs. Each partition has at most two coefficient bursts and two value bursts
outstanding. ARCACHE and ARPROT come from the ``AXI_ATTR`` register (ARCACHE 3 and ARPROT 0
after reset). ``axi_rready`` may fall for up to 4 cycles while a partition drains a beat, and
it never depends on ``axi_rid`` in the same cycle. A beat with an RRESP other than OKAY sets a
sticky error bit, and its data is used as returned.

Full throughput (B/32 tokens a cycle, 125 tokens per 1,000 cycles at B = 4) needs a read
latency of at most 300 cycles from a slave that returns each burst whole and in order. The
read path is then busy about 800 of every 1,024 cycles.

Ring node
---------

The block is one node on the byte-wide configuration ring at 250 MHz. A frame is six bytes
on consecutive cycles, and byte 0 is the hop count. The node takes a frame whose hop count is
0, and forwards every byte exactly 3 ring cycles after it arrives with the hop count
decremented by one. While ``ring_rst_n`` is low ``ring_out_valid`` is low, and a frame that
starts within 16 ring cycles after the release is dropped. The registers, including BIST
control and results, are listed in the interface chapter, Ring.

Test ports
----------

``test_mode`` and ``scan_en`` are 0 in functional use and in BIST, and both are 1 in the
``shift`` mode, where both clocks run at 10 ns. The block has 72 scan chains on
``scan_in[71:0]`` and ``scan_out[71:0]``, each of at most 1,250 flops. Chain 16N + k is chain
k of partition N, and chains 64 to 71 are the top's. A chain may invert its data, because the
kit's scan flop has only an inverted output. Memory BIST runs March C- over all 37 macros
at the main clock in about 2,600 cycles, is started over the ring and reports on
``bist_done`` and ``bist_pass`` and in the ring registers.

Power
-----

The block has one supply pair and no power domain. Its power mesh is on M8 and M9 and must be
fed at bumps at most 50 um apart for each rail. The static IR-drop limit of 3% per rail is
spent as 2.5% in the top's grid and 0.5% in each partition's, so the chip's own grid must
deliver the supply at the bumps with no drop of its own charged to the block. Signals use M1
to M7 inside the outline, and no chip-level wire may cross the block.

The outline is 527.4 x 263.7 um (2:1), with AXI, commands, ``clk`` and
``rst_n`` on the south edge, results on the east, and the ring, scan and BIST status on the
west, facing the test controller.

Not yet delivered
-----------------

Both levels are routed, with no router violation, and ``make kva_engine-final`` builds the top
GDS with its four partition instances and the partition's LEF and Liberty views for each corner.
Both levels have been through the whole sign-off, and BIST and scan shift pass on the routed
netlists; the BIST map is in ``doc/bist_map.rst``. The design is not signed off. The top's
static drop is 11.27% against its 2.5% once the partitions draw their power, so the top's mesh
on M8 and M9 has to be rebuilt before the supply figures above hold, and the partition's mutant
score is one short of its bar. Power figures above come from the plan's estimates; the
sign-off measured 96.3 mW for each partition and 434 mW for the engine in the bench's workload.
The repository's README gives the measured results against the targets.
