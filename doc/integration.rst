Integration notes for sunstone-kva
==================================

sunstone-kva is the paged KV-cache attention engine of the edge inference accelerator, and
the accelerator places eight of them. Each engine is one hard block, ``kva_engine``, that
contains four placed copies of the attention partition ``kva_attn`` and runs at 1.175 GHz
(851 ps) at the ASAP7 SS corner. It reads KV pages from the NoC over a 512-bit AXI4 read port,
takes commands and queries from the sequencer on a 256-bit AXI4-Stream, sends results to the
vector unit on a 128-bit AXI4-Stream, and sits on the configuration ring. The ports and
registers are specified in the interface chapter, and the design and its budgets in the
specification. Every figure below names the run that made it (``runs/``), and the figures that
rest on the memories' typical-only views are marked as estimates.

Pins and budgets
----------------

The outline is 527.4 x 263.7 um (2:1). Each interface leaves the block on one edge, and may
spend the share of the period below outside the block, counted from the mean clock arrival at
the block's port registers. Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF
load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Outside share
     - Outside (ps)
   * - AXI4 read port, to the adjacent NoC router
     - ``axi_*``
     - south
     - ``clk``
     - 35%
     - 298
   * - commands, from the sequencer
     - ``cmd_*``
     - south
     - ``clk``
     - 55%
     - 468
   * - results, to the vector unit
     - ``res_*``
     - east
     - ``clk``
     - 45%
     - 383
   * - ring and BIST status, to the test controller
     - ``ring_in_*``, ``ring_out_*``, ``bist_done``, ``bist_pass``
     - west
     - ``ring_clk``
     - 40%
     - 1,600
   * - scan, in ``shift``
     - ``scan_in``, ``scan_out``
     - west
     - ``clk``, ``ring_clk`` for chain 71
     - 40%
     - 4,000

``clk`` and ``rst_n`` are on the south edge with the AXI and command pins, 844 pins between
x = 225.0 and 297.6 um. The results take 131 pins on the east edge, and the ring, scan, BIST
status, ``test_mode`` and ``scan_en`` take 168 pins on the west edge, both between y = 116.9
and 146.8 um around the mouths of the channel between the partition rows (layout of run 035).

Clocks
------

``clk`` runs at 851 ps in ``func`` and ``bist`` and at 10 ns in ``shift``. ``ring_clk`` runs at
4 ns, asynchronous to ``clk``, and at 10 ns in ``shift``. The block forwards no clock and uses
no divided clock. The insertion delays below run from each clock port to the clock pins of the
registers and memories, with both levels' routed netlists and parasitics read flat (the clock
report of the layout of run 035).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to the top's registers (ps)
     - ``clk`` to the partitions' registers (ps)
     - ``clk`` to the memories (ps)
     - ``ring_clk`` (ps)
   * - SS
     - 421.2 to 433.6, mean 428.2
     - 409.8 to 432.3, mean 420.0
     - 415.9 to 436.9
     - 183.1 to 184.5
   * - TT
     - 317.3 to 327.8, mean 324.2
     - 308.0 to 329.1, mean 317.2
     - 310.6 to 323.8
     - 138.2 to 140.1
   * - FF
     - 256.9 to 269.4, mean 265.2
     - 248.3 to 271.9, mean 259.8
     - 251.9 to 261.7
     - 113.0 to 115.2

The interface registers are among the top's and lie within 10 ps of the top's mean for their
clock, so the chip's tree can be balanced to that mean (428.2 ps at SS for ``clk`` and 183.8 ps
for ``ring_clk``). The spread of ``clk`` over the registers of each partition is at most 21.4 ps
(at FF), and each partition's memories are clocked within 4 ps of its registers' mean on average
and never after its latest register (run 035).

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Requirement
   * - ``rst_n``
     - south
     - active low, asserted asynchronously, released through a two-stage synchronizer, held
       low for at least 4 ``clk`` cycles
   * - ``ring_rst_n``
     - west
     - active low, asserted asynchronously, released through a two-stage synchronizer, held
       low for at least 4 ``ring_clk`` cycles

