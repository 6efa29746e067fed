019: the hand-off views of the routed top
=========================================

``make handoff-run`` built the hand-off into ``build/handoff/`` from the layouts of run 012
(commit 8c85af4), with the scripts of commit 735fb5c in a checkout at e3783b1 that held other
uncommitted edits, so the MANIFEST marks the commit dirty. It took 54 s on 2 threads with a peak
of 0.8 GB. ``make handoff`` runs the flow's stages first. We did not run it, because the
synthesis script and the partition's RTL assertions changed after run 012, so it would have
synthesized both levels again before the hand-off.

Before this run the flow left the GDS and the LEF and Liberty views in each level's build
folder, the committed SDC files sourced the sign-off's helpers, and nothing listed the scan
chains. The hand-off now gathers every view in one folder with a MANIFEST that gives each file's
level, view, corner or mode, size, SHA-256 and commit.

.. list-table::
   :header-rows: 1

   * - View
     - kva_engine
     - kva_attn
   * - GDS
     - ``kva_engine.gds``, with the four partition instances
     - ``kva_attn.gds``
   * - LEF abstract
     - ``kva_engine.lef``
     - ``kva_attn.lef``
   * - Liberty
     - ``kva_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``kva_attn_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - netlist
     - ``kva_engine.v``
     - ``kva_attn.v``
   * - SPEF
     - ``kva_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``kva_attn_ss.spef``, ``_tt.spef``, ``_ff.spef``
   * - SDC
     - ``kva_engine.func.sdc``, ``.bist.sdc``, ``.shift.sdc``
     - ``kva_attn.func.sdc``, ``.bist.sdc``, ``.shift.sdc``
   * - maps
     - ``bist_map.rst``, ``scan_map.txt``
     -

The Liberty views are the ones that the flow's abstract stage writes, one corner a session
from constraints without the driving cell, and the top's timing already rests on the
partition's. Their logs show each session reading only its own corner's libraries (the top's FF
session read ``kva_attn_ff.lib`` and no SS or TT file), so we left that stage as it is. The SDC
files are written by the timer from the committed constraints on the routed database, with the
SS parasitics read first so that the port budgets refer to the same register as in the
sign-off's SS session. Read back in a separate timer session with only the hand-off's own netlist, SPEF and
SS views, the top's ``func`` file gives a setup slack of +12.1 ps at SS (the flow's own report
of run 012 gives +9.1 ps with both corners loaded), and ``shift`` reads without error. The only
ports without an input delay are ``rst_n`` and ``ring_rst_n``, which the committed constraints
bound by maximum delays.

The abstract check holds each level's LEF and Liberty to its routed DEF and final netlist:

.. code-block:: text

   PASS kva_engine-abstract-die: LEF 527.4 x 263.7 um, layout 527.4 x 263.7 um
   PASS kva_engine-abstract-pins: 1143 signal pins alike in LEF, layout, netlist and 3 Liberty views
   PASS kva_engine-abstract-shapes: 1185 pin shapes of the LEF on the layout's pins, layer and rectangle alike
   PASS kva_engine-abstract-corners: worst clock to output (ps), slow to fast: ss 1270.0, tt 915.4, ff 710.8
   PASS kva_attn-abstract-pins: 709 signal pins alike in LEF, layout, netlist and 3 Liberty views
   PASS kva_attn-abstract-corners: worst clock to output (ps), slow to fast: ss 899.4, tt 615.9, ff 455.8

Directions, bus ranges (16 buses at the top, 13 in the partition) and the supply pins pass at
both levels too. On the cut-down views of ``tests/cases/handoff`` the check passes, and with
one fault for each check it fails every one (``make check-abstract-cases``, under a second):

.. code-block:: text

   FAIL kva_engine-abstract-die: LEF 527.4 x 263 um, layout 527.4 x 263.7 um
   FAIL kva_engine-abstract-directions: LEF gives axi_arvalid input against the netlist
   FAIL kva_engine-abstract-buses: ff Liberty scan_in is [3:0], the netlist [1:0]
   FAIL kva_engine-abstract-corners: worst clock to output (ps), slow to fast: ss 710.0, ff 710.0
   FAIL kva_engine-abstract-inputs: missing tests/cases/handoff/absent.lef

Given the partition's SS view in place of its FF view, the corners check fails on the real
views as well (ss 899.4, ff 899.4).

The scan map traces each chain through the final netlists, into a partition instance and out
of it again: 72 chains and 56,299 flops, chain 71 on ``ring_clk`` and the rest on ``clk``, the
longest 1,197. Its lengths and inversions agree with ``tests/gate/kva_engine.chains``, and on a
partition netlist with chain 12 cut, or chains 3 and 9 crossed, it stops at the broken chain.
The BIST map is the same as ``doc/bist_map.rst``. ``make handoff-image`` drew
``doc/images/kva_engine_gds.png`` from the merged GDS in 30 s, with the memories from their LEF
outlines and a marker on each of the top's 1,143 signal pins.

Open and unchecked:

* Each Liberty view gives the area of the level's cells and memories (75,155.6 um2 at the top,
  15,931.0 um2 in the partition), not the die (139,075.4 and 24,260.2 um2). The check prints this
  as a note and does not fail on it.
* The memories have no layout in the kit, so both GDS files hold them as empty cells, and every
  SPEF of a level is the same file, since the kit has one set of extraction rules. The MANIFEST
  says both.
* ``make signoff`` now builds the hand-off after the sign-off runs, but no whole ``make signoff``
  has run since. The check of the abstracts is not in CI yet.
* The SDC files were read back at the top only, in ``func`` and ``shift``.
