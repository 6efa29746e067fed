001: first placement of kva_attn
================================

The first full-size netlist of the partition (127,086 cells, 16,757 registers) was placed with
repair on LVT and RVT alone. Placed timing at SS, with the SDFH scan flops, the clock gates,
5% OCV and 25 ps of uncertainty, ended at the edge of the target.

.. code-block:: text

   figures: stage place setup_wns_ps -42.9 setup_tns_ps -28366.2 hold_wns_ps -3.0
            cells 136343 cell_area_um2 19161.0 utilization_pct 67.34 slvt_pct 0.00

The worst paths were all register to register inside the partition:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Module
   * - ``operand_basis[65]``
     - ``u_pass.g_token[3].u_dot.partial[32]``
     - -42.9
     - ``kva_fp8_dot32``, first stage
   * - ``u_pass.g_unit[1].u_sincos.u1[2]``
     - ``u_pass.g_unit[1].u_sincos.cos_h2[11]``
     - -42.8
     - ``kva_sincos``
   * - ``bcast_valid_in``
     - ``u_pass.g_unit[0].u_phase.low_product[29]``
     - -41.8
     - ``kva_attn_phase``

The first stage of ``kva_fp8_dot32`` runs 21 cells deep, of which nine are full adders at 40 to
65 ps each, and the operand register first drives about 30 pins through two buffers. The
phase path starts at the broadcast valid flag, which fans out to every phase product.

Utilization came out 1.3 points over the target, because placement grew the cells by 7% where
the floorplan had planned 4%. The check of the floorplan failed on that alone.

.. code-block:: text

   FAIL utilization: 67.34% of the core (cells, taps and macros), target 66% +/- 1

What followed: repair may take SLVT, up to a quarter of the cells (run 002), and
``PLACE_GROWTH`` follows the growth measured here.
