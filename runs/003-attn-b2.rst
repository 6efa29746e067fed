003: kva_attn at B = 2
======================

The sizing parameter went from 4 to 2, since the partition had synthesized to 123,000 to
127,000 cells at B = 4, well over the plan's 72,000 and over what one sign-off run of the kit
holds. At B = 2 synthesis gives 82,684 cells with 11,778 registers, and placement with
``PLACE_GROWTH`` at 1.02 lands on the utilization target.

.. code-block:: text

   floorplan: core 208.602 x 114.48 um for 12006.7 um2 of cells and 3362.8 um2 of macros
   scan: 11778 flops of clk in 16 chains of up to 737
   figures: stage place setup_wns_ps 37.7 setup_tns_ps 0.0 hold_wns_ps 5.2 cells 86769
            cell_area_um2 12318.6 utilization_pct 66.04 slvt_pct 17.32

Every rule of the floorplan check passes on this placement (utilization 66.04%, keep-outs, pin
edges, macro orientations, M6 as the highest signal layer, and 16 chains of at most 737 flops).
The timing is placed timing with ideal clocks; the clock tree and routing are not run yet.
