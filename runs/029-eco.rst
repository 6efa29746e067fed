029: the 1.2 change in metal on the 1.1 layout
==============================================

Release 1.2 makes every AXI read non-secure (``axi_arprot[1]`` = 1, ``AXI_ATTR`` bit 5 reads 1
and resets to 0x23 as seen at the ring and at the port) and reads ``ID`` as 0x4B564102. The
change is made as it would be on a taped-out base: the routed 1.1 top is the start, every cell
stays where it is, and only wires and vias change.

The base
--------

``rtl/``, ``tb/``, ``designs/`` and the layout scripts stay as they were at 1.1, so that make
builds the 1.1 layout again. The top's base is built from them into ``build/kva_engine-base``.
The 1.2 function is a patch in ``eco/`` (``kva_engine.rtl.patch`` for the RTL,
``kva_engine.bench.patch`` for the top bench) that ``make eco-sources`` applies to a copy in
``build/eco/src``. The partition does not change.

A clean clone of the ``v1.1`` commit (6133198) was built with ``make kva_engine-final`` at 8
threads, and ``scripts/base_hashes.py --write`` recorded its hashes in
``runs/029-base-1.1.sha256``. KLayout writes the time into a GDS, so a GDS is hashed with its
dates set to zero (``scripts/gds_hash.py``). The rebuilt base and partition give every one of
the 13 hashes (``make base-hashes``, which CI runs too), and so does the build of the 1.1 release
run 028:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16)
     - v1.1 clone, run 028 build, rebuilt base
   * - top ``final.odb``
     - 5453804c87e58777
     - equal in all three
   * - top ``final.def``
     - e725079c09de86b7
     - equal in all three
   * - top ``final/final.v``
     - a65ba7394f06e1e1
     - equal in all three
   * - top ``final.gds`` (dates set to zero)
     - f3497efe795c6b65
     - equal in all three
   * - partition ``final.odb``, ``final.def``, ``final.v``, GDS, SS SPEF, LEF and three Liberty views
     - see the record
     - equal in all three

The stage
---------

The ECO stage is the top's ``finish`` stage whenever ``ECO_BASE`` is set (``flow/flow.mk``). It
builds the base through its own ``finish``, then runs three steps, each redone only when its
inputs change:

1. ``flow/eco_find.py`` simulates the base's final netlist and the synthesis of the patched RTL
   on the same random values (16,384 states in slices of different one-probabilities, so that
   wide address decodes fire), pairs registers by name, and lists the compare points that differ.
   It then searches, cheapest first, for an input pin to move to a tie or to feed through a spare
   gate whose other input is an existing net, taking the edit that mends most points and breaks
   none. A second, independent set of values must then show every compare point equal.
2. ``flow/eco.tcl`` opens the base's ``final.odb``, finds the nearest spare module by query for
   each edit, lifts the dont_touch guard for that edit alone, moves the pins, and destroys the
   wires of every net whose pins changed. Global routing runs incrementally with the touched nets'
   guides held to M4, then the detailed router, the antenna check, extraction and the routed
   timing report. It writes the ECO's database, DEF, netlist, SPEF and its change list.
3. ``flow/eco_layers.py`` compares the base's DEF with the ECO's net by net and lists the layers
   whose wires or vias changed, and any cell that moved.

The edits
---------

In the patched RTL, ``AXI_ATTR`` resets to 0x23 in the ring node and in the main domain's copy,
and a ring write leaves bit 5 at 1; ``ID_VALUE`` is 0x4B564102. Four compare points differ from
the base, and four edits mend them:

.. code-block:: text

   differs: R:u_ring_cdc.axi_attr[5]
   differs: R:u_ring_node.axi_attr[5]
   differs: R:u_ring_node.snapshot[0]
   differs: R:u_ring_node.snapshot[1]
   tie _48239_/B (on _11600_) to 1: mends R:u_ring_node.snapshot[0]
   INVx2_ASAP7_75t_L then NAND2x1_ASAP7_75t_L into u_ring_cdc.axi_attr[5]$_DFFE_PP_/D from _41879_ and _07907_: mends R:u_ring_cdc.axi_attr[5]
   NOR2x1_ASAP7_75t_L then INVx2_ASAP7_75t_L into u_ring_node.axi_attr[5]$_DFFE_PP_/D from _12176_ and _12064_: mends R:u_ring_node.axi_attr[5]
   NAND2x1_ASAP7_75t_L then INVx2_ASAP7_75t_L into _48244_/A1 from _11605_ and _11600_: mends R:u_ring_node.snapshot[1]

