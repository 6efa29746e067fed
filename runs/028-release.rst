028: release run of 1.1
=======================

The release run of version 1.1. ``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 99c07c7 with an empty ``build/`` (a link to a new folder under ``/var/cache``), with
nothing of an earlier build read, from 21:25 to 23:01 on 2026-12-22. The flow rebuilt both
levels from the RTL at 8 threads. Against 1.0 (run 026) this layout has a clock gate on each of
the top's five memories with every collar mux of the top in ``kva_collar_mux`` (run 027), spare
modules at both levels, each memory gate fed from a buffer of its own above the balanced
register tree, the top placed at a density of 0.5 rather than 0.6, and each Liberty view giving
its block's footprint as its area. The partition's RTL is that of 1.0.

Why the layout changed
----------------------

The gated top and the spares were first laid out at the top's old placement density of 0.6.
There the top's cells crowded round the store memories and the mouth of the channel's east arm:
global routing ended 122 tracks over the adjusted capacity in one 40 um square east of basis
memory 1, and the spine north of basis memory 0 was left with 1% of its area in cells, which
failed the channel check (a gap wider than 8 um must hold logic). At 0.5 the same netlist
spread over the spine: the overflow fell to 1 track, the sparsest gap held 6%, and the top's
routed setup slack rose from +13.5 to +20.0 ps (flow figures).

The partition's gated registers had run up to 25.4 ps ahead of its latest ungated one at FF (run
025). The tree stage hung each memory gate, after the tree was built, on the net above the
nearest leaf buffer, and the wire out to the gate beside its memory loaded that balanced net:
the 1,700 or so registers below it came out 4 to 16 ps late, and they set the latest ungated
arrival. Each gate now has a feed buffer of its own beside that net's driver, one level higher,
so the wire loads no net of the register tree. The ICG cell also scales less from SS to FF
(34.9 to 17.6 ps) than the LVT tree buffers, so gated branches drift about 5 ps early at FF;
that was left as it is.

Sequence and what each step gave
--------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flow, both levels, synthesis to GDS and views (8 threads)
     - the partition's views by 21:28 and the top's GDS and views by 21:32
   * - ``signoff run signoff/kva_attn.toml -j 6 --record``, beside the top's layout and checks
     - **SIGNOFF PASS kva_attn**: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record (to 22:09)
   * - flat timing of both levels in each mode at SS and FF, and its three bad inputs
     - every mode met flat (below); the flat timing failed on each bad input, as it must
   * - hand-off (``make handoff-run``) with the abstract check
     - 26 files with their MANIFEST at commit 99c07c7; every Liberty view gives its block's
       footprint, 24,153.90 um2 for ``kva_attn`` and 138,506.37 um2 for ``kva_engine``, equal to
       its LEF's size
   * - equivalence of each level's final netlist with its RTL
     - both levels EQUIVALENT, with scan enable and test mode held at 0, the spares in place
   * - scan shift, BIST and their bad cases on the routed netlists
     - all 72 chains shift at their lengths, no spare flop on a chain; BIST, its fault run and
       the ring pass at both levels; a stuck bit in each of the 37 macros is reported at that
       macro's index; every bad case fails as it must
   * - ``signoff run signoff/kva_engine.toml -j 5 --record``
     - **SIGNOFF PASS kva_engine**: 29 passed, ``levels`` and ``goals`` among them; not
       applicable: frozen, antenna, rebuilt, faults, record (22:09 to 23:01; drc 3,301 s,
       mutants 2,774 s)
   * - target check (``make check-targets``)
     - every target passes (below); the drop of both levels together is 1.25% on VDD and 1.17%
       on VSS, against 3%
   * - worst paths (``make worst-paths``)
     - failed: the script handed the timer a relative work folder, which it could not open from
       its own. Commit 5ad621c hands it absolute paths, and the tables below come from that
       script on this run's folders.

