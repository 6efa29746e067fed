014: the top's static drop with the partitions' power
=====================================================

In run 013 the top's power check ran while the partition's whole run was still going, so the
four ``kva_attn`` instances counted with no power, and the top drew 49 mW. We ran
``signoff run signoff/kva_engine.toml --only power,ir`` again once the partition's run had
ended, on the same layout (commit 8c85af4). Each partition now counts with the 96.29 mW of its
own run, and the top draws 434 mW:

.. code-block:: text

   PASS  power        4 of 4 items passed, 844 s
           note: each kva_attn counts with the 96.29 mW of its own run
   FAIL  ir           0 of 2 items passed, 1494 s
           fail drop/VDD: 11.273 % (at most 2.5), 78.9 mV at u_attn3 (424.149, 67.059)
           fail drop/VSS: 10.746 % (at most 2.5), 75.2 mV at u_attn3 (424.149, 67.443)

The top's own cells drop least in the spine (3 to 17 mV on VDD) and most in the channel between
the partition rows (up to 48 mV beside ``u_attn2`` and ``u_attn3``), where only the partitions'
supply runs past. The partitions take 0.39 W of the 0.43 W through the M8 and M9 mesh, whose
1.6 um straps every 25 um a rail make a sheet of about 6 ohm a square on each layer. At 3.1 W
per mm2 a bump feeding a 50 um square through such a sheet loses tens of millivolts before the
M7 straps and the partitions' own grid add theirs. The M7 straps and their 414 vias onto each
partition's M6 pins per rail are all in place, so the fix lies in the mesh: M8 and M9 carry no
signals at the top, and can take straps of their widest 2 um every 6.25 um a rail.

Together with the partition's 0.33% and 0.34%, the two levels' drops sum to 11.6% on VDD and
11.1% on VSS against 3% (``scripts/check_targets.py ir``). Both misses stand in
``signoff/pending``.
