031: the 1.3 change in metal on the 1.2 layout
==============================================

Release 1.3 closes design review finding N1. ARCACHE and ARPROT are taken into seven registers
of the walker together with the read's address and held until the handshake, so an
``AXI_ATTR`` write that crosses, or a ring reset, no longer moves them under a waiting read.
``ID`` reads 0x4B564103. As in 1.2 the change is made on a routed base with spare cells alone,
and the base is now the 1.2 layout.

The base
--------

``rtl/``, ``tb/``, ``designs/`` and the layout scripts of 1.1 build the 1.1 base
(``build/kva_engine-base``), and the 1.2 stage builds the 1.2 layout on it
(``build/kva_engine-1.2``, from the sources with ``eco/1.2`` applied). ``make eco-sources``
writes both copies, ``build/eco/1.2/src`` and ``build/eco/src`` (with ``eco/1.3`` on top).
The stages are chained by ``ECO_RELEASE`` in ``flow/kva_engine.mk``: 1.3 starts from 1.2,
which starts from 1.1.

``runs/031-base-1.2.sha256`` holds the hashes of the 1.2 layout in the build of release run
030. The rebuilt 1.2 layout gives them (``make base-hashes``, which also compares the 1.1 base
and the partition with the 13 hashes of ``runs/029-base-1.1.sha256``, in CI too):

.. list-table::
   :header-rows: 1

   * - File of the 1.2 top
     - SHA-256 (first 16)
   * - ``final.odb``
     - fae3e35d539567b6
   * - ``final.def``
     - a2086327dc162aef
   * - ``final/final.v``
     - ccece5d8db23822e
   * - ``final.gds`` (dates set to zero)
     - 12e0b9cba10de75b

The thread count is part of each stage's key, so a build at another count runs every stage
again. It gives the same files: the partition and both bases were rebuilt at 6 and at 8
threads here with equal hashes.

The change
----------

``eco/1.3/kva_engine.rtl.patch`` adds ``read_attr`` to ``kva_walker``, loaded from the main
copy of ``AXI_ATTR`` on the edge that takes the read's address and reset to 0x23 with the main
domain, and drives the two ports from it. The interface gives the rule (Steps, last paragraph)
and the edges at which a crossed write and a ring reset reach the main copy (Ring).

``eco/1.3/kva_engine.edits`` lists the edits, which ``flow/eco.tcl`` makes on the 1.2
database. Two kinds were added for this release: ``connect`` moves a pin to another net, and
``spare`` takes a free cell of a given role in a named module and connects its pins. Each
register is one spare module: the AO22 is the hold mux, on the complements of the main copy
(its flop's QN) and of the register (the spare flop's QN); a NOR2 with the reset, or a NAND2
with the reset's complement, gives D; an inverter drives the port's existing buffer. The
register then holds its bit as the RTL does. ID bit 0 goes back onto its 1.1 decode net.

.. list-table::
   :header-rows: 1

   * - Module
     - Place (um)
     - Cells
     - Joins
     - Distance (um)
   * - ``spare_9``
     - 237, 110
     - ARCACHE[0]: AO22, NAND2, flop, inverter
     - the main copy's bit 0
     - 9.0
   * - ``spare_10``
     - 238, 131
     - ARCACHE[1]: AO22, NAND2, flop, NOR2 as the port's inverter (its inverters serve 1.2)
     - the main copy's bit 1
     - 19.5
   * - ``spare_8``
     - 236, 79
     - ARCACHE[2]: AO22, NOR2, flop, inverter
     - the main copy's bit 2
     - 36.5
   * - ``spare_2``
     - 205, 116
     - ARCACHE[3]: AO22, NOR2, flop, inverter
     - the main copy's bit 3
     - 31.8
   * - ``spare_18``
     - 256, 138
     - ARPROT[0]: AO22, NOR2, flop, inverter
     - the main copy's bit 4
     - 44.1
   * - ``spare_3``
     - 205, 126
     - ARPROT[1]: AO22, NAND2, flop, inverter
     - the main copy's bit 5
     - 43.8
   * - ``spare_16``
     - 262, 78
     - ARPROT[2]: AO22, NOR2, flop, inverter
     - the main copy's bit 6
     - 59.9
   * - ``spare_7``
     - 234, 51
     - two inverters, the south branch of the issue
     - the walker's issue (``net2931``)
     - 11.3
   * - ``spare_53``
     - 207, 78
     - two inverters, the west branch of the issue
     - the walker's issue
     - 38.0
   * - ``spare_17``
     - 258, 109
     - two inverters, the north branch of the issue
     - the south branch
     - 81.5
   * - ``spare_1``
     - 208, 77
     - two inverters, the reset and its complement
     - the main reset (``net4967``)
     - 26.7