Then, in the same clone and build, with ``runs/signoff.csv`` as the two record runs had left it
(committed with this record, the same file byte for byte):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/kva_attn.toml --release -j 4``, into a folder of its own, beside the
       top's record run
     - **SIGNOFF PASS kva_attn**: 29 passed, ``record`` among them (16 of 16 items); not
       applicable: frozen, antenna, rebuilt, levels, faults (22:10 to 22:50)
   * - ``signoff run signoff/kva_engine.toml --release -j 5``
     - **SIGNOFF PASS kva_engine**: 30 passed, ``levels``, ``goals`` and ``record`` among them
       (19 of 19 items); not applicable: frozen, antenna, rebuilt, faults (23:02 to 00:00; drc
       3,212 s, mutants 2,624 s)
   * - ``make mode-power-run`` at 2 jobs, beside the top's release run
     - BIST and shift measured at both levels (below); the partition's drop in BIST is open as
       listed, every other drop passes, and both levels together pass in both modes

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - kva_attn, 1.0 (run 026)
     - kva_attn, 1.1
     - kva_engine, 1.0 (run 026)
     - kva_engine, 1.1
   * - setup slack, least over modes and corners
     - +23.1 ps
     - +22.0 ps
     - +24.5 ps
     - +20.9 ps
   * - hold slack, least over modes and corners
     - +12.5 ps
     - +13.2 ps
     - +13.0 ps
     - +10.7 ps
   * - static drop, VDD and VSS, workload
     - 0.32% and 0.35%
     - 0.32% and 0.35%
     - 0.90% and 0.93%
     - 0.93% and 0.82%
   * - power at the typical corner, workload
     - 71.25 mW
     - 71.17 mW
     - 334.25 mW
     - 327.58 mW
   * - macro inputs over one gate of test muxing
     - 0 of 752
     - 0 of 752
     - 5 of 402
     - 0 of 402
   * - gated against ungated clock arrivals, SS / TT / FF (limit 25 ps)
     - 21.7 / 23.3 / 25.4 ps
     - 16.8 / 16.2 / 18.3 ps
     - no gates
     - 10.5 / 13.6 / 17.4 ps
   * - spare modules (cells), farthest register
     - none
     - 33 (429), 32.5 um
     - none
     - 56 (728), 31.0 um
   * - global-route overflow
     - 1 track
     - 4 tracks
     - 26 tracks
     - 1 track
   * - mutants caught by the level's own bench, all and control
     - 86.7% and 80.0%
     - 86.7% and 80.0%
     - 100% and 100%
     - 100% and 100% (30 of 30, 20 of 20)
   * - line and branch coverage by the level's own bench
     - 99.7% and 99.4%
     - 100% and 100%
     - 99.6% and 99.4%
     - 99.6% and 99.4%
   * - RTL-to-netlist compare points left to random cycles
     - 1,314 of 36,768
     - 1,310 of 36,768
     - 536 of 28,372
     - 533 of 28,377
   * - die area, and the Liberty views' area
     - 24,154 um2, 15,875.5 um2
     - 24,154 um2, 24,153.9 um2
     - 138,506 um2, 75,053.9 um2
     - 138,506 um2, 138,506.4 um2

Flat timing of both levels (``make flat-timing-run``; endpoints, least slack in ps, failing
endpoints, total negative slack):

.. code-block:: text

   func ss: all          setup      115973       15.1          0        0.0
   func ss: all          hold       115973       31.0          0        0.0
   func ff: all          setup      115973      161.6          0        0.0
   func ff: all          hold       115973       11.2          0        0.0
   bist ss: all          setup      115973       15.1          0        0.0
   bist ss: all          hold       115973       31.0          0        0.0
   bist ff: all          setup      115973      161.6          0        0.0
   bist ff: all          hold       115973       11.2          0        0.0
   shift ss: all          setup      115928      530.3          0        0.0
   shift ss: all          hold       115928       31.0          0        0.0
   shift ff: all          setup      115928      694.8          0        0.0
   shift ff: all          hold       115928       11.2          0        0.0

The target check of the routed levels (excerpt):

