011: first whole sign-off of kva_attn
=====================================

We ran ``signoff run signoff/kva_attn.toml -j 6`` on the partition of run 010 (the routed
``final.def`` and ``final.gds`` of the clean build, RTL of commit 11f24be), with the
configuration of commit 098b1f1. It is the first run of every check at this level. The top
level has not been through a whole sign-off yet.

Most checks pass, among them slack in every mode (func, bist, shift) at SS, TT and FF with
extracted parasitics, the equivalence of the final netlist with the synthesized one and with the
RTL, crossings, coverage, DRC and LVS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 669 s
   PASS  crossings    4 of 4 items passed, 777 s
   PASS  equiv        6 of 6 items passed, 1120 s
   PASS  coverage     3 of 3 items passed, 1630 s
   PASS  rtl          7 of 7 items passed, 1997 s
   PASS  slack        54 of 54 items passed, 2064 s
   PASS  power        3 of 3 items passed, 3157 s
   PASS  routing      6 of 6 items passed, 3196 s
   FAIL  ir           0 of 2 items passed, 3646 s
           fail drop/VDD: 2.0681 % (at most 0.5), 14.5 mV at u_value.u_accumulator.u_macro1 (3.58, 74.976)
           fail drop/VSS: 2.0514 % (at most 0.5), 14.4 mV at u_value.u_accumulator.u_macro0 (3.58, 56.4)
   FAIL  gatesim      2 of 24 items passed, 3695 s
           fail synth/test=workload: fails from seed2, seed3: %Error: kva_engine.sv:421: Assertion failed
   PASS  drc          3 of 3 items passed, 3724 s

Two misses decide the next work.

The static drop is 2.07% against the partition's share of 0.5%, worst at the accumulator memories
in the partition's outer corner, which lie furthest from the M6 straps that feed the block from
the top. The partition's grid has to carry more current to that corner, with denser straps or a
grid over the memories, before the top's share of 2.5% is looked at.

Gate-level simulation fails from two of the three random starts on an assertion of the top's
RTL, which runs around the partition's netlist here. The assertion checks that the four
partitions answer readouts in lockstep, and is held off only by the top's registered reset,
which asserts one clock edge after ``rst_n`` falls. From a random start it is low at the first
edge, so the assertion judges random register contents. The same holds for the assertions in
``kva_fetch`` and ``kva_store``. The assertions need to be held off by the asynchronously
asserted reset as well. These runs stopped at the first edge, so they say nothing yet of the
netlists' function.

The rest of the run (clocks, sdc, constrained, exceptions, mutants, goals, faults, levels,
record) had not ended when this record was written.

The CI build of the same commit, from a clean checkout, placed and routed both levels with the
same figures as run 010, and its floorplan check traced 16 partition chains of at most 746 flops
and 8 top chains of at most 1,197 (limit 1,250), with 11,929 scan flops in the partition and
8,583 at the top.
