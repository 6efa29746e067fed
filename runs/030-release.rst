030: release run of 1.2
=======================

The release run of version 1.2. ``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of
commit a714e0d with an empty ``build/`` (a link to a new folder under ``/var/cache``), from 03:09
on 2026-12-23, at 8 threads. It built the partition, the top's 1.1 base from the frozen sources
and the metal change on it (run 029), then ran the sign-off and the project's own checks.

Sequence and results
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flow: the partition, the top's 1.1 base from ``rtl/``, and the metal change on it
     - the ECO stage gave the same change list and database as run 029 (``final.odb`` SHA-256
       fae3e35d539567b6); 15 nets rerouted, M1 to M5 and V1 to V4
   * - ``make base-hashes``
     - all 13 hashes of the v1.1 build (top database, DEF, netlist and GDS; the partition's
       layout, netlist, SPEF and views)
   * - ``signoff run signoff/kva_attn.toml -j 6 --record``
     - **SIGNOFF PASS kva_attn**: 27 passed; not applicable: lock (the clone had no sibling copy
       of the lock when this run began), frozen, antenna, rebuilt, levels, faults, record
   * - flat timing of both levels, each mode at SS and FF, and its three bad inputs
     - met in every mode: setup +15.1 ps at SS, hold +31.0 ps at SS and +11.2 ps at FF (func and
       bist); the bad inputs fail as they must
   * - hand-off with the abstract check and the manifest
     - 26 files at a714e0d; the abstract check passes at both levels (footprints 138,506.37 and
       24,153.90 um2); the manifest marks the views that equal 1.1's (below)
   * - equivalence (``make check-equivalence check-equivalence-base``)
     - ``kva_attn`` EQUIVALENT to its RTL, ``kva_engine`` EQUIVALENT to the patched RTL, and the
       change NOT-EQUIVALENT to the 1.1 netlist at exactly the four listed points
   * - scan shift, BIST and their bad cases on the routed netlists
     - failed to start in the run: the scan simulation read the top's placement log from
       ``build/kva_engine``, which now holds only the change. With the log taken from the base
       (commits ade1419 and 89038a5) they ran in the same build: all 72 chains shift at their
       lengths (longest 1,197), BIST and the ring pass at both levels, a stuck bit in each of the
       37 macros is reported at its index, and every bad case fails as it must
   * - ``signoff run signoff/kva_engine.toml -j 5 --record``
     - **SIGNOFF PASS kva_engine**: 30 passed, ``frozen``, ``levels``, ``goals`` and ``lock``
       among them; not applicable: antenna, rebuilt, faults, record (03:52 to 04:56; drc 3,814 s)
   * - target check
     - every target passes; spares: 56 modules at the top, 2 used by the change, 54 free against
       50 planned, farthest register 33.9 um from a free module; 33 free in the partition
   * - worst paths
     - written for both levels (below)
   * - ``signoff run signoff/kva_attn.toml --release -j 4``, beside the top's record run
     - **SIGNOFF PASS kva_attn**: 29 passed, ``lock`` and ``record`` among them (03:52 to 04:43)
   * - ``signoff run signoff/kva_engine.toml --release -j 5``
     - **SIGNOFF PASS kva_engine**: 31 passed, ``frozen``, ``levels``, ``lock`` and ``record``
       (19 of 19) among them; not applicable: antenna, rebuilt, faults (04:56 to 05:53; drc
       3,399 s)

