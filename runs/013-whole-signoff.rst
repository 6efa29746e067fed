013: whole sign-off of both levels
==================================

We ran ``signoff run signoff/kva_attn.toml -j 5`` and ``signoff run signoff/kva_engine.toml
-j 4`` on the routed levels of run 012 (commit 8c85af4 for RTL, flow and layout), the top's
run starting an hour after the partition's. It is the first whole run of the top.

kva_attn
--------

Every check that judges the design passes, the partition's static drop among them, and its
gate-level simulation from every start:

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 360 s
   PASS  lvs          7 of 7 items passed, 691 s
   PASS  equiv        6 of 6 items passed, 1366 s
   PASS  rtl          7 of 7 items passed, 1820 s
   PASS  coverage     3 of 3 items passed, 2402 s
   PASS  slack        54 of 54 items passed, 3204 s
   PASS  power        3 of 3 items passed, 3755 s
   PASS  routing      6 of 6 items passed, 4543 s
   PASS  bench        15 of 15 items passed, 4656 s
   FAIL  ir           2 of 3 items passed, 4888 s
           fail pending/*: nothing fails under the pending row kva_attn:ir: remove the row
   PASS  drc          3 of 3 items passed, 5582 s
   FAIL  gatesim      24 of 25 items passed, 5608 s
           fail pending/*: nothing fails under the pending row kva_attn:gatesim: remove the row
   OPEN  mutants      1 of 2 items passed, 6139 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  clocks       15 of 15 items passed, 7283 s
   PASS  sdc          29 of 29 items passed, 7285 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kva_attn: run once with --record, and commit it
   SIGNOFF FAIL kva_attn (not signed off): 24 passed; failed: gatesim, ir, record; open: mutants

The static drop is 0.33% on VDD and 0.34% on VSS against the partition's 0.5%, and the
worst setup and hold slacks are +24.1 ps and +12.4 ps. The two failures of ir and gatesim are
only their pending rows, which the run says to remove, and which are gone since. The mutant
check read the configuration of the run's start, before the partition bench joined it, and
so counts 23 of 30. With the partition bench the count is 25 of 30 (bar 26), which stays open.
``record`` fails until a run with ``--record`` writes the partition's row.

kva_engine
----------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 74 s
           fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output"
   FAIL  crossings    2 of 4 items passed, 468 s
           fail unlisted/func: 1063 crossings with no [[crossing]] entry
   PASS  equiv        6 of 6 items passed, 1032 s
   PASS  coverage     3 of 3 items passed, 1106 s
   PASS  power        4 of 4 items passed, 1499 s
   PASS  lvs          7 of 7 items passed, 1579 s
   PASS  slack        63 of 63 items passed, 1800 s
   PASS  rtl          7 of 7 items passed, 1842 s
   PASS  bench        16 of 16 items passed, 3030 s
   FAIL  ir           1 of 2 items passed, 3465 s
           fail drop/VSS: 2.5789 % (at most 2.5), 18.1 mV at u_store.g_table[0].u_sram.u_macro (207.17, 25.92)
   PASS  routing      6 of 6 items passed, 3513 s
   PASS  macros       15 of 15 items passed, 3614 s
   FAIL  gatesim      0 of 24 items passed, 3744 s
           fail synth/test=workload: fails from seed2: %Error: kva_attn_value.sv:389: Assertion failed
   PASS  clocks       24 of 24 items passed, 5024 s
   PASS  sdc          30 of 30 items passed, 5027 s
   PASS  mutants      2 of 2 items passed, 6737 s
   FAIL  drc          3 of 4 items passed, 9283 s
           fail rule/M4.W.3: 382 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' at (517.07, 76.10) in kva_engine, (516.86, 76.10) in kva_engine, ...
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail kva_attn: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kva_engine (not signed off): 23 passed; failed: gatesim, structure, crossings, ir,
   drc, levels, record

The throughput goal holds at 0.976 of B/32, and the worst setup and hold slacks are +11.0 ps
and +13.1 ps. Three failures had plain causes, and each is mended:

* ``structure``: ARSIZE and ARBURST are tied, since every read is an INCR burst of 64-byte
  beats. They are now listed under ``[[allow]]`` with that reason.
* ``crossings``: the top had no ``[[crossing]]`` entries. The run's drafts gave the handshake
  synchronisers, their held data, the reset chains, and 1,063 crossings from ``rst_n`` and
  ``ring_rst_n`` into ordinary registers. Those last go through the reset synchronizers'
  test-mode bypass, whose multiplexer synthesis folds into complex gates with the registered
  reset (for example an OA222 on the way from ``rst_n`` to ``u_cmd.entry_valid``). With
  ``test_mode`` held at 0 in func and bist the path carries nothing, which the equivalence
  proof with ``test_mode`` at 0 shows, so it is listed as ``other`` with that reason. A rerun
  of ``--only crossings,structure`` then passed both (8 of 8 and 7 of 7 items).
* ``gatesim``: at the top the partition runs as its RTL, and its assertions judged random
  register contents in the first cycles, before the top's reset had reached the partition
  three edges after ``rst_n`` fell. They now wait for three cycles out of reset (commit
  5637301, assertions only; the synthesized partition is the same file). A rerun of
  ``--only gatesim`` passed all 24 runs.

The top's drop needs more work than its figure says. The run gave the four partitions no
power, since the partition's own run, whose power a hardened block takes by default, had not
ended when the top's power check ran: the top drew 49 mW, against about 96 mW for each
partition alone. The figure of 2.58% on VSS is therefore low, and a rerun of ``--only
power,ir`` after the partition's run gives the figure that counts (run 014).

The DRC markers lie inside ``u_attn3`` at the partition's accumulator register files (517 um
on the die is 5.8 um from the partition's west edge in its own frame, beside ``u_macro0``).
There the grid of run 012 joins each register file's M4 supply bars to M5 with two-row V4
arrays, whose M4 enclosure is 0.096 um tall, four times the layer's minimum width. The core's
straps over the macros made the same shape in 32 places before. The partition's own DRC passed
because its deck, like the top's, runs on a sample of windows. Single-row arrays (0.080 um of
M4) would meet the rule; the change waits for the next layout of the partition, and the miss
stands in ``signoff/pending``.

``levels`` and ``record`` fail as expected: the partition has no passing whole run, and
neither level has a row in ``runs/signoff.csv`` yet.