.. code-block:: text

   PASS kva_engine-targets-test_mux: 0 of 402 input pins of 5 macros have more than 1 gate after a functional register or no driver, limit 1
   PASS kva_engine-targets-spares: 56 modules of 728 cells, at least 50 planned; 0 faults; farthest of 8605 registers 31.0 um from a module, limit 40 um
   PASS kva_engine-targets-memory_gates: 0 faults among 5 memory clock pins, each to have a gate of its own with at most 1 buffer between, within 5 um (farthest 2.6 um)
   PASS kva_engine-targets-gated_skew: gated sinks (gated registers, memories) and ungated registers' clock arrivals at most 17.4 ps apart (ss 10.5, tt 13.6, ff 17.4 ps), limit 25 ps
   PASS kva_attn-targets-gated_skew: gated sinks (gated registers) and ungated registers' clock arrivals at most 18.3 ps apart (ss 16.8, tt 16.2, ff 18.3 ps), limit 25 ps
   PASS kva_attn-targets-spares: 33 modules of 429 cells, at least 30 planned; 0 faults; farthest of 11929 registers 32.5 um from a module, limit 40 um
   PASS targets-ir-VDD: worst static drop 0.32% in the partition and 0.93% at the top, 1.25% together, limit 3%
   PASS targets-ir-VSS: worst static drop 0.35% in the partition and 0.82% at the top, 1.17% together, limit 3%

Power by unit
-------------

Run 026 recorded the engine's 334.25 mW as 312.0 mW of memories and partitions and 22.2 mW of
the top's own cells, with each partition at 71.25 mW. The table sets that against this run, from
``scripts/power_breakdown.py`` on the two record runs. The top's five memory gates save 6.5 mW,
as run 027 estimated from the Liberty energy and the access counts.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0, run 026 (mW)
     - 1.1, run 028 (mW)
   * - four partitions
     - 285.00
     - 284.68
   * - the top's five memories (two basis, query, two page-table)
     - 27.0
     - 20.46 (basis 12.47, query and page table 7.99)
   * - the top's own cells, clock tree included
     - 22.2
     - 22.44 (fetch 4.49, merge 4.19, clock tree 5.52, store 2.21, command 2.08, into the
       partitions 2.07, own registers 1.27, the rest 0.61)
   * - engine
     - 334.25
     - 327.58

Inside a partition the 71.17 mW split into memories 25.70, sequential cells 18.01,
combinational cells 21.58, clock tree 5.89 (leakage 1.16 among them), as in 1.0 to within
0.1 mW. Run 026 gave the top's own cells as one figure, so their split in 1.0 is not known.

In the test modes (``make mode-power``, 2 jobs):

.. list-table::
   :header-rows: 1

   * - Mode
     - kva_attn power, drop VDD / VSS
     - kva_engine power, drop VDD / VSS
     - together, VDD / VSS (limit 3%)
   * - BIST, March C- sweep
     - 70.57 mW, 0.53% / 0.58% (over the 0.5% share, listed)
     - 331.12 mW, 0.91% / 0.89%
     - 1.44% / 1.47%
   * - scan shift, 100 MHz
     - 24.89 mW, 0.14% / 0.16%
     - 117.79 mW, 0.35% / 0.34%
     - 0.49% / 0.50%

Worst paths
-----------

``scripts/worst_paths.py`` reads each mode's worst setup path at SS and hold path at FF from the
sign-off's own reports and times the same path again on the routed database with input pins,
to split its delay. Its first version took the first path group of each report, which at the top
is the ports' ``set_max_delay`` group (``rst_n`` to ``cmd_tready``, +110.4 ps) rather than the
worst path; the script now takes the least slack over the groups.