The minimum width lets an asserted reset reach every register's synchronous reset before it is
released. The bench checks the width of every reset pulse and fails on a shorter one.

``rst_n`` is the interface reset (ARESETn) of the AXI4 read port and of both streams. The NoC
port, the sequencer and the vector unit must reset their side of these interfaces with it,
because the engine forgets every outstanding read. ``axi_arvalid``, ``axi_rready``,
``cmd_tready`` and ``res_tvalid`` are constrained to fall within one main period of ``rst_n``
falling, and stay low while it is low, so no transfer completes on the edge where reset arrives.
Each reset may be applied alone, and the interface chapter, sections Clocks and resets and Ring,
says what each keeps.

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
outstanding. ARCACHE and ARPROT come from the ``AXI_ATTR`` register, taken together with the
read's address, so they hold with ARADDR from ARVALID rising to the handshake. A write of
``AXI_ATTR`` goes out with the first read whose ARVALID rises after the value has crossed to the
main domain, and a ring reset alone leaves a waiting read as it is (since version 1.3; in 1.1 and
1.2 the two ports could change under a waiting read). They read ARCACHE 3 and ARPROT 2 after
``rst_n``. From version 1.2 every read is non-secure: ARPROT[1] is 1 on every read whatever is
written, since a ring frame carries no security state. After every beat taken ``axi_rready``
stays low for at most 7 cycles at B = 2, as the block is built, 9 at B = 3 and 10 at B = 4,
while the beat's partition takes the burst's header beat, if it is still pending, and the beat's
four quarters between its own coefficient and code reads. It never depends on ``axi_rid`` in the
same cycle. A beat with an RRESP other than OKAY sets a sticky error bit, and its data is used
as returned.

The block is built with B = 2 tokens a pass, so its full throughput is B/32 tokens a cycle, 62.5
tokens per 1,000 cycles. The bench's sustained workload, against a slave that returns each burst
whole and in order after 300 cycles, scores 60.99 tokens per 1,000 cycles (0.976 of B/32, run
013). All four partitions change page in the same pass, and their four pages take 800 of every
2,048 cycles of the read path.

Ring node
---------

The block is one node on the byte-wide configuration ring at 250 MHz. A frame is six bytes
on consecutive cycles, and byte 0 is the hop count. The node takes a frame whose hop count is
0, and forwards every byte 3 ring cycles after it arrives with the hop count decremented by
one. While ``ring_rst_n`` is low ``ring_out_valid`` is low, and a frame that starts within 16
ring cycles after the release is dropped. The registers, including BIST control and results,
are listed in the interface chapter, section Ring.

Test interface
--------------

``test_mode`` and ``scan_en`` are 0 in functional use and in BIST. For scan shift both are 1
and both clocks run at 10 ns (100 MHz). The block has 72 scan chains on ``scan_in[71:0]`` and
``scan_out[71:0]``. Chain 16N + k is chain k of partition N and holds at most 746 flops, and
chains 64 to 71 are the top's, with at most 1,198 (run 035). Chain 71 holds the ring domain's
flops and shifts on ``ring_clk``, the others on ``clk``. A chain may invert its data, because
the kit's scan flop has only an inverted output. Every chain shifts at its stitched length and
polarity on the routed netlists (run 035).

Memory BIST runs March C- over all 37 macros at the main clock. It starts with a ring write of
``CONTROL.bist_start``, which is taken only when no BIST runs and the engine is idle, as the
interface chapter defines it (Memory BIST), and otherwise sets ``ERRORS.bist_refused``.
``cmd_tready`` stays low while BIST runs. At the end ``bist_done`` rises, with ``bist_pass`` when
no macro failed, on their pins in the ``ring_clk`` domain and in ``STATUS``, and ``BIST_FAIL_LO``
and ``BIST_FAIL_HI`` hold one fail bit for each macro, by the index of the BIST map. A run takes
2,655 ``clk`` cycles on the RTL and on both routed netlists (run 035). BIST leaves every macro at
zero and clears every loaded mark, so the host loads the basis, query and page table again before
the next step.

