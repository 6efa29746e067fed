Design review
=============

The plan of sunstone-kva was reviewed against the statement of work by reviewers who had no
part in it and who had only the statement of work and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults they could show with
a failing case. The plan was then fixed, and no requirement was eased. A second review of the
fixed plan found four more cases (S1 to S4), which held for the plan and are fixed in the
interface chapter. The specification and the interface chapter describe the design as fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back steps of L = 1,024 at B = 4 with a new query each. A query load had to wait
       for the end of the step, and pages 0 to 3 then arrived one partition at a time, so about
       700 idle cycles a step gave 92% of B/32.
     - high
     - Loads are written between passes and delay the next pass by their beats. Query beats
       come in pair order, 8 whole words a beat. RUN n+1 is accepted during step n and its
       fetch starts as slots free. Step n's accumulators are read out before step n+1's first
       value pass.
     - ``+test=workload`` (``throughput_ratio`` at least 0.95), ``+test=loads``
   * - R2
     - All four partitions change page in the same pass and a slave returns four whole 50-beat
       bursts in turn. The fourth page's first beat comes 600 cycles after the first, so any
       read latency above about 280 cycles stalled every page.
     - medium
     - Each page is read as a 16-beat coefficient burst and a 34-beat value burst, coefficient
       bursts first, and a coefficient slot refills once its last pass has taken its tokens.
       The target is full throughput at 300 cycles of latency.
     - ``+test=workload`` (in-order slave, whole bursts, 300 cycles), ``+test=ooo``
   * - R3
     - ``rst_n`` pulses with four pages in flight. Old beats still arrive on ID 0 after the
       release and are taken as the next step's page, and a cut basis load is decoded as
       commands. Port registers still show valid or ready on the reset edge, so a beat is
       accepted and lost.
     - high
     - ``rst_n`` is the interface reset of all three AXI ports, so both sides reset together.
       Valid and ready outputs are forced low from the asynchronously asserted synchronizer
       output, under a written maximum-delay exception.
     - ``+test=reset_main`` (reset with reads outstanding, a command in the first cycle after
       release)
   * - R4
     - A toggle handshake whose ends reset separately. After one BIST start, ``rst_n`` alone
       makes the main side run BIST again and zero all 37 macros. After two control writes
       the main copy keeps its reset value while the ring reads back the written one. A ring
       frame in the first cycle after ``ring_rst_n`` is lost.
     - high
     - Both ends of every crossing reset with either reset, and after either release the ring
       side sends its configuration and the main side its status again. The BIST start is a
       level with an acknowledge. The node drops frames for 16 ring cycles after its reset.
     - ``+test=reset_main`` and ``+test=reset_ring`` (after odd and even numbers of ring
       writes), ``+test=ring``
   * - R5
     - A ring write starts BIST 10,000 cycles into a step. The collars take the macros, fill
       writes are lost and the step still sends 16 result beats. A RUN after BIST uses slots
       that BIST has zeroed.
     - medium
     - BIST starts only when the engine is idle, and is otherwise refused with a sticky error.
       ``cmd_tready`` is low during BIST. BIST clears every loaded mark, and a RUN on an
       unloaded slot is illegal.
     - ``+test=bist`` (start during a step refused, RUN right after BIST, and after a second
       BIST one RUN for each kind of mark that only BIST can have cleared), ``+test=illegal``
   * - R6
     - L = 1. Partitions 1 to 3 get no page and never learn that a step began. A masked score
       of minus infinity gives alpha = exp(-inf + inf), a NaN, and the first value pass
       multiplies 0 by accumulator words that hold NaN.
     - high
     - Each partition gets its page count, 0 allowed, at RUN. Every token slot has a valid bit,
       and an invalid token takes no part in the maximum and gets p = 0. An empty flag holds
       until the first valid token, which writes m, l and the accumulators without reading
       them. An empty partition gets w = 0 at the merge.
     - ``+test=lengths`` (L = 1 to 129), ``+test=long`` (L = 16,384), ``+test=nan_start``
   * - R7
     - The broadcast address registers at edge 0, the memory samples at edge 1 and the data is
       captured at edge 2. A copy stage in the top put the operand registers at edge 5, not 4,
       with no cycle to spare.
     - low
     - The capture registers drive the four partitions' input registers directly at edge 3,
       the operand registers load at edge 4, and the fifth cycle is kept in reserve.
     - RTL assertions on the latency in the top and in each partition, the flat timing script
   * - R8
     - A KV base of 0xE00 with entry 0 makes the 3,200-byte page span 0xE00 to 0x1A7F, across a
       4 KB boundary. An entry of 2^28 or more overflows the 40-bit address.
     - low
     - The base must have bits 11:0 zero and every entry must be below 2^28, otherwise the RUN
       is dropped with the illegal-command error.
     - ``+test=illegal`` (unaligned base, entry of 2^28)
   * - R9
     - 64.5 mW of macros and an estimated 150 to 200 mW of logic on about 0.1 mm2 make 2.0 to
       2.5 W/mm2. Scaled from an ASAP7 mesh with bumps 50 um apart, the top drops 1.6 to 4.2%
       against the 2% it was given, while a partition's own grid drops about 0.2%.
     - medium (estimate)
     - The 3% per rail is split 0.5% inside a partition and 2.5% at the top. Bumps are at most
       50 um apart, with the power sources on the M9 straps under each pad.
     - the sign-off's IR check at both levels, the IR sum script
   * - R10
     - 9,360 um2 of cells and 3,363 um2 of macros on a 194 x 106 um partition is 61.9%, not
       66%.
     - low
     - Utilization is counted as the sign-off counts it (cells, taps and macros over the
       core), and the partition is 188 x 103 um in a 448 x 224 um die.
     - the CI floorplan script (66% +/- 1 at the first placement)
   * - S1
     - Cold start at B = 4, L = 2,048. Partition 3's codes arrive at cycles 664 to 800 while
       passes start at 256, 384 and 512, so score passes make batches that the value side has
       no room for. A long ``res_tready`` stall between steps does the same.
     - high
     - ``step_ready`` also needs a free batch buffer. A value pass starts only after its codes
       are written, and a step's first value pass only after the previous step's accumulators
       are read out.
     - ``+test=workload`` (cold start), ``+test=ooo`` (long result stall)
   * - S2
     - Back-to-back steps. The next step's softmax overwrites m, l and the empty flag before
       the top has read them.
     - high
     - Readout registers hold m, l and the empty flag from one ``step_done`` to the next.
     - ``+test=workload``, ``+test=lengths``
   * - S3
     - BIST starts in the middle of a load. It zeroes the slot, the load's last beat then sets
       the slot's mark, and a half-zero slot counts as loaded.
     - medium
     - The command decoder must be between commands for the engine to count as idle, so a
       start in mid-load is refused.
     - ``+test=bist`` (start in mid-load)
   * - S4
     - BIST zeroes the rotary frequencies, but nothing marks the frequency table unloaded, so
       a RUN after BIST scores with zero frequencies.
     - medium
     - The frequency table has a loaded mark, cleared by reset and by BIST, and a RUN without
       it is illegal.
     - ``+test=illegal``, ``+test=bist``