The ring node's bit 5 now takes its old next state ORed with ``_12064_``, the enable that the
register bank's reset and write share, so a reset or a write sets it and nothing clears it. The
main copy's bit 5 takes its old next state ORed with its domain reset (``_07907_`` is the
inverted output of ``u_ring_cdc.u_main_end_reset``'s last stage), so it resets to 1 and then
follows the crossing, which carries 1. ``snapshot`` is the ring node's read register, loaded from
the register read mux. ID's bit 0 term was the address decode ``_11600_`` (address not 0) in an
OA211, whose input now sits on a high tie. Bit 1 needs the same decode added, which a spare NAND2
and inverter make in front of the AO21 that forms the bit.

.. list-table::
   :header-rows: 1

   * - Edit
     - Spare cells or tie
     - Distance
   * - ``_48239_/B`` to a high tie
     - ``spare_10_tie_high``
     - 11.2 um
   * - ``u_ring_cdc.axi_attr[5]`` D through an inverter and a NAND2
     - ``spare_9_invx2_0``, ``spare_9_nand2x1_2``
     - 8.0 um
   * - ``u_ring_node.axi_attr[5]`` D through a NOR2 and an inverter
     - ``spare_10_nor2x1_4``, ``spare_10_invx2_0``
     - 10.9 um
   * - ``_48244_/A1`` through a NAND2 and an inverter
     - ``spare_10_nand2x1_2``, ``spare_10_invx2_1``
     - 11.0 um

Fifteen nets were rerouted: the six nets whose pins changed (``_07907_``, ``_11600_``,
``_11605_``, ``_12064_``, ``_12176_``, ``_41879_``), the six new spare output nets, and the tie
nets ``spare_10_tie_high``, ``spare_10_tie_low`` and ``spare_9_tie_low``, which lost the spare
inputs or gained a load. No other net's wiring changed, and no cell was added, removed, moved or
resized. Wires and vias changed on M1, V1, M2, V2, M3, V3, M4, V4 and M5, so nine masks are made
again; V5 and everything above are as in 1.1. M5 and V4 come from ``_12064_`` alone. Its guide
stopped at M4, but the detailed router, which must keep every layer to reach the ports on M5 to
M7, took M5 there.

The search checks each edit's points on every assignment of their inputs where they have at most
26, and on random values alone otherwise. The main copy's edit and the tie were checked so; the
ring node's edit and ID bit 1 have more inputs and rest on random values until the proofs below.

Checks on the ECO layout
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - router violations, antenna nets
     - 0, 0
   * - sign-off ``frozen``
     - PASS, 14 of 14 items: ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
       ``outline`` and V5 to M9 unchanged; cells added 0, removed 0, resized 0, moved 0, nets
       rerouted 15
   * - sign-off ``equiv`` against the synthesis of the patched RTL
     - PASS, every register, output and macro input
   * - ECO netlist against the patched RTL (``make check-equivalence``)
     - EQUIVALENT
   * - ECO netlist against the 1.1 netlist (``make check-equivalence-base``)
     - NOT-EQUIVALENT at exactly the data of ``u_ring_cdc.axi_attr[5]``,
       ``u_ring_node.axi_attr[5]``, ``u_ring_node.snapshot[0]`` and ``u_ring_node.snapshot[1]``,
       the points listed in ``eco/kva_engine.differs``; it fails on a list without them
   * - spare target (routed)
     - 56 modules, 2 used by the change, 54 free against 50 planned
   * - flow timing, functional mode
     - setup +20.0 ps, hold +11.2 ps, as on the base

What failed on the way
----------------------

The stage first failed twice on the spare cells' dont_touch guard (ODB-0372, then ODB-0369),
which it now lifts per edit. Holding the detailed router to M4 failed on port access (DRT-0073,
396 pins on M5 to M7 without access), so only the guides are held.

The first patched RTL fixed bit 5 as a continuous assignment beside the ``always_ff`` of the
other six bits, and the change tied the port and the read mux. The sign-off's ``rtl`` check read
that bit as a register holding its value and failed (``1 of 8598 registers' next states differ
from the RTL: ring_axi_attr``), while ``equiv`` against the synthesis passed. A second patch kept
the 1.1 registers and forced bit 5 where it is read, and ``rtl`` failed in the same way, since its
reading of the RTL sweeps the three registers that nothing reads and leaves the netlist's with
no partner. In the change as built, bit 5 is a register in both domains that resets to 1 and
that a write leaves at 1, so every register of the netlist is read and pairs with the RTL.

With that RTL the search first took an XOR2 for the ring node's bit and then an OR with the
domain reset. Both matched on the random values, where a ring write is rare, and the sign-off's
``equiv`` showed the first wrong (``1 of 8610 registers' next states differ ...:
u_ring_node.axi_attr[5]``). The search now ranks XOR last and checks each candidate on every
assignment of its inputs where it can, which refused the second.

The project's own proof is sensitive to the synthesis stages that it takes as hints. On the
second patch it found no verdict in 8 minutes with them and proved the netlist in 64 s without;
on the change as built it proved it in 40 s with them and had no verdict after 9 minutes
without. CI runs it with them, as at the partition.
