027: clock gates on the top's memories
======================================

The target check of the routed top failed on the macro inputs: the enable (``ce_in``) of each of
the top's five memories passed an OA211 and then an AO21 after its enable register, against the
specification's one gate of test muxing (Test access). Synthesis had merged the collar mux with
the BIST access term, as it had in the partition before run 020.

.. code-block:: text

   u_store.g_basis[0].u_sram.u_macro/ce_in 2 gates: u_store.basis_enable$_DFF_P_/QN (SDFHx1) > _47866_ (OA211x2) > _47867_ (AO21x1)
   OPEN kva_engine-targets-test_mux: 5 of 402 input pins of 5 macros have more than 1 gate after a functional register or no driver, limit 1 (listed in signoff/pending)

What changed
------------

The basis and word wrappers now clock their memory through a ``kva_clock_gate``, as the
partition's wrappers do. The gate is opened by the caller's access enable register, the one that
the macro samples at that edge. The test enable opens it in the ``shift`` mode and in test mode
(``scan_en`` or ``test_mode``) and throughout BIST (``bist_en``). ``kva_store`` forms the test enable from the two test ports,
which ``kva_engine`` now passes to it. The top thus has 5 clock gates of its own, beside the 38
inside each partition.

The capture registers and the top's own register banks keep the free-running clock. In the top
bench's workload run (101,085 cycles) the basis memories are accessed in 98,560 cycles and the
query memory in 98,496, so their gates save little and gated captures would save nothing. The
page-table memories are accessed in 576 cycles and their capture registers load in 384, but
those are 64 flops. At the 1.4 uW a register or so that the top's sequential power of run 017 comes
to, a gate would save about 0.1 mW. Of the top's own units none draws more than 4.5 mW (fetch,
then merge at 4.18 mW, run 017), and the breakdown does not show which banks hold through a
step, so no bank is gated.

At 1.345 pJ on each edge, a memory clocked in every cycle counts 3.16 mW a clock pin. With
these access shares the five gates save about 6.5 mW at the typical corner, almost all of it in
the page-table memories. This is an estimate from the Liberty energy and the workload's access
counts; the power check has not run on the gated top.

Lockstep and function
---------------------

The lockstep test (``tests/unit/lockstep/run.sh``, top level only) ran the gated top beside the
frozen top under the top bench, and all twelve runs matched over every clock edge. Its
self-test now also plants two faults at the top, and both runs fail on their mismatch:

.. code-block:: text

   pass engine +verilator+seed+1 +test=bist ... (the gated engine matched the frozen one over 15022 clk edges, 0 same-word accumulator collisions)
   pass selftest_basis +verilator+seed+1 +test=bist ... (fails as it must: BENCH FAIL lockstep: bist_pass gated 0... frozen ...1 after clk edge 9174)
   pass selftest_word +verilator+seed+1 +test=workload ... (fails as it must: BENCH FAIL lockstep: axi_araddr gated ...3ffff00000 frozen ...4007582000 after clk edge 647)

The runs above were of the gates with the collar muxes flattened. With every collar mux in
``kva_collar_mux`` the twelve runs were repeated and matched again over every edge (101,085 in
the workload run), as did a store-level review bench (``tests/unit/review/run.sh``, three seeds
of 200,000 edges, in CI; see the design review, Review of the top's clock gates).

The first fault leaves the basis memories' gate closed through BIST, the second opens the
query and page-table memories' gates on writes alone. The BIST unit bench passes with the gated
wrappers, its planted fault still failing.

.. list-table::
   :header-rows: 1

   * - Check (sign-off, design, bench, mutants, coverage)
     - Result
   * - bench
     - 16 of 16 items, 60.992 tokens per 1,000 cycles
   * - mutants, all and control
     - 30 of 30 and 20 of 20 caught
   * - line and branch coverage
     - 99.65% and 99.42%

Synthesis and layout
--------------------

With the gates in and the collar muxes still flattened into the wrappers, synthesis put one
ICGx1 on each memory clock pin and every ``ce_in`` passed one gate, but the write enables of the
query and page-table memories now passed two, an AO21 and an OAI21, which synthesis had made of
the collar mux and the read capture term. Keeping the enable and write-enable muxes as a module
of their own then left bit 5 of both basis memories' ``addr_in`` two gates after its register.

.. code-block:: text

   u_store.u_query.u_macro (fakeram7_256x32): worst we_in, 2 gates from u_store.query_write_enable$_DFF_P_/QN (SDFHx1) > _48271_ (AO21x1) > _48272_ (OAI21x1); up to 2 gates from the BIST side
   u_store.g_basis[0].u_sram.u_macro/addr_in[5] 2 gates: u_store.basis_address[5]$_DFFE_PP_/QN (SDFHx1) > _48419_ (NOR2x1) > _48420_ (AO21x1)

Every collar mux of the two top wrappers (enable, write enable, address and write data) now goes
through ``kva_collar_mux``, which synthesis keeps whole. The wrapper decodes the select outside
it, so the module computes ``pass & functional | bist`` and maps each bit to one AO21. The
functional register reaches every macro pin through an inverter on its QN and that one AO21.

.. code-block:: text

   PASS kva_engine-targets-test_mux: 0 of 402 input pins of 5 macros have more than 1 gate after a functional register or no driver, limit 1
   PASS kva_attn-targets-test_mux: 0 of 752 input pins of 8 macros have more than 1 gate after a functional register or no driver, limit 1

The figures below come from a layout of both levels of the working tree that holds this change
together with the spare modules, the clock tree stage's feed buffer for memory gates and the
footprint area in the Liberty views (the commit that lands them), rebuilt from nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 026)
     - gated top
   * - synthesized cells of the top
     - 43,683
     - 43,509
   * - macro inputs over one gate, routed top
     - 5 of 402 (``ce_in``)
     - 0 of 402
   * - routed setup / hold, top (flow)
     - +22.5 / +13.4 ps
     - +13.5 / +13.3 ps
   * - global-route overflow, top
     - 26 tracks
     - 122 tracks
   * - gated against ungated arrivals, top, SS / TT / FF
     - no gates
     - 9.4 / 10.3 / 14.1 ps, limit 25 ps

The clock tree stage moved each gate beside its memory, at most 2.6 um from the clock pin with
one buffer between, as in the partition.

Not run
-------

* The top's whole sign-off, in this run. It ran in the release run of 1.1 (run 028). The
  equivalence of the gated RTL with the frozen RTL stops at the memory clock pins, as in run 020,
  so unchanged function rests on the lockstep test, the bench and the mutants.
* The partition's lockstep runs and the random partition bench, since the partition did not
  change.