Power
-----

The block has one supply pair and no power domain. The sign-off's power check runs the bench's
workload on the routed netlists at the typical corner (0.7 V) and the main clock. The figures
are estimates, because the memories have typical-only views and each counts with the
specification's figure added to its Liberty power (the specification, section IR drop).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``kva_engine`` with its partitions (mW)
     - Each ``kva_attn`` (mW)
     - Run
   * - functional, sustained workload (three back-to-back steps of L = 2,048)
     - 330.14
     - 71.74
     - 036
   * - BIST, March C- over all 37 macros (the sweep of the bench's BIST run)
     - 332.57
     - 70.85
     - 036
   * - scan shift at 100 MHz, every chain shifting
     - 118.50
     - 25.03
     - 036
   * - idle
     - not measured
     - not measured
     -

The partition's memories and its register banks that hold for most of a step are clock gated
(run 020), which took each partition from 96.3 to 73.2 mW and the engine from 434.2 to 342.1 mW
(runs 020, 023 and 024, with the partition's earlier workload). With the workload of the release
run, a partition's memories draw 25.7 mW, its sequential cells 18.0 mW, its combinational cells
21.9 mW and its clock tree 5.7 mW; the top's own cells draw 22.2 mW beside its memories and the
four partitions (run 026). Version 1.1 gates the top's five memories as well (run 027), which
took the engine to 327.58 mW with each partition at 71.17 mW (run 028), and 1.4 draws 330.14 mW with 71.74 mW a partition (run 036). The top's own register
banks stay ungated.
Leakage is 1.2 mW a partition at the typical corner, and it was not measured at SS or FF.

The BIST and shift figures come from the sign-off's power check on the layout of 1.4 (run 036),
each in its own mode and on its own workload (``make mode-power``), and the top counts each
partition at the partition's figure in the same mode. BIST is counted over the March C- sweep
alone (2,576 cycles), without the steps that the bench runs around it. In BIST every memory of a
partition is clocked in every cycle, as before the clock gates, so a partition's memories draw
49.4 mW, against 25.7 mW in the workload, while its logic stands nearly idle.
Shift runs both clocks at 10 ns with ``test_mode`` and ``scan_en`` high and a random bit into
every chain each cycle. The power check adds the specification's figure for each memory in every
mode (13.5 mW a partition), so that figure makes up more than half of a partition's power in
shift.

The power mesh is on M8 and M9, 2 um straps every 6.25 um for each rail, fed at bumps on a 50 um
pitch in x and y for each rail, with VSS half a pitch off VDD in y. Each bump's 16 um pad lands
on the M9 straps of its rail beneath it, and the drop analysis feeds the rail at three points
6 um apart along each of those straps. The static IR-drop limit of 3% per rail is spent as 2.5%
in the top's grid and 0.5% in each partition's, so the chip's grid must deliver the supply at the
bumps with no drop of its own charged to the block.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Bump centres (um)
     - Worst drop, top
     - Worst drop, partition
   * - VDD
     - 55
     - x = 9.1 + 50i (i = 0 to 10), y = 25 + 50j (j = 0 to 4)
     - 0.75% (5.2 mV), run 036
     - 0.31% (2.2 mV), run 036
   * - VSS
     - 55
     - x = 6.0 + 50i (i = 0 to 10), y = 50 + 50j (j = 0 to 4)
     - 0.68% (4.7 mV), run 036
     - 0.35% (2.4 mV), run 036

Each level's worst drop in each mode, and the two levels added together against the 3% of each
rail, are given below. All come from run 036, the functional ones from the sign-off of each
level, the others from ``make mode-power``, and the sums from the project's drop check.

.. list-table::
   :header-rows: 1

   * - Mode
     - Rail
     - ``kva_attn`` (limit 0.5%)
     - ``kva_engine`` (limit 2.5%)
     - Together (limit 3%)
   * - functional
     - VDD
     - 0.31%
     - 0.75%
     - 1.06%
   * - functional
     - VSS
     - 0.35%
     - 0.68%
     - 1.02%
   * - BIST
     - VDD
     - 0.52% (3.6 mV)
     - 0.90% (6.3 mV)
     - 1.42%
   * - BIST
     - VSS
     - 0.57% (4.0 mV)
     - 0.87% (6.1 mV)
     - 1.44%
   * - scan shift
     - VDD
     - 0.14% (1.0 mV)
     - 0.35% (2.4 mV)
     - 0.49%
   * - scan shift
     - VSS
     - 0.16% (1.1 mV)
     - 0.33% (2.3 mV)
     - 0.49%

In BIST the partition misses its 0.5% share on both rails. The worst point lies at the
accumulator register file ``u_value.u_accumulator.u_macro1`` on the partition's outer edge, where
the three accumulator files sit and each draws 8 mW with both of its clocks running in every
cycle. Both levels together stay within 3% in every mode, so the tester's supply at the bumps is
not at risk, but the partition's own budget is not met in BIST. Running March C- on the
memories in groups, each with one accumulator file, would lower it, and three groups of 2,576
cycles would still fit the 20,000-cycle budget. That needs an RTL change, and BIST would end
later, so ``bist_done`` would rise at the port some 5,000 cycles after it does now. Version 1.1
keeps the function at every port as in 1.0, so the change has not been made or measured.

Signals use M1 to M7 inside the outline, and no chip-level wire may cross the block.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/handoff/``, and ``build/handoff/MANIFEST``
lists every file with the build it came from. It holds these views of ``kva_engine`` and of
``kva_attn``:

* GDS, with the top's four partition instances (``u_attn0`` NW R0, ``u_attn1`` SW MX,
  ``u_attn2`` NE MY, ``u_attn3`` SE R180);
* LEF abstract;
* Liberty timing views at SS, TT and FF, each written in a session with one corner loaded, each
  giving the block's footprint from the LEF as its area (139,075.4 um2 at the top, 24,240.3 um2
  for the partition);
