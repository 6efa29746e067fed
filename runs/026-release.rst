026: release run
================

The release run of version 1.0. ``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of
commit efa17d8 with an empty ``build/`` (a link to a new folder under ``/var/cache``), with
nothing of any earlier build read, from 11:44 to 13:16 on 2026-12-22. The flow rebuilt both
levels from the RTL at 8 threads. The layout is that of commit 7dca966 (runs 020 to 025): the
RTL, constraints and layout scripts are unchanged since, and the partition's figures that the
sign-off records (wire length, cell and die area, setup and hold slack, synthesized cells) are
those of run 023 to the last digit.

A first attempt at commit 78142ff ran the same sequence on the same day. Its partition passed
(also at ``--release``), but the top's sign-off at 10 jobs was killed by the kernel for want of
memory after 959 s, with the partition's release run and two DRC draws of the top beside it;
commit efa17d8 then set the top's run to 5 jobs. The machine restarted before that attempt's
results were committed, so this record rests only on the second run, described here.

Sequence and what each step gave
--------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flow, both levels, synthesis to GDS and views (8 threads)
     - the partition's views by 11:49, the top's GDS and views about 4 minutes later
   * - ``signoff run signoff/kva_attn.toml -j 6 --record``, beside the top's layout and checks
     - **SIGNOFF PASS kva_attn**: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record (about 35 minutes, to 12:23)
   * - clock report of both levels, one session a corner
     - written; read by the target check below
   * - flat timing of both levels in each mode at SS and FF, and its three bad inputs
     - every mode met flat (below); the flat timing failed on each bad input, as it must
   * - hand-off (``make handoff-run``) with the abstract check
     - 26 files with their MANIFEST at commit efa17d8 (list below); the LEF and the three
       Liberty views of each level agree with its layout and netlist in pins, directions,
       buses, shapes and supplies
   * - equivalence of each level's final netlist with its RTL
     - both levels EQUIVALENT, with scan enable and test mode held at 0
   * - scan shift, BIST and their bad cases on the routed netlists
     - all 72 chains shift at their lengths (16 of at most 746 flops in a partition, 72 of at
       most 1,197 with the top's); the five planted chain faults each fail on their chains;
       BIST, its fault run and the ring pass at both levels; a stuck bit planted in each of the
       37 macros is reported at that macro's index at both levels, and the two wrong cases (an
       index taken for its neighbour, a fault the test does not expect) fail as they must
   * - ``signoff run signoff/kva_engine.toml -j 5 --record``, alone but for the DRC draws and
       the partition's release run below
     - **SIGNOFF PASS kva_engine**: 29 passed, ``levels`` and ``goals`` among them; not
       applicable: frozen, antenna, rebuilt, faults, record (12:23 to 13:15; drc 3,116 s,
       mutants 2,483 s)
   * - target check (``make check-targets``)
     - every target passes or is listed: ``kva_engine-targets-test_mux`` (5 of 402 macro
       pins) and ``kva_attn-targets-gated_skew`` (25.4 ps at FF) are open as listed; the drop
       of both levels together is 1.22% on VDD and 1.28% on VSS, against 3%

