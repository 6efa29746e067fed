016: the partition's whole run with its record
==============================================

We ran ``signoff run signoff/kva_attn.toml -j 4 --record`` on the partition of run 012 (layout
of commit 8c85af4; the partition's RTL differs from run 013 by its assertions alone, commit
5637301, and synthesizes to the same netlist), with the configuration of commit ec1583d, which
holds the partition bench. It wrote the partition's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 6323 s
   PASS  gatesim      24 of 24 items passed, 6779 s
   PASS  drc          3 of 3 items passed, 6880 s
   OPEN  mutants      1 of 2 items passed, 7493 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   PASS  sdc          29 of 29 items passed, 7660 s
   SIGNOFF OPEN kva_attn (not signed off): 26 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults, record

Every check passes but the mutant score, which stays open one short of its bar. The figures
equal those of run 013: setup slack +24.1 ps, hold +12.4 ps, 96.3 mW in the workload, 82,542
cells at synthesis. The DRC check passed here too, on its sample of windows, although the top's
run found rule M4.W.3 broken at this partition's register files (run 013).