* netlist of the routed level;
* SPEF at SS, TT and FF;
* SDC for each mode (``func``, ``bist``, ``shift``);
* the BIST map, from macro index to instance, cell and placed location of all 37 macros.

Version 1.4 is a new layout of both levels, so every view differs from 1.3's. The MANIFEST's
``as_before`` column compares each view with 1.3's hand-off (run 033).

Partition port budgets
----------------------

Every partition port is registered on both sides of the boundary. The partition's own
configuration gives the top a share of the period on each boundary path and keeps the rest for
the partition. The table gives those shares and the flat slack through each group, the worst of
the four partitions, in ``func`` (``bist`` reads the same constraints and gives the same
figures). The top's and the partition's side are the time spent on each side of the boundary on
the worst setup path at SS, the largest of the four partitions. The net that crosses the
boundary counts to the top. All figures come from the flat timing of run 017.

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Top / partition share
     - Top's side at SS (ps)
     - Partition's side at SS (ps)
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - ``bcast_``
     - in
     - 35% / 65%
     - 465
     - 207
     - +97.0
     - +467.6
     - +235.7
     - +105.3
   * - ``fill_``
     - in
     - 35% / 65%
     - 342
     - 331
     - +96.4
     - +462.0
     - +189.6
     - +100.8
   * - ``fill_ready``
     - out
     - 35% / 65%
     - 451
     - 284
     - +52.6
     - +418.5
     - +224.8
     - +86.8
   * - ``step_``
     - in
     - 35% / 65%
     - 441
     - 172
     - +129.0
     - +483.7
     - +233.4
     - +106.9
   * - ``step_``
     - out
     - 35% / 65%
     - 178
     - 295
     - +304.4
     - +594.8
     - +145.8
     - +45.8
   * - ``acc_``
     - in
     - 35% / 65%
     - 426
     - 255
     - +160.7
     - +473.7
     - +193.5
     - +103.8
   * - ``acc_``
     - out
     - 35% / 65%
     - 308
     - 265
     - +199.7
     - +523.2
     - +111.2
     - +33.6
   * - ``bist_``
     - in
     - 35% / 65%
     - 149
     - 285
     - +307.8
     - +573.2
     - +172.6
     - +87.5
   * - ``bist_fail``
     - out
     - 35% / 65%
     - 102
     - 370
     - +279.7
     - +581.4
     - +136.9
     - +48.4
   * - ``rst``
     - in
     - 35% / 65%
     - 138
     - 359
     - +240.8
     - +507.3
     - +199.5
     - +93.6
   * - ``scan_in``
     - in
     - 5% / 95%, 40% / 60% in ``shift``
     - 448
     - 254
     - +115.9, +5,307.4 in ``shift``
     - +420.6, +5,612.1 in ``shift``
     - +63.4
     - +23.7
   * - ``scan_out``
     - out
     - 5% / 95%, 40% / 60% in ``shift``
     - 341
     - 370
     - +77.9, +5,269.5 in ``shift``
     - +404.0, +5,595.5 in ``shift``
     - +177.9
     - +76.7
   * - ``scan_en``, ``test_mode``
     - in
     - 5% / 95%, 40% / 60% in ``shift``
     - held
     - held
     - held
     - held
     - held
     - held

