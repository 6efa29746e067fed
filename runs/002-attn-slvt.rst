002: SLVT in repair
===================

Repair was given the SLVT cells next to LVT and RVT, with a cap that returns the SLVT cells
with the most slack to LVT past 25% of the cells. Synthesis still maps to LVT and RVT alone.
The netlist was a new synthesis of newer RTL (123,120 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - 001
     - 002
   * - setup WNS at SS (ps)
     - -42.9
     - +19.6
   * - setup TNS (ps)
     - -28,366
     - 0
   * - SLVT share of cells
     - 0%
     - 16.0%
   * - cell area (um2)
     - 19,161
     - 19,006
   * - utilization
     - 67.3%
     - 63.1%

The cap was not reached, so no cell went back. The worst path is now inside ``kva_sincos``
(``u_pass.g_unit[1].u_sincos.u3[2]`` onwards, +19.6 ps). Hold at FF before the clock tree
reads +5.3 ps with ideal clocks, which says little until the tree is built.

Utilization fell under the target, since the growth of 7% planned from run 001 came out at 2%
on this netlist. ``PLACE_GROWTH`` is now 1.02.