Review of the clock gates
-------------------------

After the RTL freeze, run 020 put a clock gate on the clock pin of every memory and on the
register banks that hold for most of a step (the build keeps the partition's gates only), and the specification's clock plan and power sections
changed with it. The change was reviewed in the same way, against the statement of work, by a
reviewer who had no part in it and who worked from the changed specification and the change to
the RTL.

Several cases held. Every memory's gate opens on ``bist_en`` or on the caller's own enable
register, and the macro samples that register (or the BIST access) at the same edge. Every capture
register's gate opens on the read sampled at the previous edge, and every bank's gate on the load
condition that the bank had before. In BIST and in shift every memory is clocked in every cycle.
No gated bank has a reset, and every enable comes from registers with a synchronous reset or from
ports qualified by them, so each gate's latch holds a known value within the first cycles of
reset. The power section's figures agree with the reports and the workload activity of run 013,
where the code memories are enabled in 12.16% of the cycles and the accumulators' read and write
clocks in 48.62%. The estimate leaves out the gates' own clock power (0.42 uW a gate in run 013's
report, about 13 uW a partition), which is small against the 25 mW that a partition saves, and the
hold delay that finding G2 adds, which no layout has measured yet.

The lockstep test (``tests/unit/lockstep/run.sh``) covers these cases. It runs the RTL beside the
frozen RTL, with every module changed since the freeze taken again from the freeze commit, and
fails at the first cycle in which any output of the two differs. The two matched in every run of
the partition bench at B = 2 and 4 (10 runs each), in the 12 runs of the top-level bench, and in a
random partition bench of 1,000,000 cycles for each of two seeds, with BIST windows and resets in
mid-traffic. The random bench also checks that each watched memory clock pin rises in exactly the
cycles in which its macro samples an access, and in every BIST cycle. With ``--self-test`` the
test plants four faults in copies of the RTL (a capture register clocked a cycle early, the
coefficient memory's gate closed in BIST, the accumulators' write clocks opened by the read
enable, and a read and a write of one accumulator word in one cycle), and each run fails on its
fault. The test is run by hand and is not part of ``make units``.

