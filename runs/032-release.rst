032: release run of 1.3
=======================

The release run of version 1.3. A clean clone of commit 6afdb02, with the lock beside it and an
empty ``build/`` under ``/var/cache``, ran ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``
from 09:28 on 2026-12-23. It built the partition, the top's 1.1 base, the 1.2 layout on it and
the 1.3 change on that, then ran the sign-off and the project's own checks. It did not end with
status 0 in one go: the project's proof of the top against the 1.3 RTL ended with no answer, and
the top's sign-off run was killed by the kernel for want of memory after its power check, while
a CI build, three more proofs and two DRC runs were started beside it on the same machine. The
top's sign-off run was then started again by hand in the same build, beside the partition's
release run and the power runs of the test modes, and followed by the target check and the worst
paths; the top's release run was not made.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flow: the partition, the top's 1.1 base from ``rtl/``, the 1.2 layout and the 1.3 change
     - the same files as the development build of run 031: top ``final.odb`` a37d7db2f28a358d,
       ``final/final.v`` 52a213f7c08cea70; 68 nets rerouted, M1 to M7 and V1 to V6
   * - ``make base-hashes``
     - all 13 hashes of the v1.1 build and the four of the 1.2 release build (``final.odb``
       fae3e35d539567b6, ``final.def`` a2086327dc162aef, ``final/final.v`` ccece5d8db23822e, GDS with
       dates at zero 12e0b9cba10de75b)
   * - ``signoff run signoff/kva_attn.toml -j 6 --record``
     - **SIGNOFF PASS kva_attn**: 28 passed, ``lock`` among them; not applicable: frozen, antenna,
       rebuilt, levels, faults, record (09:33 to 11:24)
   * - flat timing of both levels, each mode at SS and FF, and its bad inputs
     - met in every mode: setup +15.1 ps at SS, hold +31.0 ps at SS and +11.2 ps at FF (func and
       bist); shift setup +529.9 ps; the bad inputs fail as they must
   * - hand-off with the abstract check and the manifest
     - 26 files at 6afdb02; the abstract check passes at both levels; the manifest
       (``runs/032-handoff.manifest``) marks as unchanged from 1.2 the partition's twelve views,
       the top's LEF, the BIST map and the scan map; the top's GDS, netlist, SPEF, Liberty and SDC
       differ
   * - equivalence (``make check-equivalence``)
     - ``kva_attn`` EQUIVALENT to its RTL (67 s). ``kva_engine`` against the 1.3 RTL: no answer
       after 1,647 s of its 1,800 s budget (no relation found for the product registers of
       ``u_merge.u_exp``), so the step failed and make did not start ``check-equivalence-base``
   * - scan shift, BIST and their bad cases, four-state check on the routed netlists
     - all 72 chains shift at their lengths; BIST and the ring pass at both levels; a stuck bit in
       each of the 37 macros is reported at its index; no control output unknown after reset
       (ARCACHE and ARPROT among them); every bad case fails as it must
   * - ``signoff run signoff/kva_engine.toml -j 5 --record``, first start
     - killed (out of memory) at 12:45 after ``power`` had passed; 15 checks had passed, ``frozen``
       (10 of 10), ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``slack`` (63 of 63) and ``electrical``
       (19 of 19) among them
   * - target check of ``make signoff``
     - every target passes or is listed, but the drop targets failed for want of the killed run's
       drop reports; ``make signoff`` ended with status 2 at 12:47
   * - ``signoff run signoff/kva_attn.toml --release -j 3``, beside the rest
     - **SIGNOFF PASS kva_attn**: 29 passed, ``lock`` and ``record`` (16 of 16) among them
       (11:25 to 13:58)
   * - ``signoff run signoff/kva_engine.toml -j 5 --record``, started again by hand at 12:48
     - **SIGNOFF PASS kva_engine**: 30 passed, ``frozen`` (10 of 10), ``levels``, ``goals``, ``lock``,
       ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``slack`` (63 of 63), ``electrical`` (19 of 19),
       ``clocks`` (24 of 24) and ``drc`` among them; not applicable: antenna, rebuilt, faults,
       record (to 14:55)
   * - ``make check-targets`` and ``make worst-paths`` after it
     - every target passes or is listed (spares, open); drop 1.25% VDD and 1.17% VSS together
   * - ``make mode-power-run`` (BIST and shift), beside the top's run
     - BIST: kva_attn 0.53% VDD, 0.58% VSS (over its share, listed), kva_engine 0.91% and 0.89%,
       together 1.44% and 1.47%; shift: 0.14% and 0.16%, 0.35% and 0.34%, together 0.49% and
       0.50%; power BIST 331.12 mW (kva_attn 70.57 mW), shift 117.79 mW (24.89 mW): each as in
       1.1 (run 028)
   * - a second run of the proof against the 1.2 netlist in the same build
     - the eight listed points exactly, in 93 s; the first (12:23, beside other jobs) had found
       the seven attribute ports and left the ID bit undecided
   * - three more runs of the top's proof against the 1.3 RTL (the same hints, the 1.2 and the
       1.1 synthesis stages as hints), beside other jobs
     - no answer in each, at 1,590 to 1,663 s
   * - ``signoff run signoff/kva_engine.toml --release``, DRC at seeds 2 and 3, ``make
       drc-windows``
     - not made: the seed runs were stopped at 5 of 287 windows to let the top's record run end,
       and the top's release run would not have ended in the session

