005: every port timed in every mode
===================================

The early sign-off check (``signoff run ... --early`` on each placed DEF) fails a mode in
which a port has no input or output delay, and fails a delay that no ``[[timing.port]]`` entry
of the sign-off configuration covers in that mode. The constraints now time every port in every
mode: the partition's boundary at 35% and the top's interfaces at their shares in all three
modes, and the scan ports at 40% in shift and with no outside share in functional mode and
BIST. A first try with the scan ports at 40% in functional mode too put the chain ends that
cross the die at -141 ps (``scan_in[43]`` into ``u_attn2``), a path that carries no data there.

The early check then passes ``lock``, ``placement`` (taps), ``exceptions`` and ``constrained``
at both levels. ``sdc`` fails only where the sign-off configuration gives no budget:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 0] ns as written at SS)
   fail input_delay/shift: acc_addr[0], acc_addr[1], acc_addr[2] and 464 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 3.5] ns as written at SS)

The partition's configuration needs entries for ``scan_*`` in ``func`` and ``bist`` (0% in and
out) and for its functional ports in ``shift`` (35%); the top's needs ``scan_*`` in ``func``
and ``bist`` (0%) and ``axi_*``, ``cmd_*`` and ``res_*`` in ``shift`` (35%, 55% and 45%).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - TNS (ps)
     - Worst path
   * - kva_attn
     - +21.2
     - 0
     - inside ``kva_fp8_dot32`` (``u_pass.g_token[0].u_dot``)
   * - kva_engine
     - -48.4
     - -2,647
     - ``u_merge.reciprocal[2]`` to ``u_merge.u_scale.low_product[31]``

The top's worst path moves between runs within the merge: earlier placements of other
syntheses ended at ``u_merge.u_exp.fraction3`` to ``term4`` (-26.5 ps) and at
``u_merge.u_exp.fraction_pipe`` to ``low_product`` (-102 ps).