The scan paths start and end at the block's own scan ports, so the top's side of a scan input
path includes the port's input delay. Scan enable and test mode are held constant by case
analysis in every mode, so no path through them is timed, and they must be steady before a mode
starts.

The 35% share was derived from the top's floorplan with a register at each side of the
boundary: the top's register's clock-to-output (about 75 ps), its fan-out buffers and up to
75 um of wire across the spine (about 100 ps) take about 175 ps of the 298 ps, and the rest
covers the skew between the two clock trees. The routed top spends more than that. Its registers
sit 101 um on average and up to 177 um from the partition pins for the broadcast, and up to
237 um for the fill data, and the broadcast crosses the spine through three repeaters. Its side
of the worst broadcast path therefore takes 465 ps, 55% of the period. The partitions use far
less than their 65% on the same paths, so no group has less than +52.6 ps of setup slack flat
(run 017). On the layout of 1.4 the least group slack flat is +42.1 ps of setup at SS (fill) and
+27.1 ps of hold at FF (scan) (run 035).
The shares bound each level's own closure, and it is the flat timing that shows the two levels
fit together. A partition that spent its whole 65% on the broadcast inputs would fail flat.

Known limits
------------

* Version 1.4 is not signed off: the sign-off gives SIGNOFF OPEN at both levels (runs 036 and
  038), since the partition's bench catches 25 of the 30 drawn mutants against the bar of 26 and
  the top's check of its hardened block stays open behind it. Four of the five survivors change no
  output in use by the project's own proofs, which the sign-off does not count, since its proof of
  a survivor stops after 20 s of CPU time (run 037). The other targets that stay open are listed
  in the README and in ``signoff/pending``: global-route overflow of 2 and 15 tracks with detailed
  routing clean, and the partition's static drop in BIST.
* The memories have typical-only Liberty views. Timing through them carries a 10% derate, and
  their slack, power and drop figures are estimates.
* Power was measured in the functional workload, in BIST and in shift at the typical corner,
  and not with the engine idle or at SS or FF.
* In BIST the partition's static drop is 0.52% on VDD and 0.57% on VSS, over its 0.5% share,
  while both levels together stay within 3% (run 036).
* The flat timing's least setup slack is +17.4 ps at SS and its least hold slack +12.4 ps at FF
  (+35.5 ps at SS), on the layout of run 035.
* Global routing ends 2 tracks (partition) and 15 tracks (top) over the capacity it keeps for
  detailed routing, which ends with no violation (run 035).
* Each level carries spare modules for metal-only fixes (the specification, Spare cells). A
  register added by such a fix is not on a scan chain.