The faults found are below, with the changes that followed the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - In the synthesized partition of run 020 the coefficient memory's ``ce_in`` passes a NAND2
       and an OA211 after its enable register. The NAND2 forms ``bist_en`` or the enable for the
       memory's clock gate, and synthesis reused it inside the collar mux. The four code memories'
       ``ce_in`` and the three accumulators' ``wen_in`` pass two gates in the same way, 8 pins
       against none in the frozen partition. At the top 7 pins pass two gates, where the frozen
       top had 5.
     - high
     - Fixed: BIST opens each memory's gate through the gate's test enable, and the enable is
       the caller's register alone, so no logic is left to share. The top keeps its ungated
       RTL and its five ``ce_in`` pins of before (pending).
     - the routed target check (``test_mux``): 0 of 752 partition pins over one gate
   * - G2
     - Run 020 has the clock tree script hang each memory's gate on the net that feeds the nearest
       leaf buffer, so the gate takes the leaf's place and the memory's buffer follows it. At SS
       without wires, with a BUFx4f leaf of 16 registers, the registers are clocked at 81.3 ps and
       the memory pin at 129.5 ps, 48.2 ps later, against the 25 ps that the specification allows.
       With the gate and its buffer in place of the last two buffers, as the specification
       describes, the pin is 20.7 ps late. At FF the two are 21.8 and 7.1 ps late, where the
       buffer alone of the frozen tree was 10.0 ps late.
     - medium
     - Fixed: the clock tree stage moves each gate beside its memory and hangs it on the net
       that feeds the leaf's driver. The latest memory clock pin went from 367 ps (gate where
       placement left it, one level down) to 304 ps at SS with estimated wires.
     - the clock tree stage's latency report (run 020); no check holds memory pins to the bound
   * - G3
     - The specification gives an enable about 30 ps less than a data path into its bank, because
       the gate is one leaf stage earlier. A bank's gate sits at the root of the bank's subtree,
       and 256 registers (the coefficient capture register) take three levels below it, such as
       one BUFx12f, four BUFx6f and sixteen BUFx4f. At SS without wires the gate's clock pin is
       then at 25.4 ps and the registers at 126.2 ps, so the enable loses about 100 ps. The command buffer's enable from ``cmd_tvalid`` kept 180 ps with
       ideal clocks in run 020, which leaves about 80 ps before wires. The gates of the top's
       accumulator words and fill beat registers take ``acc_valid`` and ``fill_ready`` from the
       partition pins, so two boundary paths now end at an early clock as well.
     - low
     - Fixed in the specification (Clock gates), which gives the loss by the subtree's depth.
       The enables from ports are the top's, whose gates this build leaves out.
     - the partition's whole run (run 023), whose slack check includes the gating checks
   * - G4
     - The specification says that the gate alone would drive the 25 fF memory clock pin in about
       95 ps. The kit's SS table gives about 180 ps with a 268 ps edge. One BUFx4f between them
       takes 52 ps with a 58 ps edge, above the tree's 45 ps slew aim, as in the frozen tree.
     - low
     - Fixed in the specification (Clock gates); the buffer stays.
     - the Liberty arithmetic of this review
   * - G5
     - The accumulator's read and write clocks now have a gate and a buffer each. The wrapper and
       its model promise that a read and a write of one word in one cycle read the old data,
       which held while ``rclk`` and ``wclk`` were one net. Their edges now differ by the skew of
       two branches, and the macro's Liberty has no check between the two pins.
     - low
     - No change to the design, since no legal traffic reads and writes one word in one cycle.
       The wrapper's promise should go, or the two gates be placed as a pair.
     - the lockstep test's collision watch, which saw no such cycle in any partition or top-level
       bench run and fails the random bench on one
   * - G6
     - ``test_mode`` joins ``scan_en`` in every gate's test enable, so every gate is open while
       ``test_mode`` is high, not only in shift. The gated banks then load in every cycle of the
       top-level bench's reset in test mode, and no scan capture can observe the logic of the 61
       enables.
     - low
     - No change, since the statement of work asks for scan shift only, and shift through the
       gated registers is unaffected.
     - the lockstep run of ``+test=ring``, and the gate-level scan shift runs on the gated
       layout (CI)

