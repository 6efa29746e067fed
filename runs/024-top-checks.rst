024: the top's checks on the final layout, one by one, and the project's checks
===============================================================================

The layout of commit 7dca966 (both levels) had no whole run of the top: that run needs a passing
run of the partition for its ``levels`` check, and takes longer than the time left after run 023.
The top's checks ran one group at a time instead, each into a folder of its own, with the
partition's power taken from run 023 as the sign-off does by default.

.. code-block:: text

   signoff run signoff/kva_engine.toml --only slack,electrical,parasitics,corners,routing,placement,grid,macros,structure
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   signoff run signoff/kva_engine.toml --only power,ir
   PASS  power        4 of 4 items passed      342.1 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.90314 % (at most 2.5), 6.32 mV at u_store.g_table[0].u_sram.u_macro (206.738, 26.304)
           drop/VSS: 0.93357 % (at most 2.5), 6.54 mV at clkbuf_leaf_159_clock_trunk_net10589 (256.878, 121.77)

The top's worst setup slack is +24.5 ps (SS) and its worst hold slack +13.0 ps (FF) in every
mode; the die is 526.32 x 263.16 um (138,506 um2), within the outline goal of 139,100 um2.

The IR sum of both levels, by ``scripts/check_targets.py ir`` on the drop reports of runs 023 and
024:

.. code-block:: text

   PASS targets-ir-VDD: worst static drop 0.32% in the partition and 0.90% at the top, 1.22% together, limit 3%
   PASS targets-ir-VSS: worst static drop 0.35% in the partition and 0.93% at the top, 1.28% together, limit 3%

DRC. The partition's deck ran with the default windows (run 023) and with ``--seed 2`` and
``--seed 3``; all three pass with no marker beyond the stock classes, so the M4.W.3 markers of
run 013 are gone from the partition. The top's deck, which reads the merged GDS with the four partitions,
passes with the default windows too (287 of the die's 1,431 windows, 9,384 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9384 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
           note: 297883 markers lie in 17 rules that stock blocks break too, and are not judged

Its ``--seed 2`` and ``--seed 3`` runs were stopped at 64 windows each to give the default run
the machine, so the top has been judged at one draw of windows only.

Flat timing (``make flat-timing-run``, both levels read flat with their extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``func``, ``bist``
     - +14.5 ps
     - +2.2 ps
     - +171.0 ps
     - +12.6 ps
   * - ``shift``
     - +519.4 ps
     - +2.2 ps
     - +690.5 ps
     - +12.6 ps

The project's checks on the same commit's netlists, in CI's dry run of commit 1df3ba4 (28
minutes with the two levels' function runs beside the flow): the equivalence of each level's
final netlist with its RTL (EQUIVALENT at both), scan shift through all 72 chains, BIST with
done and pass over the ring, the routed target check (kva_attn 0 of 752 memory pins over one gate
of test muxing; kva_engine 5 of 402, the memories' ``ce_in``, listed in pending), and the
placed floorplan check (16 partition chains of at most 746 flops, 8 top chains of at most
1,197).
