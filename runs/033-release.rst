033: release run of 1.3
=======================

The second release run of version 1.3. A clean clone of commit 2e8bab9, with the lock beside it
and an empty ``build/`` under ``/var/cache``, ran ``make signoff SIGNOFF_ARGS=--record
NUM_CORES=8`` from 15:54 on 2026-12-23, and it ended with status 0 at 19:39 ("make signoff: every
step ended without error"). It built the partition, the top's 1.1 base from ``rtl/``, the 1.2
layout on it and the 1.3 change on that, and ran the sign-off and the project's own checks. The
make step that starts the top's sign-off run was held stopped (SIGSTOP, then SIGCONT) from 17:00
to 17:31 while a clean CI build ran beside it, so that the top's run, which holds most of the
machine's memory, did not start beside CI; the partition's run was not held and ended at 17:16.
The partition's ``--release`` run, held with it, started at 17:31; the top's ``--release`` run
started when ``make signoff`` ended, in the same build.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flow: the partition, the top's 1.1 base, the 1.2 layout and the 1.3 change
     - the same files as runs 031 and 032: top ``final.odb`` a37d7db2f28a358d, ``final.def``
       2e1ab126fddf2c71, ``final/final.v`` 52a213f7c08cea70; 68 nets rerouted, 0 cells added,
       removed, moved or resized, layers M1 to M7 and V1 to V6
   * - ``make base-hashes``
     - all 13 hashes of the v1.1 build and the four of the 1.2 release build (``final.odb``
       fae3e35d539567b6, ``final.def`` a2086327dc162aef, ``final/final.v`` ccece5d8db23822e, GDS
       with dates at zero 12e0b9cba10de75b)
   * - ``signoff run signoff/kva_attn.toml -j 6 --record``
     - **SIGNOFF PASS kva_attn**: 28 passed, ``lock`` among them; not applicable: frozen, antenna,
       rebuilt, levels, faults, record (15:58 to 17:16); setup +22.024 ps, hold +13.196 ps,
       71.174 mW
   * - flat timing of both levels, each mode at SS and FF, and its bad inputs
     - met in every mode: func and bist setup +15.1 ps (SS) and +161.7 ps (FF), hold +31.0 ps
       (SS) and +11.2 ps (FF); shift setup +529.9 ps (SS); the bad inputs fail as they must
   * - hand-off with the abstract check and the manifest
     - 26 files at 2e8bab9; the abstract check passes at both levels; the manifest
       (``runs/033-handoff.manifest``) marks the same views unchanged from 1.2 as run 032's: the
       partition's twelve views, the top's LEF, the BIST map and the scan map
   * - equivalence (``make check-equivalence``)
     - ``kva_attn`` EQUIVALENT to its RTL (53 s). ``kva_engine`` against the 1.3 RTL: no answer
       (INCONCLUSIVE) after 1,459 s of its 1,800 s budget, listed as ``kva_engine-equivalence``,
       so it is an open miss
   * - the 1.3 top against the 1.2 netlist (``make check-equivalence-base``, 91 s)
     - NOT-EQUIVALENT; the diagnosis found the seven attribute ports failing and no other point,
       and left one point undecided (the ID bit's register), listed as
       ``kva_engine-equivalence-reference``, so an open miss
   * - scan shift, BIST and their bad cases, four-state check on the routed netlists
     - all 72 chains shift at their lengths; BIST and the ring pass at both levels; a stuck bit in
       each of the 37 macros is reported at its index; no control output unknown after reset
       (ARCACHE and ARPROT among them); every bad case fails as it must
   * - ``signoff run signoff/kva_engine.toml -j 5 --record`` (17:31 to 19:21)
     - **SIGNOFF PASS kva_engine**: 30 passed, ``frozen`` (10 of 10), ``levels``, ``goals``,
       ``lock``, ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``slack`` (63 of 63), ``electrical`` (19 of
       19), ``clocks`` (24 of 24) and ``drc`` (287 of 1,431 windows) among them; not applicable:
       antenna, rebuilt, faults, record; setup +21.009 ps, hold +10.718 ps, 327.58 mW
   * - ``make check-targets`` and ``make worst-paths``
     - every target passes or is listed (spares, open); drop 1.25% VDD and 1.17% VSS together
   * - ``runs/signoff.csv`` as the two record runs wrote it
     - the same bytes as the committed file (run 032's figures), so nothing changed in it
   * - ``signoff run signoff/kva_attn.toml --release -j 3`` (17:31 to 19:42)
     - **SIGNOFF PASS kva_attn**: 29 passed, ``lock`` and ``record`` (16 of 16) among them
   * - ``signoff run signoff/kva_engine.toml --release -j 5`` 
     - **SIGNOFF PASS kva_engine**: 31 passed, ``frozen``, ``levels`` and ``record`` 19 of 19 among them (to 21:31)
   * - ``signoff run signoff/kva_engine.toml --only drc --seed 2 -j 3`` (18:38 to 20:30)
     - PASS: 287 of 1,431 windows, no marker beyond the 17 classes that stock blocks break
   * - ``make drc-windows`` over the default seed and seed 2
     - the 1.2 change's 15 nets lie in 6 windows, of which the default seed drew 5 and seed 2 all
       6; the 1.3 change's 68 nets lie in 60 windows, of which the default seed drew 41 and seed 2
       42; 13 of the 60 were drawn by neither, and every rerouted net lies in at least one drawn
       window
   * - a clean CI build of commit 7b7a2ef (``.ci/run`` with an empty HOME), 17:01 to 17:33
     - passed in 1,963 s, beside the partition's record run; the top's proof there ended with no
       answer at its 300 s and was listed open
   * - a clean CI build of commit 69d1b8d (``.ci/run`` with an empty HOME), 20:45 to 21:13
     - passed in 1,686 s, beside the top's release run; the top's proof ended with no answer at
       292 s and the proof against 1.2 left the ID bit undecided, both listed open

The project's proof of the top
------------------------------

The proof of the routed top against the 1.3 RTL uses the synthesis stages as hints, with a copy
of the netlist in which the seven spare flops carry the RTL's names as the last middle netlist
(``--names eco/1.3/kva_engine.registers``). The report of this run's proof names why that copy
did not serve: eqcheck did not take the stages' ladder, since the copy held the top's module alone
and the partition, which every other middle netlist declares as a box, was defined nowhere in it.
So the search ran without the ladder, as it had in every run of 032. ``tools/equivalence.sh`` now
copies the box declarations into the renamed netlist with their blackbox mark (commit 3827625);
on this build's netlist, by hand, eqcheck then read the copy, and the proof still ended with no
answer at 1,345 s of 1,800, the ladder out of its budget with 37,195 compare points undecided.
With the corrected copy and a budget of 7,200 s (by hand, on the same netlist, at the end of the
partition's release run and beside the top's), it ended with no answer at 4,620 s (9,675 s of
CPU on 4 threads, 3.2 GB), the ladder again out of budget with the same 37,195 points
undecided, so a longer budget does not decide it either.

This run's proofs ran beside the partition's sign-off run, at a load of 5 to 10 on 15 cores, so
the load seen in run 032 (15 to 20) was not the cause.

Not made in this run
--------------------

* DRC at ``--seed 3``: started twice and stopped both times (at 24 and at 65 of 287 windows) so
  that the top's release run could end in the session; in run 031's build, on the same layout,
  it passed and drew 5 and 37 of the windows above.
* ``make mode-power``: not run again; the layout is the same as run 032's, where it was measured.
* ``make lockstep-release``: not run again; its sources are unchanged since run 032's record.
