035: release 1.4, the slot and cut-load mends laid out anew
============================================================

Two faults of function were found in the released 1.3 RTL, both at the block's ports at B = 2
and B = 4. A partition freed a page slot as soon as the last valid token of the page had been
taken (coefficients) or its last value pass had ended (values), while a burst always carries all
32 tokens of its page. On a page with fewer than 32 valid tokens the rest of the burst was still
arriving when the walker took the credit back and issued a third burst of that kind, the fetch's
four descriptors a partition overflowed onto the burst being delivered, and the engine hung with
``axi_rready`` low and RVALID high. And a ``LOAD_PAGES`` cut short left the entries that it had
written, and the old entries of the rest of its range, valid, so a later ``RUN`` over the range
was taken and read a mix of old and new frames.

Both mends need logic in the partition and at the top, so release 1.4 is a new layout of both
levels rather than a metal change. The patches of 1.2 and 1.3 were folded into ``rtl/`` and
``tb/`` (commit ce80306), ``ID`` reads 0x4B564104, and make builds both levels from ``rtl/``
(b1de305). The ECO stage, the bases' hashes, the proof against the 1.2 netlist and the lockstep
of 1.3 against 1.2 left make and CI; their scripts stay in the tree and run at commit 3e6dbc7.

Mends
-----

``kva_attn_stationary`` and ``kva_attn_value`` keep a taken flag for each slot and free the slot
once it also holds its 32 coefficient rows or 128 code rows (commit 3c2a0f5). On a whole page
the last row is written before its last token can be taken, so the free comes on the same edge as
before. ``kva_cmd`` clears the valid marks of the whole range after a cut ``LOAD_PAGES``, whether
the cut is on the header, early on a payload beat or a missing ``tlast``, sixteen marks a cycle
through the entry scan of a ``RUN``, and holds the next header until the range is clear.

The top bench gained three tests, written from the documents, and a count of each partition's
outstanding bursts in every run, which fails on a third of either kind. ``coefficient_slots``
and ``value_slots`` run inside the ``lengths`` entry and ``cut_pages`` inside ``illegal``, since
the sign-off allows twelve entries. ``make bench-tokens`` runs the three at B = 3 and 4.

.. list-table::
   :header-rows: 1

   * - Test
     - 1.3 RTL (ce80306), B = 2, 3 and 4
     - 1.4 RTL, B = 2, 3 and 4
   * - ``coefficient_slots``
     - ``BENCH FAIL axi: ID 0 has 3 coefficient bursts outstanding with the one at a943870000, at
       most 2 (cycle 531)``, then no end 24,000 cycles on with ``axi_rready`` low
     - pass
   * - ``value_slots``
     - ``BENCH FAIL axi: ID 0 has 3 value bursts outstanding ... (cycle 758)``, then no end after
       51 read beats
     - pass
   * - ``cut_pages``
     - all 24 RUNs that must be dropped issued reads and set no error, after each of the five cuts
     - pass

The twelve entries of the bench as it stood at 1.3 took exactly the same number of cycles on the
1.3 RTL and on the 1.4 RTL (from 3,298 in ``bist_fault`` to 264,849 in ``long``), and the
sustained workload gives 60.992 tokens per 1,000 cycles on both. This compares cycle counts only.
The lockstep of the two RTL versions under every run was not made.

The ring node and crossing unit benches still expected the 1.1 reset value of ``AXI_ATTR``
(0x03, bit 5 writable), so both failed on the folded RTL. They now expect 0x23 with bit 5 held
(commit 5c74d63).

Layout
------

Each layout took about five minutes for the partition and three for the top on 8 threads. Four
layouts of the top were made, each after a check had failed on the one before.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Change
     - Routed setup / hold (ps)
     - Global-route overflow
     - What failed
   * - 1
     - as 1.3's settings
     - +16.7 / +10.6
     - 15
     - flat hold at FF -0.1 ps, ``cmd_tvalid`` to ``u_cmd.runs_pending[1]``
   * - 2
     - hold repaired to 15 ps
     - +20.1 / +15.9
     - 17
     - 44 spare modules against 50
   * - 3
     - spare pitch 25 um
     - +15.7 / +17.0
     - 13
     - test multiplexing: 1 of 402 macro pins at 2 gates (clean CI build)
   * - 4
     - collar mux cells held
     - +6.3 / +17.9
     - 15
     - none of the project's checks

The flat timing of both levels takes the port budgets against the mean clock arrival of every
register, the partitions' among them. At FF that mean lay 10.7 ps earlier than the top's own
(239.2 against 249.9 ps), so a port path that the top's own timing showed at +10.6 ps came out at
-0.1 ps flat:

::

    Startpoint: cmd_tvalid (input port clocked by clk)
    Endpoint: u_cmd.runs_pending[1]$_DFF_P_
                            300.4   data required time
                           -300.3   data arrival time
                              -0.1   slack (VIOLATED)

The top now repairs hold to 15 ps, 5 ps above that difference. At a 30 um pitch the top's
registers covered 40 tiles of the spare grid and gave 44 modules against the plan's 50; at 25 um
the final layout has 70. In the third layout the setup repair at the clock-tree stage remapped
the AO21 of the enable mux of ``u_store.g_basis[1]`` into an AND2 and an OR2, two gates between
``basis_enable`` and the macro's ``ce_in``. The floorplan now marks the 404 cells of the top's
collar muxes as not to be touched. The last layout's setup margin fell from +15.7 to +6.3 ps at
the route, with detailed routing clean.

Partition
---------

The partition's layout closed at once: routed setup +17.4 ps and hold +12.4 ps, 82,217 cells at
synthesis (82,209 by the sign-off's count) and 90,491 routed (82,035 and 89,919 in 1.3, by the same counts), 67.75% utilization, 18.19% SLVT, 2
tracks of global-route overflow and no router violation. Its outline grew with its cells to
197.3 x 122.9 um (24,240.3 um2, limit 24,300), which grows the top's die to 527.4 x 263.7 um
(139,075 um2, limit 139,100). Its chains gained the four taken flags: chain 15 of each
partition holds 743 flops, and the top's longest 1,198.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routed slack (flow)
     - kva_attn +17.4 / +12.4 ps, kva_engine +6.3 / +17.9 ps; no router violation at either
   * - flat timing, SS and FF, each mode
     - setup +17.4 ps (SS), hold +35.5 ps (SS) and +12.4 ps (FF), shift setup +532.1 ps
   * - equivalence of each final netlist with its RTL
     - kva_attn EQUIVALENT in 32 s, kva_engine EQUIVALENT in 14 s (prover time)
   * - scan shift, BIST, four-state on the routed netlists
     - 72 chains shift; BIST in 2,655 cycles and a stuck bit found in each of the 37 macros; no
       control output unknown after reset
   * - routed targets
     - all pass: test multiplexing 0 of 752 and 0 of 402, spares 34 and 70 modules (farthest
       register 35.7 and 25.9 um), SLVT 18.19% and 10.52%, widest channel 2.03 and 7.85 um,
       gated against ungated arrivals within 21.4 ps (partition) and 15.7 ps (top)

Not run in this record: the sign-off (run 036), the power and drop of the test modes, DRC at
other seeds, and the lockstep of 1.4 against 1.3.