The timing figures of G2 to G4 come from the kit's SS and FF Liberty tables, read by the static
timing tool on small netlists without wires, and are estimates. G1 was found by following every
memory input back to its functional register in the synthesized netlists of run 020 and of the
frozen design. After the fixes the gated partition was laid out and went through the whole
sign-off (run 023), and CI ran scan shift and BIST on its routed netlists.

Review of the top's clock gates
-------------------------------

Run 027 put a clock gate on each of the top's five memories and moved the collar muxes of the
basis and word wrappers into ``kva_collar_mux``, which synthesis keeps as a module of its own. The
change was reviewed apart from its design, against the statement of work and the changed clock
plan, from the specification and the change to the RTL alone, and only faults that a failing case
could show were to be reported. The RTL
reviewed is the working tree in which ``kva_collar_mux`` takes a pass term, the functional value
and a BIST term, and carries the enable, write enable, address and write data of every wrapper.

Several cases held. Each gate is opened by the wrapper's own enable register, which is also the
functional input of the enable mux, so the edge that the gate passes is the one at which the macro
samples that register. ``bist_en`` is a register of the BIST controller and opens every gate from
the cycle in which it rises to the last drain cycle, so every BIST access and the compare two
cycles after the last read are clocked. ``scan_en`` or ``test_mode`` opens every gate in shift and
in capture. The enable registers reset synchronously, so the gates are closed from the first edge
of reset, and an access in the first cycle after reset is clocked. The capture registers stay on
the free-running clock and load only on a read sampled at the previous edge, which is always a
clocked edge, so no value of an unclocked macro reaches them. The page-table write path, with
``page_write_ready`` low while a lookup is taken, and the query word kinds matched the frozen store
in every cycle. The collar mux computes ``pass & functional | bist``, and every wrapper passes
``~bist_en``, the functional register and ``bist_en`` ANDed with the BIST value in that order.