The bench against 1.2
---------------------

``eco/1.3/kva_engine.bench.patch`` changes the checks that the fix alters and adds the rest. No
check of 1.2 is loosened, and no 1.2 expectation followed the live ``AXI_ATTR`` at the port,
since the 1.2 bench never wrote it while reads were in flight.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.2
     - 1.3
   * - ``ID`` in every run
     - 0x4B564102
     - 0x4B564103
   * - the slave's stability rule, every run
     - ARADDR, ARLEN and ARID held until the handshake
     - ARCACHE and ARPROT too, on every cycle from ARVALID rising to the handshake
   * - between reads, every run
     - none
     - ARCACHE and ARPROT keep the last read's value
   * - after ``rst_n``, every run
     - none
     - 3 and 2 from the second ``clk`` edge with ``rst_n`` low until the first read
   * - each read's attributes as ARVALID rises, every run
     - none
     - judged against a model of ``AXI_ATTR`` built from the frames and resets that the bench
       drives; a read that rises by the first edge after the frame or the reset carries the old
       value, one that rises 24 cycles or more after it the new one, and the old never follows
       the new
   * - ``reset_ring``: a write crossing under a waiting read
     - none
     - ARREADY held low 60 cycles; the waiting read is taken with 0x23 and the next carries 0x7C
   * - ``reset_ring``: ``ring_rst_n`` alone under a waiting read
     - none
     - held 37 cycles across the reset; taken with 0x7C, and the next six reads carry 0x23
   * - ``reset_ring``: a write while reads flow
     - none
     - reads bracket the crossing within 10 cycles either side (seen: the last old value 12 cycles
       after the frame, the first new one 17)
   * - the four-state run
     - ARCACHE and ARPROT known while ARVALID is high
     - known on every edge after reset, whatever ARVALID is

The patched bench passes its 12 runs on the 1.3 RTL and fails all 12 on the 1.2 RTL (every run
on ``ID``; ``reset_ring`` also on ``arprot/arcache went from 2/3 to 7/c before arready`` and on
the two waiting reads). With only ``ID`` patched into 1.2, the new attribute checks alone fail
four runs (``lengths``, ``reset_main``, ``reset_ring``, ``ring``). Hand-made faults in copies of
the 1.3 RTL: ``read_attr`` reset to 0x03 and without a reset each fail all 12 runs, and
following the main copy between reads fails 4. Taking the attributes one cycle early passes every
run, since at the ports it looks like a crossing one cycle slower; the review bench, which sees
the main copy, catches such timing (``read_attr`` in ``tests/unit/review/run.sh``).

