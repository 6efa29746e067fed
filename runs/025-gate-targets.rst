025: target check of the partition's clock gates
================================================

The clock report (``flow/clock_report.tcl``) now walks from each clock gate's output through
buffers and inverters to the sinks behind it, lists the gated and the ungated registers as
groups of their own, and gives for each memory clock pin its gate, the buffers between and
their distance. ``scripts/check_targets.py clocks`` holds these to the plan's Clock gates
section. Both ran on the routed partition of commit 7dca966 (``make -f flow/flow.mk
LEVEL=kva_attn clock-report``, one session a corner, then ``make check-targets``); the
partition's final DEF of the clean rebuild in the release run is the same file.

.. code-block:: text

   group                              sinks    least     mean     most   spread   (corner ss, ps)
   clk kva_attn                       11929    238.7    246.4    261.5     22.8
   clk kva_attn gated registers        2684    240.4    248.4    260.4     20.0
   clk kva_attn memories                  8    255.3    261.7    267.5     12.2
   clk kva_attn ungated registers      9245    238.7    245.8    261.5     22.8
   clock gates: 38, with 2692 sinks behind them, 11 of them memory clock pins

   PASS kva_attn-targets-gating: 38 clock gates (plan 38), clocking 2684 of 11929 registers, 22.5%, at least 20%
   PASS kva_attn-targets-memory_gates: 0 faults among 11 memory clock pins, each to have a gate of its own with at most 1 buffer between, within 5 um (farthest 2.4 um)
     ss: memory clock pins 255.3 to 267.5 ps, registers 238.7 to 261.5 ps
     tt: memory clock pins 190.4 to 202.4 ps, registers 177.6 to 200.9 ps
     ff: memory clock pins 154.1 to 165.6 ps, registers 141.7 to 167.1 ps
   OPEN kva_attn-targets-gated_skew: gated and ungated registers' clock arrivals at most 25.4 ps apart (ss 21.7, tt 23.3, ff 25.4 ps), limit 25 ps (listed in signoff/pending)
   SKIP kva_engine-targets-gating: the plan gates no clock at this level (Clock gates), so there is nothing to hold

The gated-skew target misses by 0.4 ps at FF: the earliest gated register's clock (141.7 ps)
against the latest ungated one (167.1 ps). The ungated registers alone spread 21.4 ps there,
and the whole register tree 25.4 ps; the tree builder's bound is the same 25 ps. The sign-off's
clocks check, which holds the registers' skew to its own bound, passes on this layout (run 023).
The miss stands in ``signoff/pending``. The memories' clock pins arrive up to 6 ps after the
latest register at SS and at TT, and within the registers' range at FF; the plan gives them
no bound beyond the timing of every path into and out of them, which the sign-off passes.

The check was seen to fail on a bad report (``make check-targets-cases``, in CI): 37 gates, 100
gated registers, a memory pin behind three buffers, one 12 um from its gate, two memory pins on
one gate, one pin behind no gate and gated registers 40 ps early at SS each fail, as does a
missing report.