The store review test (``tests/unit/review/run.sh``) runs the gated ``kva_store`` beside the
frozen one under random traffic, with BIST windows in the controller's order and two variants of
their first and last cycles, shift and capture windows with random functional inputs, and resets
of one to three cycles in mid-traffic followed by an access in the first cycle after release. It
fails at the first cycle in which any output differs, in which a memory clock rises without its
gate enable or stays low with it, in which a macro samples an access with its clock closed, in
which a memory is not clocked in a BIST, shift or test cycle, or in which an enable mux gives other
than its select and values. A second bench drives every input combination of the collar mux. With
``--self-test`` the test plants four faults in copies of the RTL (the mux's functional value and
BIST term swapped, the word memories' gate closed in BIST, the basis memories' gate closed in
shift and test mode, the word memories' gate opened by the write enable alone), and each run fails
on its fault.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Run
     - Result
     - Figures
   * - store review, seeds 1 to 3, 200,000 edges each
     - pass
     - 490,227 to 497,734 memory accesses, 468,309 to 478,055 closed memory edges, 16,573 to
       19,022 BIST cycles and 7,476 to 8,102 test cycles a run
   * - collar mux, every input
     - pass
     - 8 combinations at widths 1 and 2
   * - self-test, 5 runs
     - each fails
     - swapped mux at edge 1,194 in the store and on the first combination with a BIST term,
       BIST gate at edge 1,194, shift gate at edge 24, write-only gate at edge 13
   * - store review in the four-state simulator, seed 1, 20,000 edges
     - bench pass
     - no output differs in four states; the store's broadcast assertion fails at the same 30
       edges in both the gated and the frozen store, since the random stimulus breaks the
       caller's read and write spacing, so the run exits 1
   * - engine lockstep, 12 runs of the top bench on the present tree
     - pass
     - the gated engine matched the frozen one in every run (101,085 edges in the workload)
   * - synthesis of the top
     - 0 of 402
     - macro input bits with more than one gate after a functional register, counting as the
       target check does (buffers and inverters pass); every ``ce_in`` and ``we_in`` is one AO21
       after an inverter on the register's QN

No fault of the gated RTL was shown, so the review table has no new row. A synthesis of an
earlier state, in which only the enable and write enable went through ``kva_collar_mux``, left
bit 5 of both basis memories' ``addr_in`` two gates after ``basis_address[5]`` (a NOR2 with
``bist_en`` and then an AO21). The present RTL, with the address and data muxes in the module
too, clears it (run 027).

Not run: a layout or the routed target check of the present tree, timing of the ICGs' enable
and test-enable paths in each mode, equivalence, and the partition's lockstep runs, since the
partition did not change.

Review of the non-secure change
-------------------------------

Release 1.2 fixes ARPROT[1] at 1 in both domains, resets ``AXI_ATTR`` to 0x23 and reads ``ID`` as
0x4B564102. Since the change touches both resets and the crossing of ``AXI_ATTR``, it was
reviewed against the statement of work and the changed interface and plan by a reviewer who had
no part in it. The review bench (``tests/unit/review/kva_attr_review_tb.sv``) runs the real ring
node, crossing, handshake, reset synchronizers and walker, wired as the top wires them, with the
expected values typed in as literals. Each run works through 93 scenarios: power-up, each reset
alone with a frame or a crossing in flight, a write while ``rst_n`` is low, a write in the first
ring cycle after ``rst_n`` and in cycle 17 after ``ring_rst_n``, reads in mid-traffic across
``ring_rst_n``, and the first read after each reset ends.

Several cases held. ARPROT[1] is 1 at every clock edge from the power-up reset on, through both
resets. The main
copy reads 0x23 while either reset is low, keeps 0x23 after ``rst_n`` alone until it takes the
ring's value, and the first read after ``rst_n`` carries the ring's value, never 0x23 when the
ring holds another. No write was lost or replayed when a reset cut a frame or a crossing (14
crossings cut in seed 1). Seeds 1 to 3 run in CI, and a sweep of seeds 1 to 1,000 passed the
register checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A read waits with ARVALID high and ARREADY held low. An ``AXI_ATTR`` write crosses, or
       ``ring_rst_n`` pulses, and ARCACHE and ARPROT change under the waiting read (seed 1: 20
       becomes 7f, 25 becomes 23; 34 changes in the run). AXI4 asks the source to hold them until
       the handshake. The main copy drives the port directly, and the walker registers ARADDR,
       ARLEN and ARID at issue but not the attributes. ARPROT[1] never moves. The same bench
       counts the same 34 changes on the 1.1 RTL.
     - medium
     - Fixed in release 1.3, whose walker registers the attributes with the read's address (see
       Review of the attribute registers below). Release 1.2 left it open, since registering
       the attributes needs seven flops with hold muxes, which its change of ``AXI_ATTR`` in
       metal alone did not take.
     - ``attr_hold`` in ``tests/unit/review/run.sh`` passes on the 1.3 sources and must fail on
       1.2's with the 34 changes of seed 1, and the top bench's ``reset_ring`` run holds a read
       across a crossing and across ``ring_rst_n``

Four planted faults make the bench fail as they must: bit 5 of the ring register following
writes, the main copy's bit 5 taken from the crossing and reset to 0, the main copy kept through
the end resets, and reads issued after ``rst_n`` before the main side has taken ``AXI_ATTR``.