Mutants: the sign-off's mutants at the top are 100% (30 of 30) and 100% (20 of 20 control), as
in 1.2. None of the drawn mutants falls in the new ``read_attr`` logic; the one mutant in
``kva_walker`` (its value slot toggle) is caught.

Lockstep of 1.3 against 1.2
---------------------------

``make lockstep-release`` runs the 1.3 RTL beside the 1.2 RTL under every top bench run, driven by
the 1.3 bench, and compares every output after each edge of its clock. ARCACHE and ARPROT may
differ only where the interface's rule says (while no read is valid, and under a waiting read
after the main copy changed), and ``ring_out_data`` only in the revision byte of an ``ID`` read.
Every run passed (run by hand on the sources of commit e5f7c34, which are this release's):

.. list-table::
   :header-rows: 1

   * - Run
     - Reads
     - Attributes differ, no read valid (cycles)
     - Differ under a waiting read (cycles, reads)
     - ``ID`` revision bytes
   * - workload
     - 384
     - 0
     - 0
     - 1
   * - lengths
     - 108
     - 1,163
     - 0
     - 1
   * - long
     - 1,024
     - 0
     - 0
     - 1
   * - ooo
     - 40
     - 0
     - 0
     - 1
   * - illegal
     - 14
     - 0
     - 0
     - 1
   * - loads
     - 176
     - 0
     - 0
     - 1
   * - reset_main
     - 129
     - 1,402
     - 0
     - 1
   * - reset_ring
     - 80
     - 839
     - 47, 3
     - 2
   * - ring
     - 0
     - 6,369
     - 0
     - 3
   * - bist
     - 32
     - 0
     - 0
     - 1
   * - bist_fault
     - 0
     - 0
     - 0
     - 1
   * - nan_start
     - 14
     - 0
     - 0
     - 1

Its self-test plants four faults in copies of the 1.3 RTL (the attributes following the main copy
between reads, ARCACHE driven from the main copy as in 1.2, revision 4 in ``ID``, value bursts of
32 beats), and each fails as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 030)
     - 1.3 (this run)
   * - top setup slack, sign-off
     - +20.914 ps
     - +21.009 ps
   * - top hold slack, sign-off
     - +10.718 ps
     - +10.718 ps
   * - new paths (flow, run 031)
     - none
     - setup +149.2 ps into the registers, +158.1 ps to the ports (SS); hold +41.4 ps and
       +89.0 ps (FF)
   * - flat setup / hold (SS, FF)
     - +15.1 / +31.0, +11.2 ps
     - +15.1 / +31.0, +11.2 ps
   * - top power (typical, workload)
     - 327.58 mW
     - 327.58 mW
   * - top static drop VDD / VSS
     - 0.93% / 0.82%
     - 0.93% / 0.82%
   * - top wire length
     - 638,839 um
     - 640,332 um
   * - synthesis cells of the top's RTL
     - 44,230
     - 44,213 (the patched RTL; the layout keeps the 1.1 netlist's cells)
   * - mutants of the top (all, control)
     - 100%, 100%
     - 100% (30 of 30), 100% (20 of 20)
   * - sign-off RTL check, compare points on random cycles
     - 533 of 28,377
     - 665 of 28,398
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 15 (against 1.1)
     - 0, 0, 0, 0; 68 (against 1.2)

``runs/signoff.csv`` is as the record runs wrote it: the partition's figures are unchanged, and
the top's setup slack, power, synthesis cells, timed and excepted endpoints and wire length
moved. The partition's figures are those of run 028, since its layout is 1.1's.

What stays open
---------------

The top's ``--release`` run, the DRC at seeds 2 and 3 in this build and the count of the
rerouted nets' windows that the default seed drew; a release run that ends with status 0 in one
go; and the project's proof of the top against the 1.3 RTL (``kva_engine-equivalence`` in
``signoff/pending``). No commit is tagged ``v1.3``.
