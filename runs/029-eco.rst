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

.. code-block:: text

   differs: O:axi_arprot[1]
   differs: R:u_ring_node.snapshot[0]
   differs: R:u_ring_node.snapshot[1]
   differs: R:u_ring_node.snapshot[5]
   tie _48259_/B1 (on _00110_) to 0: mends R:u_ring_node.snapshot[5]
   tie rebuffer2772/A (on net2772) to 1: mends O:axi_arprot[1]
   tie _48239_/B (on _11600_) to 1: mends R:u_ring_node.snapshot[0]
   NAND2x1_ASAP7_75t_L then INVx2_ASAP7_75t_L into _48244_/A1 from _11605_ and _11600_: mends R:u_ring_node.snapshot[1]

``snapshot`` is the ring node's read register, loaded from the register read mux. Bit 5 of the
mux took ``AXI_ATTR`` bit 5 through an OA222 whose input now sits on a low tie, so it reads 1.
ID's bit 0 term was the address decode ``_11600_`` (address not 0) in an OA211, whose input now
sits on a high tie. Bit 1 needs the same decode added, which a spare NAND2 and inverter make in
front of the AO21 that forms the bit. ARPROT[1] leaves the main domain's copy through an inverter
and two buffers, and the first buffer's input now sits on a high tie, so the port is 1 from
power-up on.

.. list-table::
   :header-rows: 1

   * - Edit
     - Spare module
     - Distance
   * - ``_48259_/B1`` to a low tie
     - ``spare_10_tie_low``
     - 9.3 um
   * - ``rebuffer2772/A`` to a high tie
     - ``spare_9_tie_high``
     - 8.5 um
   * - ``_48239_/B`` to a high tie
     - ``spare_10_tie_high``
     - 11.2 um
   * - ``_48244_/A1`` from ``spare_10_nand2x1_2`` and ``spare_10_invx2_0``
     - ``spare_10``
     - 11.0 um

Nine nets were rerouted: ``_00110_``, ``_11600_``, ``_11605_``, ``net2772``, the two new nets
``eco_spare_10_nand2x1_2`` and ``eco_spare_10_invx2_0``, and the ties ``spare_10_tie_low``,
``spare_10_tie_high`` and ``spare_9_tie_high``. No other net's wiring changed, and no cell was
added, removed, moved or resized. The wires and vias changed on M1, V1, M2, V2, M3, V3, M4, V4
and M5, so nine masks are made again; V5 and everything above are as in 1.1. M5 and V4 come from
one vertical run of ``spare_10_tie_low`` to ``_48259_``. Its guide stopped at M4, but the
detailed router, which must keep every layer to reach the ports on M5 to M7, took M5 there.

Three registers are left with nothing functional to feed: ``AXI_ATTR`` bit 5 in the ring node,
its copy in the main domain and the crossing's held bit 5. They stay on their scan chains, and
the patched RTL keeps them with their 1.1 behaviour, so every register still pairs with the RTL.
``axi_arprot[1]`` is now a constant output and is listed under the sign-off's ``[[allow]]``.

Checks on the ECO layout
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - router violations, antenna nets
     - 0, 0
   * - sign-off ``frozen`` (``--only frozen``)
     - PASS, 14 of 14 items: ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
       ``outline`` and V5 to M9 unchanged; cells added 0, removed 0, resized 0, moved 0, nets
       rerouted 9
   * - ECO netlist against the 1.1 netlist (``make check-equivalence-base``)
     - NOT-EQUIVALENT at exactly ``axi_arprot[1]`` and the data of ``u_ring_node.snapshot[0]``,
       ``[1]`` and ``[5]``, the points listed in ``eco/kva_engine.differs``; it fails on a list
       without them
   * - spare target (routed)
     - 56 modules, 1 used by the change, 55 free against 50 planned, farthest register 31.0 um
       from a free module
   * - flow timing, functional mode
     - setup +20.0 ps, hold +11.2 ps, as on the base

The first try of the stage failed twice on the spare cells' dont_touch guard (ODB-0372, then
ODB-0369), which the stage now lifts per edit. Holding the detailed router to M4 failed on port
access (DRT-0073, 396 pins on M5 to M7 without access), so only the guides are held.

A first 1.2 RTL fixed bit 5 as a continuous assignment beside the ``always_ff`` of the other six
bits. The sign-off's ``rtl`` check then read bit 5 as a register that holds its value, and failed
on it (``1 of 8598 registers' next states differ from the RTL: ring_axi_attr``), while ``equiv``
against that RTL's synthesis passed. The patch now keeps the 1.1 registers and forces bit 5 where
it is read: in the ring's read mux and at the port, as the metal change does.

Not run here: the sign-off's other checks and the gate-level benches, which the release run
(030) runs on this layout.
