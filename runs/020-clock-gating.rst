020: clock gates on the partition's memories and held register banks
====================================================================

The RTL changed after its freeze (commit 5637301) because of the power and drop reports. The
partition's power report of run 013 (``power/instances.tsv``) put 35.9 of its 96.3 mW in the
eight memories, almost all of it internal power at the clock pins, which the power check counts
at 1.345 pJ on both edges whether or not the memory is accessed (columns: instance, cell,
internal, switching, leakage, total in W):

.. code-block:: text

   u_stationary.u_memory.u_macro       fakeram7_64x256    0.0031621528  7.0168e-6  0.0001289  0.0032980695
   u_value.g_code[0].u_memory.u_macro  fakeram7_256x34    0.0031630939  3.1552e-7  0.0001289  0.0032923093
   u_value.u_accumulator.u_macro0      fakeregfile_32x46  0.0063224760  2.2677e-5  0.0001289  0.0064740539

The workload reads or writes the coefficient memory in 3.0% of the cycles, the code memories in
12.2% and the accumulators in 48.6%. After run 021 the partition's own drop was the last miss of
the power grid, 0.52% against 0.5% at the centre of an accumulator register file, whose
DRC-clean V4 pairs leave little cut area (run 021).

What changed
------------

Each clock pin of the partition's eight macros now has a ``kva_clock_gate`` inside its wrapper,
opened by the caller's access enable register or by ``bist_en``, so BIST clocks every macro in
every cycle as before. The collars' capture registers, the fill receiver's first coefficient half
and scale beat, the score units' partial sums, combine and score registers, and the readout data
register load through gates of their own, each enabled by the load condition that the RTL
already had. The plan's sections Clock gates and Power list them. The clock tree stage takes each
memory's gate off the tree, moves it beside the memory's clock pin, hangs it on the net that
feeds the nearest leaf buffer and puts one buffer between the gate and the pin.

The same change at the top (its five memories, the fetch, command and readout registers) was laid
out once and not kept. The tree builder builds only the nets that the top's clock script lists,
and the gated nets, once listed, got trees that no one balanced against the trunk: the clock
reached the top's registers between 47 and 360 ps, and the top ended routing 11.7 ps short of
setup with 1,121 tracks of global-route overflow from the repair buffers. The top keeps its
ungated RTL until its gated branches are balanced.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - before (run 021 layout)
     - gated partition
   * - synthesized cells, partition
     - 82,550
     - 82,035 (commit 7dca966)
   * - flow setup / hold after routing, partition
     - +13.1 / +12.9 ps
     - +14.5 / +12.6 ps (commit 7dca966)
   * - latest memory clock pin, partition (clock tree stage, SS, estimated wires)
     - 284 ps
     - 367 ps with the gates where placement left them, 307 ps with each gate beside its pin,
       304 ps with the gate also a level higher (commit 7dca966)
   * - power, partition
     - 95.8 mW (run 021)
     - 70.7 mW on a first layout with the gates where placement left them; 73.2 mW in run 023,
       with the partition bench's workload
   * - static drop, partition VDD / VSS
     - 0.52% / 0.53% (run 021)
     - 0.42% / 0.37% on the first layout; 0.32% / 0.35% in run 023

The design review of the change (``doc/design_review.rst``, Review of the clock gates) found
that synthesis had folded each memory gate's enable, ``bist_en`` or the access enable, into the
collar mux, so 8 memory pins sat two gates after their registers. BIST now opens the gates
through their test enable, and the routed target check finds 0 of 752 pins over one gate. The
review's lockstep test runs the RTL beside the frozen RTL: 38 runs of the partition bench at
B = 2 and 4, a random partition bench of 1,000,000 cycles for each of two seeds and the top's
twelve runs match, and each of four planted gating faults fails on its mismatch.

Verification on the gated RTL of commit 7dca966: the unit benches (the BIST bench with the gated
wrappers), CI's function runs at both levels (mutants 26 of 30 by the partition's own bench
alone, 16 of 20 in control logic), the equivalence of each level's final netlist with its RTL,
scan shift and BIST on the routed netlists, and the partition's whole run (run 023). The gated
RTL was not proved equal to the frozen RTL: the proof stops at the first memory clock pin, which
is the intended difference, so unchanged function rests on the benches, the mutants and the
lockstep test.