Notes that no failing case in the bench showed: the first version of the change drove bit 5 of
``axi_attr`` by a continuous assignment beside the ``always_ff`` that writes the other six bits,
and the sign-off's register check later read that bit as a register holding its value (run 029).
In the change as built, bit 5 stays a register in both domains, which resets to 1 and which a
write leaves at 1. ARPROT[1] is then a register output, unknown until the first reset has
reached the main copy, so the bench checks it from the sixth clock edge of the power-up reset
on, where it checked it from time 0 against the first version. The header of ``kva_ring_cdc``
says that the main end leaves reset after the ring end, which holds for the asynchronous chains
but not for the domain resets (in a traced ``rst_n`` release the main end left 5.3 ns first),
with no effect since the ring end's request stays low until it leaves reset.

Review of the attribute registers
---------------------------------

Release 1.3 takes ARCACHE and ARPROT into seven registers of the walker together with the
read's address, resets them to 0x23 with the main domain, and reads ``ID`` as 0x4B564103. The
change touches a port's protocol, both resets and a crossing, so a reviewer who had no part in
it worked through it against the statement of work and the changed interface and plan. The
review bench (``tests/unit/review/kva_read_attr_review_tb.sv``) runs the real ring node,
crossing, handshake, reset synchronizers and walker, wired as the top wires them, and judges the
ports at every ``clk`` edge against the interface. It steers ARREADY so that the handshake of a
waiting read falls one edge before, on, one edge after and two edges after the edge where the
main copy changes.

Every case held on the 1.3 sources over seeds 1 to 40 (190,887 reads). A write crossing under a
waiting read leaves that read's attributes alone, and the next read carries the new value. A
waiting read keeps its attributes through ``ring_rst_n`` alone, and the next reads carry 0x23.
Under ``rst_n`` alone ARVALID falls about 5 ps after the reset, no read completes while it is
low, and the ports read 0x23 from the second edge until the first read, 21 to 26 edges after
the release, which carries the ring's value. With ARREADY held high the walker raises ARVALID
four edges after a handshake at the earliest, so reads are never back to back without a gap.
ARPROT[1] is 1 from the sixth edge of the power-up reset on, and ARADDR, ARLEN and ARID hold
under every waiting read. The same bench wired as 1.2 fails each group of cases, and six faults
planted in copies of the 1.3 RTL (the attributes loaded at the lookup, at the handshake or in
every waiting cycle, following the main copy between reads, without a reset and reset to 0x03)
each fail it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The top bench as first patched for 1.3 still expected ``ID`` 0x4B564102, so
       ``+test=reset_ring`` and ``+test=reset_main`` failed on the 1.3 RTL at cycle 156 (reads
       4b564103).
     - medium
     - The 1.3 bench patch expects 0x4B564103.
     - every top bench run reads ``ID``
   * - B2
     - The interface did not say at which edge a crossed write or a ring reset reaches the main
       copy, so the first read that carries a new value could not be told from the ports. The
       bench measured 5.7 to 6.6 ns from the ring register's write to the main copy.
     - low
     - The interface gives both edges (Steps and Ring). The top bench bounds the crossing from
       the ports, and the review bench judges the exact edge.
     - ``read_attr`` in ``tests/unit/review/run.sh``
   * - B3
     - When ``rst_n`` falls, the walker's registered reset arrives one edge later, so it can still
       take a read's address at the first edge. That read never shows ARVALID, but its
       attributes are on the ports for one cycle, where the interface said that they hold (78 of
       400 seeds of ``attr_hold``).
     - low
     - The interface now says so. AXI4 does not look at the attributes while ARVALID is low.
     - ``attr`` in ``tests/unit/review/run.sh``, which counts such reads

The review did not look at the layout. Each of the top's 56 spare modules holds two inverters,
two NAND2, two NOR2, an AOI21, an OAI21, an AO22, an XOR2 and one flop with a set and a reset.
The change takes eleven of them, one for each register and four for the issue and reset
buffers, which leaves 45 free against the plan's 50 (run 031).
