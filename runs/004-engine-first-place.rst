004: first placement of kva_engine
==================================

The top was synthesized with the four partitions as black boxes (53,679 cells, 10,513
registers) and placed around the abstract of run 003's partition. The die comes out at
498.24 x 249.12 um, exactly 2:1, with a spine of 69.9 um, margins of 4.5 and 5 um and channel
arms of 8 um. The top's cells and macros fill 61% of the spine and channel.

.. code-block:: text

   figures: stage place setup_wns_ps -26.5 setup_tns_ps -511.8 hold_wns_ps -1.6 cells 61795
            cell_area_um2 9146.2 slvt_pct 18.45

Placed setup is within the 5% target (-43 ps). The worst paths are all in the merge:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_merge.u_exp.fraction3[4]``
     - ``u_merge.u_exp.term4[11]``
     - -26.5
   * - ``acc_valid[0]``
     - ``u_merge.g_weigh[3].u_weigh.high_product[31]``
     - -16.0
   * - ``u_merge.lane[0]``
     - ``u_merge.g_weigh[3].u_weigh.low_product[23]``
     - -14.3

The scan chains fail their limit. The top holds 10,286 flops on ``clk`` and 205 on
``ring_clk``; with the ring domain on a chain of its own, seven chains of the main domain take
1,470 flops each, over the limit of 1,250. The chains are stitched all the same so that timing
can be judged, and the floorplan check lists the miss:

.. code-block:: text

   FAIL chains: 8 of 8 chains traced, 10491 of 10491 scan flops on them, longest 1470, limit 1250

Most of the top's registers sit in the merge (3,284), the fetch unit (3,250) and the command
decoder (1,720), where the plan had estimated about 7,400 in all. Seven chains hold 8,750
flops of the main domain at most, so the top needs about 1,540 fewer registers, or the scan
plan another chain.

The utilization figure of the top counts the partitions and is not held to a target.
