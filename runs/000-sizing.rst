Sizing of the partition
=======================

The plan sizes the partition at 72,000 cells, with ``kva_pkg::PASS_TOKENS`` (B) planned at 4
and accepted from 2 to 4. We synthesized ``kva_attn`` at each B with the project's synthesis
script, the func constraints and LVT and RVT cells at SS, registers kept under their RTL names.

.. list-table::
   :header-rows: 1

   * - B
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated setup miss at 851 ps
   * - 4
     - 123,120
     - 16,757
     - 19,913
     - 75 ps
   * - 3
     - 106,488
     - 14,764
     - 17,660
     - 37 ps
   * - 2
     - 82,684
     - 11,778
     - 14,375
     - 1 ps

The B = 4 count comes from the synthesis of run 001-attn-first-place (commit 3a08f49), the
B = 3 and B = 2 counts from trial runs of the same script on the RTL of commit 36b1760 with only
the package changed. Every B keeps the same
fixed part (fill, value pass with its four FP32 lanes, softmax, readout and control), and each
token of a pass adds one exact 32-product dot product, its rotation and its score sums, about
20,000 cells.

B = 2 comes nearest to 72,000 cells, and also stays under the size that the sign-off fits on one
machine at this kit (about 110,000 cells a level), which B = 4 does not. We set B = 2. The
engine then scores B/32 = 1/16 token a cycle, and the throughput goal is taken against that
figure. No function was added or removed to reach a size.
