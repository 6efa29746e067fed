036: sign-off of 1.4
====================

The sign-off of release 1.4 on the layout of run 035. It was made step by step in that run's build
under ``/var/cache``, not by one ``make signoff``: ``signoff run signoff/kva_attn.toml -j 6
--record`` (06:28 to 07:15), then ``signoff run signoff/kva_engine.toml -j 5 --record`` (07:16 to
08:56) with ``make mode-power-run MODE_POWER_JOBS=2`` beside it, and the project's checks by their
make targets. The sign-off ran at commit 2820f0a. The commits after 29fcf29 changed no input of
the layout, and a clean CI build of 29fcf29 gave final DEFs byte-equal to the build's (SHA-256
0e9c0ca5 for the top, a1e15180 for the partition).

A first partition run, at the commit before the mutant row was listed, ended SIGNOFF FAIL on the
same mutant bar alone (27 passed); it was run again once ``signoff/pending`` listed the row. A
second run of the partition was stopped and started again after a make with another thread count
had rewritten the partition's files with the same content.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/kva_attn.toml --record``
     - **SIGNOFF OPEN kva_attn**: 27 passed; open: mutants; not applicable: frozen, antenna,
       rebuilt, levels, faults, record. Setup +24.971 ps (SS), hold +12.366 ps (FF), 71.74 mW,
       drop 0.31% VDD and 0.35% VSS, DRC 52 of 260 windows with no marker beyond the stock classes
   * - ``signoff run signoff/kva_engine.toml --record``
     - **SIGNOFF OPEN kva_engine**: 28 passed; open: levels (the partition's run says OPEN); not
       applicable: frozen, antenna, rebuilt, faults, record. Setup +10.575 ps (SS), hold +17.437 ps
       (FF), 330.14 mW, drop 0.75% VDD and 0.68% VSS, DRC 287 of 1,431 windows, mutants 29 of 30
       and 19 of 20
   * - flat timing, each mode at SS and FF, and its bad inputs (run 035's checks)
     - met in every mode: setup +17.4 ps (SS), hold +35.5 ps (SS) and +12.4 ps (FF), shift setup
       +532.1 ps; the bad inputs fail as they must
   * - equivalence, scan shift, BIST with its fault cases, four-state check
     - both final netlists EQUIVALENT; 72 chains shift; BIST in 2,655 cycles, a stuck bit found
       in each of the 37 macros; no control output unknown after reset
   * - ``make check-targets``
     - every target passes; drop together 1.06% VDD and 1.02% VSS
   * - ``make mode-power-run``
     - BIST: kva_attn 70.85 mW, 0.52% VDD and 0.57% VSS (over its 0.5% share, listed),
       kva_engine 332.57 mW, 0.90% and 0.87%, together 1.42% and 1.44%; shift: 25.03 and
       118.50 mW, 0.14%, 0.16%, 0.35% and 0.33%, together 0.49% and 0.49%
   * - ``make handoff-run``
     - 26 files built at 0194f0d with document edits open in the checkout (so marked -dirty),
       abstract check passed, ``runs/036-handoff.manifest``
   * - ``make worst-paths``
     - both tables written (below)

The partition's mutant bar
--------------------------

::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    note: survivor 11 (all): rtl/kva_attn_value.sv:145: bit 0 of a constant inverted in
          'if (rst) begin', in the logic of u_value.slot_rows

The draw changed with the new logic of the value unit. Survivor 11 resets a value slot's row
count to 1 instead of 0. The count is read only while the slot is loaded or taken, and both
follow a value header of that slot, which clears the count, so no input reaches the mutant. The
sign-off's proof left it undecided, also in a run with the time-outs multiplied by 12 (``--only
mutants``, 25 of 30 again). ``tests/cases/attn_mutants/value_slot_rows_reset.patch`` holds it for
``tools/mutant_proofs.sh``, whose proof also ended with no answer (INCONCLUSIVE after 1,509 s
of its 1,800 s budget). The four
other survivors are 1.3's. The row ``kva_attn:mutants`` lists the miss, and ``kva_engine:levels``
the top's check that follows from it.

At the top the draw left one survivor of the new logic: a coefficient slot of ``u_attn2`` judged
by its partner's row count. The top bench then gained six value-slot pairs that catch the same
mutant on the value side in every partition, but not the coefficient one in partitions 1 to 3,
which by reasoning shows at no port (README, Other limits).

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Path
     - Slack (ps)
   * - kva_engine
     - setup SS
     - ``cmd_tvalid`` to ``u_cmd.buffer_count[1]``, 9 cells
     - +10.6
   * - kva_engine
     - hold FF
     - ``u_merge.u_first.total[19]`` to ``total[23]`` (scan input)
     - +17.4
   * - kva_attn
     - setup SS
     - ``u_pass.g_unit[0].u_sincos.u2[3]`` to ``cos_h1[11]``
     - +25.0
   * - kva_attn
     - hold FF
     - ``u_softmax.u_exp.fraction_pipe[6][3]`` to ``fraction_pipe[7][3]``
     - +12.4

Not run: ``--release`` at either level, DRC at seeds other than the default, the lockstep of 1.4
against 1.3, and ``make signoff`` in one go from a clean clone.
