012: the partition's grid over its register files, and the rebuilt levels
=========================================================================

Run 011 left the partition with a static drop of 2.07% on VDD and 2.05% on VSS against its
0.5% share, worst at the three accumulator register files in the outer corner:

.. code-block:: text

   fail drop/VDD: 2.0681 % (at most 0.5), 14.5 mV at u_value.u_accumulator.u_macro1 (3.58, 74.976)
   fail drop/VSS: 2.0514 % (at most 0.5), 14.4 mV at u_value.u_accumulator.u_macro0 (3.58, 56.4)

Only 74 of 351,574 supply pins dropped more than 0.5%, so the grid was short in a few places and
not overall. Each fakeregfile_32x46 draws about 8 mW in the workload through an outline 6.08 um
wide, where one or two of the core's M5 straps crossed its eleven M4 supply bars, one V4 cut a
crossing. The next worst were the memories' clock buffers beside the macros, which sat up to
2.7 um from an M5 strap and fed their rails through single via stacks from M2 to M5.

We estimated the drop of grid variants on the routed partition of run 011 in OpenROAD's
analyze_power_grid, with the sign-off's layer resistances, its per-instance powers and the M6
pins as the sources (the estimate gave 15.2 mV where the sign-off gave 14.5 mV). The register
files then got a grid of their own, M5 straps of 0.216 um at a 0.648 um pitch joined to their
M4 bars and to the M6 pins, and the core's M5 straps went from a 5.4 um to a 2.7 um pitch.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop (estimate)
     - Worst place
   * - run 011
     - 2.17%
     - accumulator register files
   * - register file straps, core M5 at 5.4 um
     - 0.99%
     - memory clock buffer at (8.1, 64.5)
   * - register file straps, core M5 at 3.24 um
     - 0.71%
     - memory clock buffer at (8.1, 64.5)
   * - register file straps, core M5 at 2.7 um (kept)
     - 0.37%
     - memory clock buffer at (8.1, 64.5)

In the same commit range the top's RTL assertions were held off by ``rst_n`` as well as by the
registered reset (commit efce498), since from a random start the registered reset is low at
the first edge. Only assertions changed, so the top's synthesized netlist stayed the same.

Both levels were then rebuilt with ``make -j2 kva_engine-final`` at commit 8c85af4, in 14
minutes on 8 threads a level. The partition reran from its power grid and the top from its
floorplan, since the partition's views changed.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing)
     - kva_attn, run 010
     - kva_attn, run 012
     - kva_engine, run 010
     - kva_engine, run 012
   * - setup WNS at SS (ps)
     - +18.9
     - +11.4
     - +7.3
     - +9.1
   * - hold WNS at FF (ps)
     - +13.4
     - +12.5
     - +11.1
     - +13.3
   * - global route overflow (tracks)
     - 6
     - 4
     - 42
     - 45
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - cells
     - 90,336
     - 90,183
     - 53,799
     - 54,003
   * - SLVT share
     - 12.9%
     - 16.2%
     - 10.6%
     - 9.7%

The whole sign-off of this partition (run 013) measured the drop at 0.33% on VDD and 0.34% on
VSS, and its gate-level simulation passed from every start.

On the same routed levels, the project's own checks gave these results:

* flat timing across both levels (``make flat-timing-run``, both final netlists with their
  extracted parasitics, the partition's read with ``-path`` for each of the four copies) has
  no negative slack in any mode at SS or FF. The worst setup is +11.4 ps at SS inside
  ``u_attn1``, and the worst hold is +2.0 ps at FF, from ``axi_rdata`` into the fetch unit.
  Through the partition pins, the broadcast, fill, accumulator and step paths have at least
  +52.6 ps of setup at SS and +33.6 ps of hold at FF;
* the target check (``make check-targets-routed``) gives SLVT shares of 16.17% and 9.71%,
  partition utilization 67.56%, channels of at most 7.85 um, every pin on its planned edge and
  every macro in its planned orientation;
* the gate-level runs (``tools/gate_sim.sh``) shift every one of the 72 chains at its stitched
  length and polarity, and the March C- run ends in 2,655 cycles with done and pass read over
  the ring on both routed levels. A stuck bit in any one of the 37 macros shows under that
  macro's index, and each broken netlist or wrong index fails;
* the equivalence of each level's final netlist with its RTL passes with scan enable and test
  mode held at 0 and synthesis's stages as hints (both levels and the failing self-test on a
  changed partition gate took 2 minutes 13 seconds together).

The random-start gate-level runs of the project's own scripts were not run (they start from X
after the bench's reset), and the grid estimate is not a sign-off figure.
