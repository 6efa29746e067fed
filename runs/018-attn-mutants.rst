018: the partition's own bench as its main bench, and the mutants it cannot reach
=================================================================================

The partition's mutant bar is 26 of 30, and at a release only the main bench counts. Until now
the main bench was the top's, which tests the partition where it stands (``dut.u_attn0`` to
``u_attn3``) and caught 23 of 30, while the partition bench ran as an extra bench and brought
the total to 25. We made the partition bench the main bench and the top's bench its extra
bench (``designs/kva_attn.json`` and ``signoff/kva_attn.toml`` of commits 96137dc and 253b0c6),
and gave the partition bench what only the top's bench had: a sustained workload, memory BIST
through the collars with stuck bits, a reset in mid-traffic and NaN codes among the
coefficients.

We ran ``signoff run signoff/kva_attn.toml --only lock,design,bench,mutants,coverage -j 3``
after the change, the same without ``lock`` on a copy of commit fa106c0 for the figures before
it, and ``--only power`` with each arrangement.

The bench
---------

The partition bench keeps its twelve runs within the sign-off's limit by running the four
partition indices as one case (``mixed``) and by taking the BIST and reset sequences into the
runs that need them.

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds
   * - ``+test=workload +hold_idle``
     - the three steps of L = 2,048 of the top's workload case, decoded from its command beats,
       on the 48 pages that partition 0 takes there, with passes back to back as the top sends
       them and idle fields held as the top's port registers hold them
   * - ``+test=mixed`` with and without stalls
     - the four partition indices of the former ``p0`` to ``p3`` in turn, now with one NaN code
       among every token's coefficients
   * - ``+test=mixed +reset_at=430``
     - a reset during the first step's fill, score pass and value pass, with the case's first
       step start in the first cycle after it
   * - ``+test=spread +bist``
     - March C- through all eight collars with no fault, then a step on the memories that BIST
       left at zero
   * - ``+test=bist +sram_fault=...``
     - a stuck bit in the coefficient and code memories (fail bits 1f) and in the accumulators
       (e0), each with the other fail bits clear and all of them cleared by ``bist_clear``

The workload run scores the same 768 passes of the same data as partition 0 does in the top's
workload run. Its 98,304 broadcast columns fill 98,494 cycles (``FIGURE broadcast_share
0.998``), against 101,084 cycles in the top's run, whose extra 2,600 cycles are the command
loads before the first step and the merge and result beats after the last. The activity is
therefore that of the top's run without its idle start and end. The other runs drive random
data in idle fields, which the partition must ignore. In the workload run that raised the
power to 98.87 mW on the layout below, most of it in combinational logic fed by the random fill
and broadcast data, so the run holds those fields as the top does.

The power check (``--only power``, typical corner, memory power from typical-only views, so an
estimate) ran on the routed partition that ``build/kva_attn`` held at the time, the layout of
run 022, once with each arrangement. The partition bench's workload gives 0.8% more than the
top's, because it leaves out the top's idle start and end. That is the figure that the top
counts for each partition in its drop.

.. list-table::
   :header-rows: 1

   * - mW
     - Top's workload, run 013 (layout of run 012)
     - Top's workload (layout of run 022)
     - Partition bench workload (layout of run 022)
   * - total
     - 96.29
     - 95.74
     - 96.49
   * - clock
     - 6.54
     - 6.26
     - 6.26
   * - sequential
     - 19.30
     - 19.26
     - 19.43
   * - combinational
     - 21.06
     - 20.84
     - 21.41
   * - memories
     - 49.39
     - 49.38
     - 49.38
   * - energy of the run (nJ)
     - 8,283 in 86,023 ns
     - 8,236 in 86,023 ns
     - 8,093 in 83,881 ns