``make signoff`` ended with status 2, from the scan step alone. It took 115 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 028)
     - 1.2 (this run)
   * - top setup slack, sign-off
     - +20.918 ps
     - +20.914 ps
   * - top hold slack, sign-off
     - +10.718 ps
     - +10.718 ps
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
     - 638,742 um
     - 638,839 um
   * - synthesis cells of the top's RTL
     - 43,500
     - 44,230 (the patched RTL; the layout keeps the 1.1 netlist's cells)
   * - mutants of the top (all, control)
     - 100%, 100%
     - 100% (30 of 30), 100% (20 of 20)
   * - throughput
     - 60.992 tokens per 1,000 cycles
     - 60.992 tokens per 1,000 cycles
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - (not frozen)
     - 0, 0, 0, 0; 15

The partition's figures are those of run 028, since its layout is 1.1's. The worst setup path
of the top is still the partition output into ``u_fetch.fill_data[59]`` (+20.9 ps) and its worst
hold path in ``u_merge.u_exp`` (+10.7 ps); the change's paths are in the ring clock's 4 ns
domain.

The hand-off's views against 1.1's: the partition's twelve views, the top's LEF, the BIST map and
the scan map are the same. The top's GDS, netlist and SPEF carry the change. Its Liberty views
differ by at most 1.03 ps in any table value at SS, from the new extraction, and its SDC files
name another register of the clock tree as the reference pin of the port budgets.

The bench against 1.1
---------------------

The top bench is patched for 1.2 (``eco/kva_engine.bench.patch``); the partition bench and the
case folders are as in 1.1. Only the checks that the new function changes were changed, and no
other was loosened. The bench still has its twelve runs, so the new checks sit inside them.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1
     - 1.2
     - Why
   * - ``ID`` after every reset and after a write
     - the package's ``ID_VALUE``
     - the literal 0x4B564102
     - the revision changed, and a value taken from the RTL could never fail
   * - ``AXI_ATTR`` reset value on the ring (``ring``, ``reset_ring``)
     - 0x03
     - 0x23
     - the new reset value
   * - the slave's expected attributes after reset
     - 0x03
     - 0x23
     - the main copy resets to 0x23
   * - read-back after writes (``ring``, ``reset_main``)
     - the value written (0x55, 0x17)
     - the value written with bit 5 set (0x75, 0x37)
     - bit 5 reads 1 and ignores writes
   * - ``reset_ring`` before the ring reset
     - writes and expects 0x66
     - writes 0x46, expects 0x66 at the port
     - the reset starts from a write that tried to clear ARPROT[1]
   * - reads during the ring reset
     - not judged
     - each read carries 0x66 or 0x23
     - stronger than before
   * - trigger of the first ring reset in ``reset_ring``
     - after 20 data beats, when no read was left in the reset window
     - after 4 accepted bursts, with 10 read cycles in the window
     - so that reads cross the reset

Added checks: ``axi_arprot[1]`` is 1 on every clock edge with ``axi_arvalid`` high in every run;
the first read after each ``rst_n`` and each ``ring_rst_n`` release carries exactly the expected
attributes (``check_first_read``); ``reset_main`` has a first phase with ``AXI_ATTR`` never
written, which must read 0x23 while ``rst_n`` is low and after it; ``ring`` reads 0x23 in ring
cycle 17 after ``ring_rst_n`` alone, and eight write patterns (0x00, 0x5F, 0x7F, 0x1A, 0x20,
0x45, 0x0F, 0x3A) read back with bit 5 set and the other six bits as written; in ``lengths``
each pair of reruns runs under one of those patterns, so ARCACHE, ARPROT[0] and ARPROT[2] must
follow the write on every read; ``bist_fault`` reads 0x23 after ``rst_n`` alone.

On the 1.1 RTL the patched bench fails all twelve runs (``identity after reset: register 00
reads 4b564101, want 4b564102``, ``axi_arprot 000 with axi_arvalid high, ARPROT[1] is not 1``,
``AXI_ATTR written 00000000: register 02 reads 00000000, want 00000020``). Beside the first
version of the 1.2 RTL (run 029), the 1.1 ring node alone failed 5 runs and the 1.1 crossing
alone 1 run (``reset_ring``, ARPROT[1] inside the ring reset); those mixed runs were not repeated
on the RTL as built. The bench's AXI slave still does not check ARCACHE and ARPROT for stability
under a waiting read, the open finding N1 of the design review.