Then, in the same clone and build, with ``runs/signoff.csv`` as the two record runs had left
it (committed as cb9c940, the same file byte for byte):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/kva_attn.toml --release -j 4``
     - **SIGNOFF PASS kva_attn**: 29 passed, ``record`` among them (16 of 16 items, against the
       figures of the record run above); not applicable: frozen, antenna, rebuilt, levels, faults
       (12:45 to 13:32)
   * - ``signoff run signoff/kva_engine.toml --release -j 5``
     - **SIGNOFF PASS kva_engine**: 30 passed, ``levels``, ``goals`` and ``record`` among them
       (19 of 19 items); not applicable: frozen, antenna, rebuilt, faults (14:15 to 15:07;
       drc 3,088 s, mutants 2,465 s)
   * - the top's DRC with ``--only drc --seed 2`` and ``--seed 3`` (4 jobs each)
     - both PASS, each on 287 of the die's 1,431 windows with no marker beyond the 17 stock
       classes (``--seed 2``: 2,253 s; ``--seed 3``: 2,372 s)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - kva_attn
     - kva_engine
   * - setup slack, least over modes and corners
     - +23.1 ps
     - +24.5 ps
   * - hold slack, least over modes and corners
     - +12.5 ps
     - +13.0 ps
   * - static drop, VDD and VSS
     - 0.32% and 0.35%
     - 0.90% and 0.93% (6.3 and 6.5 mV), each partition counted at 71.25 mW
   * - power at the typical corner, workload
     - 71.25 mW
     - 334.25 mW (macros and partitions 312.0 mW, the top's own cells 22.2 mW)
   * - mutants caught by the level's own bench, all and control
     - 86.7% and 80.0%
     - 100% and 100% (30 of 30, 20 of 20)
   * - line and branch coverage by the level's own bench
     - 99.7% and 99.4%
     - 99.6% and 99.4%
   * - DRC windows drawn, default seed
     - 52 of 260, no marker beyond the 11 stock classes
     - 287 of 1,431, no marker beyond the 17 stock classes
   * - die area
     - 24,154 um2 (limit 24,300)
     - 138,506 um2 (limit 139,100)

The partition's power is 71.25 mW against 73.2 mW in run 023 on the same layout: run 023 ran on
the branch of the clock gates, before the partition bench's workload run held the fields that
the partition ignores, as the top's port registers do (commit 253b0c6); the release run has
both.

Flat timing of both levels (``make flat-timing-run``; endpoints, least slack in ps, failing
endpoints, total negative slack):

.. code-block:: text

   func ss: all          setup      115801       14.5          0        0.0
   func ss: all          hold       115801        2.2          0        0.0
   func ff: all          setup      115801      171.0          0        0.0
   func ff: all          hold       115801       12.6          0        0.0
   bist ss: all          setup      115801       14.5          0        0.0
   bist ss: all          hold       115801        2.2          0        0.0
   bist ff: all          setup      115801      171.0          0        0.0
   bist ff: all          hold       115801       12.6          0        0.0
   shift ss: all          setup      115757      519.4          0        0.0
   shift ss: all          hold       115757        2.2          0        0.0
   shift ff: all          setup      115757      690.5          0        0.0
   shift ff: all          hold       115757       12.6          0        0.0

The partition's whole run, as the sign-off printed it (excerpt):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1245 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
           note: 32974 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1580 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 996 s
           note: not a full proof: 1314 of 36768 compare points rest on 20000 random cycles
   SIGNOFF PASS kva_attn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``rtl`` check's note stands as a weakness: 1,314 of the partition's 36,768 compare points
between its RTL and its synthesized netlist (the score adders' sums among them) rest on 20,000
random cycles, not on a proof. The project's own equivalence check of the final netlists proves
both levels in full, with scan enable and test mode at 0.

The top's whole run (excerpt):

.. code-block:: text

   PASS  power        4 of 4 items passed, 699 s
           note: each kva_attn counts with the 71.25 mW of its own run
   PASS  ir           2 of 2 items passed, 1182 s
           note: static, with ideal supplies: VDD at the 480 points of power.sources; VSS at the 480 points of power.sources
   PASS  mutants      2 of 2 items passed, 2483 s
           note: control: set aside by rule, without proof, and redrawn: 97. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 3116 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
           note: 297883 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kva_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's drop is worst on VDD at the memory ``u_store.g_table[0]`` (6.32 mV) and on VSS at a
leaf clock buffer of the trunk (6.53 mV). The partition's is worst at its accumulator register
file ``u_value.u_accumulator.u_macro1`` (2.24 and 2.43 mV).

Hand-off manifest
-----------------

``build/handoff/MANIFEST`` of this run names 26 files, each built at commit efa17d8:

* ``kva_engine/``: ``kva_engine.gds`` (with the four ``kva_attn`` instances),
  ``kva_engine.lef``, ``kva_engine_ss.lib``, ``kva_engine_tt.lib``, ``kva_engine_ff.lib``,
  ``kva_engine.v``, ``kva_engine_ss.spef``, ``kva_engine_tt.spef``, ``kva_engine_ff.spef``,
  ``kva_engine.func.sdc``, ``kva_engine.bist.sdc``, ``kva_engine.shift.sdc``,
  ``bist_map.rst``, ``scan_map.txt``;
* ``kva_attn/``: ``kva_attn.gds``, ``kva_attn.lef``, ``kva_attn_ss.lib``, ``kva_attn_tt.lib``,
  ``kva_attn_ff.lib``, ``kva_attn.v``, ``kva_attn_ss.spef``, ``kva_attn_tt.spef``,
  ``kva_attn_ff.spef``, ``kva_attn.func.sdc``, ``kva_attn.bist.sdc``, ``kva_attn.shift.sdc``.

The SPEF files of a level are alike at every corner, since the kit has one set of extraction
rules, and the func and bist SDC files are alike, since the bist mode's constraints are the
functional ones (the manifest says both).

Pending rows at this run
------------------------

``signoff/pending`` held four rows, each for a check of the project's own (the target check and
the flow's global-route check); no check of the sign-off command is listed:

* ``kva_engine-targets-test_mux``: the enable (``ce_in``) of each of the top's five memories
  passes two gates after its register, against the specification's one;
* ``kva_attn-grt-overflow`` and ``kva_engine-grt-overflow``: global routing ends 1 and 26
  tracks over its adjusted capacity, and detailed routing ends clean (runs 020 and 022);
* ``kva_attn-targets-gated_skew``: the gated against ungated registers' clock arrivals spread
  25.4 ps at FF against the tree's 25 ps (run 025).