Results
-------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 191 s
           note: lines: 99.7% by the design's own bench alone, which is what binds at a release
           note: branches: 99.4% by the design's own bench alone, which is what binds at a release
   OPEN  mutants      1 of 2 items passed, 814 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (top's bench main)
     - After (partition bench main)
   * - mutants caught, main bench alone
     - 23 of 30
     - 25 of 30
   * - mutants caught, all benches
     - 25 of 30
     - 25 of 30
   * - control mutants caught, main bench alone
     - 17 of 20
     - 17 of 20
   * - lines and branches, main bench alone
     - 100.0%, 100.0%
     - 99.7%, 99.4%
   * - ``bench_cycles`` (workload run)
     - 101,084
     - 98,494
   * - function checks at kva_attn, 3 jobs (CI runs 8)
     - 13 min 15 s (mutants 794 s)
     - 13 min 38 s (mutants 814 s)

The one mutant that only the top's bench had caught, a NaN test of coefficient 12 in the second
token slot (``rtl/kva_fp8_dot32.sv:31``), is now caught by ``+test=mixed``.

The five survivors
------------------

No test can catch the five that are left, so 25 of 30 is as far as benches go with this draw.

* ``rtl/kva_fp_horner_step.sv:18``, bit 0 of ``u_step3``'s low product inverted, and
  ``rtl/kva_exp.sv:139``, bit 14 of the three products' sum stuck at 1, change no output. Bit 0
  of the Horner sum is that product bit alone, so flipping it starts no carry, and a bit set at
  14 starts none either, since the rounding constant adds only at bit 27. Both are proved with
  the equivalence tool (``tools/mutant_proofs.sh``): the partition's last netlist
  (``final/final.v``, whose cells the layouts of runs 012 and 022 share) is equal to the RTL as
  written (64 s) and to each mutant (62 s and 59 s), and the self-test's caught mutant ends not
  equivalent at ``u_stationary.u_memory.u_macro.we_in``.
* ``rtl/kva_attn_softmax.sv:282``, ``job_done`` stuck at 1 as the enable of
  ``batch_page_last``, changes no output either. The value unit loads a batch into its buffer
  only at ``batch_push``, one cycle after ``job_done``, and both registers hold the same flags
  then. The equivalence tool found no relation between the registers in 1,382 s of its 1,800 s
  budget (INCONCLUSIVE, exit 2), since the two agree only in that cycle. A formal check of the
  softmax against its changed copy (``tests/unit/attn/page_last.sby``, run by ``make units``)
  proves that the flags agree at every ``batch_push``, reaches a push with page-last flags set
  at step 30, and fails as it must on the claim that they agree in every cycle. The check
  starts the registers without a reset at zero in both copies.
* ``rtl/kva_attn_stationary.sv:107``, ``!swap`` stuck at 1 in ``decide_read``, acts only on a
  pass start while the loader runs, that is while ``step_ready`` is low. Partition bench runs
  with such starts (in a copy of the bench, with slowed fill) hang or give wrong results on the
  correct RTL, so no legal behaviour exists there for a test to expect. The interface now says
  that such a start has no defined result.
* ``rtl/kva_attn_score.sv:216``, token 0's ``score_valid`` inverted, lets a job start before
  token 0's score. The job waits for every token's score and token 0 always comes one cycle
  before token 1, so the two designs differ only when two score events fall within one job. The
  column counter gives one score event a pass, and two close together need ``bcast_odd`` set on
  an even column, which is outside the interface.

The sign-off counts only its own proofs, so the three proved mutants stay survivors in its
count, and the bar of 26 is not met. The searches of the equivalence tool for a difference in
the last two mutants (patches ``decide_read`` and ``score_valid``) were stopped after 13
minutes without an answer.

Not run
-------

The gate-level runs, the whole sign-off and the top's ``levels`` check were not run on the new
arrangement. ``runs/signoff.csv`` holds the old bench's figures (``bench_cycles`` 101,084,
``bench_tokens_per_kcycle`` 60.992, ``bench_partition_tokens`` 2, ``power_mw`` 96.29), so the
next whole run of the partition needs ``--record``. The specification's bench table still lists
the former partition runs.
