041: every loaded and valid mark seen clear on its own after ``rst_n`` and after BIST
=====================================================================================

The interface chapter (Loaded marks) says that ``rst_n`` and memory BIST clear every mark. In
``rtl/kva_cmd.sv`` one block clears them all, on ``rst`` or ``bist_clear_marks``: the two basis
slots' marks, the three query slots', the frequency table's and the 512 entries' valid marks, one
statement each. Replacing the query slots' statement (line 426, ``query_loaded <= 3'b000;``) by
an empty one passed every test of CI at commit 331c9c1: its RUN after BIST also lacked the basis
slot and the frequency table, and every RUN after a reset followed a whole reload, so no RUN
hung on the query mark alone. The same held for each of the other three statements. The fault
shows at the ports of ``kva_engine``: a RUN whose query slot was loaded only before the clearing
is accepted, reads memory and sends a result, where it must be dropped with
``ERRORS.illegal_command`` set. The design did not change; the top bench did, at commit 63becf5.

Bench change
------------

Two tasks of ``tb/kva_tb.sv`` run at the end of the ``bist`` and ``reset_main`` entries:

* ``load_every_mark`` loads basis slots 0 and 1, query slots 0 to 2, the frequency table and
  entries 0 to 15 and 100 to 115 (frame 1), and expects no error;
* then comes the clearing: in ``bist`` a second BIST, started over the ring at idle and waited
  for until ``bist_done`` rises again; in ``reset_main`` ``rst_n`` at idle, low for 12 ring
  cycles;
* ``check_marks_clear`` loads one basis slot, one query slot and entries 0 to 15 again and
  sends RUNs of L = 32 over entry 0 with base 0, each legal but for one mark that nothing has
  loaded since the clearing: first the frequency table's (before ``LOAD_FREQ`` is sent again),
  then each query slot other than the reloaded one, the other basis slot, and entry 100. Each
  must set ``ERRORS.illegal_command`` within the bench's 12 polls, which it then clears; the
  bench's shadow of the command stream judges each RUN illegal too and has no result for it.
  ``STATUS`` must show no step at the end.

``bist`` reloads basis slot 0 and query slot 0, so it checks query slots 1 and 2 and basis
slot 1; ``reset_main`` reloads basis slot 1 and query slot 2, so it checks query slots 0 and 1
and basis slot 0. Each bit of each clearing statement is so checked by at least one entry, both
entries check the frequency table and entry 100, and the query slots' statement is checked by
both. The test plan (``+test=bist``, ``+test=reset_main``) and the design review's row R5 name
the new checks. The bench's runs stay twelve.

Planted faults
--------------

``runs/041-mark-clearing/planted.sh`` (outside make and CI) builds the top bench with Verilator
through ``tests/run_bench.sh``, on ``rtl/`` and on four copies of ``rtl/kva_cmd.sv``, each with one
statement of the clearing block replaced by an empty one, and runs the ``bist`` and
``reset_main`` entries on each. It ran at commit 63becf5 (2 min 9 s):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``bist``
     - ``reset_main``
   * - unchanged
     - pass, 20,332 cycles
     - pass, 35,651 cycles
   * - line 426, ``query_loaded <= 3'b000;`` removed
     - fails: query slots 1 and 2
     - fails: query slots 0 and 1
   * - line 425, ``basis_loaded <= 2'b00;`` removed
     - fails: basis slot 1
     - fails: basis slot 0
   * - line 427, ``freq_loaded <= 1'b0;`` removed
     - fails: frequency table
     - fails: frequency table
   * - line 428, ``entry_valid <= '0;`` removed
     - fails: entry 100
     - fails: entry 100

Each planted run fails first on a read burst that the bench did not predict, from the RUN that
should have been dropped, and then on ``ERRORS`` at that RUN, for example:

.. code-block:: text

   BENCH FAIL axi: burst 0000001000 on ID 0 was not predicted (cycle 19301)
   BENCH FAIL bist: RUN with query slot 1 loaded only before, after the second BIST: register 04 reads 00000000, want 00000002 under mask 00000002 (cycle 20175)
   BENCH FAIL reset_main: RUN with query slot 0 loaded only before, after an idle rst_n: register 04 reads 00000000, want 00000002 under mask 00000002 (cycle 35493)

With entry 100's mark kept over BIST, the burst is at address 0, since BIST leaves the page
table at zero. The bench of commit 331c9c1 passed the ``bist``, ``reset_main`` and ``illegal``
entries on the query fault, built and run the same way.

Continuous integration
----------------------

A CI run of commit 63becf5 in a clean clone with an empty ``HOME`` (``.ci/run``, 11 min) passed:
"ci: every check passed or is listed in signoff/pending". In it the sign-off's function checks
of ``kva_engine`` (``--only lock,design,bench,mutants,coverage``) gave ``bench`` 16 of 16 items and
``mutants`` 29 of 30 caught in all logic and 19 of 20 in control logic, the same survivors as
before (``kva_attn_stationary.sv:166`` and ``kva_attn_value.sv:145``); those of ``kva_attn``, whose
bench did not change, stayed at 25 of 30 (``kva_attn:mutants`` in ``signoff/pending``). The
gate-level ``bist`` entry, with the new checks, passed on both levels' routed netlists of that
run, in 8.7 s and 14.9 s. The full sign-off was not run again.

What was not run
----------------

* The clearings happen with the engine idle; ``rst_n`` or BIST in mid-load followed by a RUN
  on the half-loaded slot is not run (a BIST request in mid-load is refused, as before).
* Of the 512 entries, only entry 100's valid mark is checked on its own after a clearing.
* The bench ran at B = 2 only; the decoder does not depend on B.