Distances are from the flop (or the first cell) to the nearest cell that is not a spare on the
nets that it joins, as ``build/kva_engine/eco/changes.txt`` gives them. No cell is added,
removed, moved or resized. The seven flops keep their set and reset on the module's high tie,
since the design's registers take their reset through D, and their clocks were on ``clk`` from
placement on. They are not on a scan chain.

Two versions before this one
----------------------------

The first version kept the complement in each flop (D the complement of the next value, the
port driven from QN without an inverter). It routed with +19.2 ps of setup and +11.2 ps of hold,
and the sign-off's frozen, equiv and rtl checks passed on it, but the project's proof gave no
answer: after 1,260 s it had found no relation between the spare flops and the RTL's registers.
With the registers in the RTL's polarity and a copy of the netlist in which the seven flops carry
the RTL's names added to the proof's hints (``tools/equivalence.sh --names
eco/1.3/kva_engine.registers``), it proves them equivalent in 63 s. The hints only guide the
search, and the proof is checked without them.

The second version drove all seven registers from one inverter pair for the issue and its
complement, beside the walker. Those two nets broke the slew limit at SS
(``spare_3_ao22x1_8/A1 0.3495 ns (at most 0.32)``, 9 pins over in each mode). The issue now
goes out in three branches, each with its pair beside its registers, and the sign-off's
electrical check passes (19 of 19).

Routing and masks
-----------------

The stage reroutes the 68 nets whose pins changed and the router's neighbours of them, with an
incremental global route whose guides end at M4 and a detailed route over M1 to M7. The long
branch nets went up to M7, so the masks made again against 1.2 are M1 to M7 and V1 to V6 (13),
and against 1.1 the same 13, since 1.2's M1 to M5 and V1 to V4 lie among them. A trial that held
the detailed route to M5 (with the via access layer at M7) still had 22,460 violations after
four passes on the first ECO of the chain and was stopped, so the stage keeps M1 to M7. The
router ends with 0 violations and 0 antenna nets.

.. code-block:: text

   nets with other wiring: 68
   layers with other wires or vias: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   cells added, removed, moved or resized: 0

The sign-off's ``frozen`` check, started from the 1.2 DEF, keeps base_layers, placement,
clock_tree, ports, pins and outline, and layers V7, M8, V8 and M9 (10 of 10): cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 68.

New paths
---------

From the stage's report of the paths into and out of the seven flops
(``build/kva_engine/reports/eco.paths.txt``, the flow's SS and FF views):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup into the flops
     - Setup to the ports
     - Hold into the flops
     - Hold to the ports
   * - SS
     - +149.2 ps
     - +158.1 ps
     - +92.5 ps
     - +195.8 ps
   * - FF
     - +494.1 ps
     - +340.7 ps
     - +41.4 ps
     - +89.0 ps

No hold path needed delay, so no inverter pair was added. The top's worst routed slack in the
flow is +20.1 ps setup and +11.2 ps hold (1.2: +20.0 and +11.2).

Checks on this layout
---------------------

Equivalence with the 1.3 RTL: the project's proof passes (63 s), and the sign-off's ``equiv``
6 of 6 and ``rtl`` 7 of 7. Against the 1.2 netlist (``make check-equivalence-base``) the proof
finds the two different at exactly the eight points of ``eco/1.3/kva_engine.differs`` (the seven
attribute ports and ``u_ring_node.snapshot[0]``, the ID bit), and the check fails on a list
without them. The sign-off's timing, electrical, clocks, routing, macros, grid, placement,
structure and crossings passed on it. Scan shifts through all 72 chains (56,299 flops, as in
1.2), BIST finds a stuck bit in each of the 37 macros, and the four-state run of the routed
netlists (``make check-four-state-gate``) sees no control output unknown after reset, ARCACHE
and ARPROT among them, and fails on an unknown ``cmd_tvalid``.

The spare reserve
-----------------

The routed target check counts 45 free modules of 56 against the 50 planned, and 1,246
registers round the read-address logic now lie farther than 40 um from a free module (farthest
68.1 um). Every attribute register takes the one flop of a module, so no fix of this kind keeps
50 free. The miss is listed in ``signoff/pending``.
