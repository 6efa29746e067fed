023: whole sign-off of the gated partition, with --record
=========================================================

``signoff run signoff/kva_attn.toml -j 5 --record`` on the layout of commit 7dca966 (the clock
gating of run 020, the power grid of run 021 and the routing of run 022), with the partition
bench as the main bench and the top's bench as the extra bench (run 018).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2126 s
   PASS  gatesim      24 of 24 items passed, 2684 s
   PASS  drc          3 of 3 items passed, 2835 s
   FAIL  mutants      2 of 3 items passed, 3370 s
           fail pending/*: nothing fails under the pending row kva_attn:mutants: remove the row
   SIGNOFF FAIL kva_attn (not signed off): 27 passed; failed: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every check passed except one item. The mutant bars passed (26 of 30, 86.7%, and 16 of 20 in
control logic, 80%, by the partition's own bench alone), but the run had started before the
``kva_attn:mutants`` row left ``signoff/pending``, and the command reads the list when it
starts, so the stale row failed the check. CI's function run of the same commit, with the row
gone, passes the check (26 of 30). The partition is therefore not signed off by this run; the
next whole run starts from the current list.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs 013 and 016 (ungated, layout of run 012)
     - run 023
   * - setup / hold slack, worst mode and corner
     - +24.1 / +12.4 ps
     - +23.1 / +12.5 ps
   * - power at the typical corner, workload
     - 96.3 mW (top's bench)
     - 73.2 mW (partition bench; memories 25.7 mW against 49.4)
   * - static drop VDD / VSS
     - 0.33% / 0.34%
     - 0.32% / 0.35%
   * - DRC (default windows), markers beyond stock classes
     - 0
     - 0 (seeds 2 and 3 in run 024)
   * - clock skew, latency, slew
     - 13.0 ps, 254 ps, 29.1 ps
     - 26.4 ps, 248 ps, 31.5 ps
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 26 of 30 / 16 of 20
   * - synthesized cells, die area
     - 82,542, 24,260 um2
     - 82,035, 24,154 um2

The figures went into ``runs/signoff.csv`` (``--record``). The clock skew among the partition's
registers doubled to 26.4 ps with the gated banks' subtrees, within the check's bound. The
drop analysis fed each rail over 1,630 pin shapes on M6, the lattice of run 021.