.. list-table:: Worst paths of kva_attn at sign-off, in ps
   :header-rows: 1

   * - Mode
     - Check
     - Start
     - End
     - Slack
     - Launch clock
     - Capture clock
     - Macro
     - Cells
     - Wire
     - Other
   * - bist, func
     - setup SS
     - ``u_stationary.g_bank[1].active_bank[121]$_DFF_P_``
     - ``u_pass.g_token[1].u_dot.partial[191]$_DFF_P_``
     - 22.0
     - 285.5
     - 240.6
     - 0.0
     - 744.0 (18)
     - 2.4
     - -37.7
   * - bist, func, shift
     - hold FF
     - ``u_softmax.u_exp.fraction_pipe[6][8]$_DFF_P_``
     - ``u_softmax.u_exp.fraction_pipe[7][2]$_DFF_P_``
     - 13.2
     - 147.8
     - 171.2
     - 0.0
     - 29.5 (1)
     - 0.1
     - -7.1
   * - shift
     - setup SS
     - ``scan_in[12]``
     - ``u_pass.g_token[0].u_key.g_stages.stage[3][2]$_DFF_P_``
     - 5644.9
     - 283.6
     - 238.1
     - 0.0
     - 204.4 (3)
     - 11.9
     - 3958.5

.. list-table:: Worst paths of kva_engine at sign-off, in ps
   :header-rows: 1

   * - Mode
     - Check
     - Start
     - End
     - Slack
     - Launch clock
     - Capture clock
     - Macro
     - Cells
     - Wire
     - Other
   * - bist, func
     - setup SS
     - ``u_attn0``
     - ``u_fetch.fill_data[59]$_DFFE_PP_``
     - 20.9
     - 201.6
     - 409.6
     - 579.1
     - 406.8 (12)
     - 31.5
     - -20.7
   * - bist, func, shift
     - hold FF
     - ``u_merge.u_exp.term4[11]$_DFF_P_``
     - ``u_merge.u_exp.fraction_pipe[5][16]$_DFF_P_``
     - 10.7
     - 249.9
     - 285.3
     - 0.0
     - 32.5 (1)
     - 0.1
     - -13.5
   * - shift
     - setup SS
     - ``u_ring_cdc.u_ring_end_reset.release_chain[1]$_DFF_PN0_``
     - ``u_ring_cdc.u_main_end_reset.reset_registered$_DFF_P_``
     - 537.0
     - 0.0 (no edge)
     - 0.0 (max_delay 851.0)
     - 0.0
     - 282.1 (4)
     - 0.4
     - -31.6

Cells give their stage count, the launching register among them. A macro's setup time, and under Other the uncertainty, pessimism removal, a register's setup or hold time and external delays, are signed as the timer adds them to the required time, but an input's external delay and port delay add to the arrival time. A path under set_max_delay or set_min_delay has no capture clock edge, so Capture clock names the constraint. No edge means the timer shows no launch clock edge, as from an unclocked input or under -ignore_clock_latency, so no launch clock latency counts.

What limits the clock is the partition's score path, from a stationary coefficient register
through the FP8 dot product to its partial sum: about 740 ps in some 18 stages of logic at SS,
with the clock's own skew taking the rest. A faster grade would need that path split, since wire
adds only a few ps. At the top, the worst path runs from a partition's
output (the partition's clock-to-output of 579 ps in its view, under Macro) through 12 cells and
32 ps of wire to a fill data register of ``u_fetch``, +20.9 ps; the partition's side of such a
boundary path is its own budget, so a faster grade needs both levels' shares again. Hold is least between two
stages of the exponent pipelines, one cell apart on a short wire, where the capture clock
arrives some 23 to 35 ps after the launch.

Not run or not met
------------------

* The partition's drop in BIST misses its share (listed in ``signoff/pending``). Taking the
  macros in groups would change when ``bist_done`` rises at the port, which 1.1 keeps as in 1.0.
* Global routing still ends 4 tracks over at the partition and 1 at the top, with detailed
  routing clean at both (listed).
* ``make worst-paths`` failed inside ``make signoff``, as above, and was run afterwards by
  hand with the corrected script on this run's folders.
* The top's DRC ran at the default seed only (287 of 1,431 windows); other draws were not run
  for 1.1.
* The lockstep test of the top (``tests/unit/lockstep/run.sh``) ran by hand on the RTL of this
  release (run 027), not in this run.
