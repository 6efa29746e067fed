038: one-go sign-off of 1.4 from a clean clone
==============================================

Run 036 signed 1.4 off step by step in the build of run 035. This run repeats the whole sign-off
as one command from nothing: a fresh clone of commit a9b7bc8 under ``/var/cache``, an empty
``build/``, and ``make signoff SIGNOFF_ARGS=--record`` (10:53 to 12:44, 1 h 51 min). That builds
both levels from ``rtl/`` to GDS and views, runs the sign-off command on the partition beside the
top's layout and the project's checks, then on the top, then the target check and the worst
paths. Between a9b7bc8 and run 036's commit only the README, the pending rows and run records
changed; the pending rows at a9b7bc8 name three mutants proved equal, where the rows now name
four (run 037).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - layout of both levels
     - final DEFs byte-equal to run 035's (SHA-256 a1e15180 partition, 0e9c0ca5 top); the
       final GDS files differ from run 035's only in their date records (243 and 292 of them),
       all other records equal
   * - ``signoff run signoff/kva_attn.toml -j 6 --record`` (to 11:35)
     - **SIGNOFF OPEN kva_attn**: 27 passed; open: mutants (the row listed as the tool's);
       not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``signoff run signoff/kva_engine.toml -j 5 --record`` (11:36 to 12:35)
     - **SIGNOFF OPEN kva_engine**: 28 passed; open: levels (the partition's run says OPEN);
       not applicable: frozen, antenna, rebuilt, faults, record
   * - figures of both reports against run 036's
     - every figure equal but the bench's simulation time (``rtl_simulation_s`` 2.06 s against
       1.88 s in the partition, 17.77 s against 19.53 s at the top); ``runs/signoff.csv``
       unchanged by ``--record``
   * - flat timing, each mode at SS and FF
     - setup +17.4 ps (SS), hold +35.5 ps (SS) and +12.4 ps (FF) in ``func`` and ``bist``;
       ``shift`` setup +532.1 ps; the bad inputs fail as they must
   * - equivalence of both final netlists with ``rtl/``
     - EQUIVALENT at both levels
   * - scan, BIST, four states, and their bad inputs
     - 72 chains, 56,323 flops, longest 1,198, each shifts at its length; BIST in 2,655 cycles,
       a fault in a macro found at its index; no control output unknown after reset; each bad
       input fails as it must
   * - ``make check-targets``
     - 0 failed at either level; drop together 1.06% VDD and 1.02% VSS
   * - hand-off
     - 26 files built at a9b7bc8 with a clean checkout, ``runs/038-handoff.manifest``; every
       checksum equals run 036's but those of the two GDS files (their dates)
   * - ``make signoff``
     - "every step ended without error", exit 0

Excerpts of the two verdicts::

    OPEN  mutants      1 of 2 items passed, 1663 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
    SIGNOFF OPEN kva_attn (not signed off): 27 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

    PASS  mutants      2 of 2 items passed, 2989 s
    PASS  drc          3 of 3 items passed, 3569 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail kva_attn: build/signoff/kva_attn/report.json says OPEN [open: tool: ...]
    SIGNOFF OPEN kva_engine (not signed off): 28 passed; open: levels; not applicable: frozen,
    antenna, rebuilt, faults, record

DRC at seeds 2 and 3
--------------------

In the same clone, after ``make signoff``, ``signoff run signoff/LEVEL.toml --only drc --seed N``
with an ``--out`` of its own for each run (the top at 5 jobs, the partition at 3):

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Result
   * - kva_attn, 2
     - PASS, 52 of 260 windows, 32,951 stock-class markers in 13 rules, 649 s
   * - kva_attn, 3
     - PASS, 52 of 260 windows, 32,667 stock-class markers in 14 rules, 806 s
   * - kva_engine, 2
     - PASS, 287 of 1,431 windows, 295,238 stock-class markers in 17 rules, 2,421 s
   * - kva_engine, 3
     - PASS, 287 of 1,431 windows, 287,908 stock-class markers in 17 rules, 2,305 s

Not run
-------

``make mode-power`` was not run again (the layout is byte-equal to run 036's, whose figures the
README keeps). ``--release`` was not run: with ``mutants`` and ``levels`` open it cannot pass.
