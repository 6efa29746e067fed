034: bounds at the ports and registers, read from the RTL and measured
=======================================================================

The interface chapter, the integration notes and the specification held three statements that
the RTL of commit ce80306 does not keep, and left open several outcomes at the command port, the
ring and the registers. Only the documents changed. Every number they now give was derived from
the RTL and then measured in simulation in the build folder, on copies of the benches with
probes added. The RTL and the benches in the repository are as they were.

False statements
----------------

The interface chapter (Steps) and the integration notes (AXI4 read master) said that
``axi_rready`` stays low for at most 4 cycles while a partition drains a beat. The fetch unit's
``axi_rready`` is a register that is high only while all four holding registers are free and
that falls in the cycle after every beat taken (``kva_fetch.sv`` lines 209 to 216). The holding
register frees when its fourth quarter is sent (lines 114 to 121), and a header beat goes first
when the burst's previous burst has just ended (lines 163 to 167). Each send needs the
partition's ``fill_ready``, which is low in the cycle after every planned coefficient or code
read (``kva_attn.sv`` line 377). The loader plans one coefficient read a cycle, B after each
pass start (``kva_attn_stationary.sv`` lines 106 to 135 and 204). A set's last read is planned
at least 14 cycles before the pass start that takes the set, since ``step_ready`` waits for the
read pipeline to drain (line 205) and then crosses the broadcast pipeline (the lengths run shows
14). The value pass plans a code read on every eighth word (``kva_attn_value.sv`` line 272), so
two code reads are at least 8 cycles apart. After a beat taken in cycle t, ``axi_rready`` is
therefore low for 3 + L cycles, or 4 + L with a pending header, where L is the number of
``fill_ready`` low cycles among the first 3 + L (4 + L) cycles from t on. With at most B
coefficient reads and code reads 8 apart among them, L is 3, 5 and 6 with a header at B = 2, 3
and 4, and 3, 4 and 6 inside a burst.

.. list-table::
   :header-rows: 1

   * - B
     - Before
     - Bound after every beat
     - Bound inside a burst
     - ooo, seeds 1 to 8
     - Stress runs
     - Fetch unit alone
   * - 2
     - 4
     - 7
     - 6
     - 6
     - 6 (290 runs)
     - 7
   * - 3
     - 4
     - 9
     - 7
     - 7
     - 9 (42 runs)
     - 9
   * - 4
     - 4
     - 10
     - 9
     - 9
     - 10 (42 runs)
     - 10

The ooo column is the top bench's own figure, at each B with cases written by the model at that
B. The stress runs are the workload case in a copy of the bench with interleaved read data of
all four IDs and a read latency drawn from 1 to N cycles, N from 5 to 400, and a probe that
traces the owning partition's fill port through each low run (H header sent, Q quarter sent, c
and v held by a coefficient or code read). 400 more ooo seeds at B = 2 also stayed at 6. The
fetch unit alone ran every ``fill_ready`` pattern of 13 cycles that a partition can make (code
reads 8 apart, at most B coefficient reads), once inside a burst and once with the header
pending. The longest runs at B = 4, 3 and 2, the ooo run at B = 4 and the fetch unit alone:

.. code-block:: text

   PROBE 10 cycles low with data offered: 1 runs, e.g. 10 offered, header 1: vccccHQQvQQQ
   PROBE 9 cycles low with data offered: 1 runs, e.g. 9 offered, header 1: vHQQQcccvQQ
   PROBE 6 cycles low with data offered: 3 runs, e.g. 6 offered, header 1: HQQccQQQ
   ooo: 1000 read beats, 411 of them inside another ID's burst; longest axi_rready low with data offered 9 cycles
   FETCH B = 2 header pending 1: longest axi_rready low with data offered 7 cycles, fill_ready low pattern 0000000000111 (bit 0 = the beat's cycle)
   FETCH B = 4 header pending 1: longest axi_rready low with data offered 10 cycles, fill_ready low pattern 0000100011111 (bit 0 = the beat's cycle)

At B = 2 no run reached 7, since that needs a pending header, a code read and the two
coefficient reads of a pass start in the same 7 cycles, and at B = 2 the value side is busy in
half of the cycles only. Each part was seen at B = 2 (vcc inside a burst, HQQcc with a header),
and the B = 3 run shows the three together. The documents give the derived bounds.

The interface chapter (Ring) said that a cut frame is forwarded as it arrived. The node
decrements byte 0 of every frame as it leaves (``kva_ring_node.sv`` lines 144 to 152) and
replaces byte 2 of a read whose first five bytes arrived whole (lines 128 to 142), before the
missing sixth byte can be seen. The specification (Clocks) said that ``ring_clk`` has no timed
path to ``clk``, while the constraints bound every crossing by one main period
(``constraints/kva_engine.ports.sdc`` lines 88 to 95).

Outcomes now given
------------------

.. list-table::
   :header-rows: 1

   * - Outcome
     - From the RTL
     - Measured
   * - ring cycle from which the node counts frames after ``ring_rst_n`` rises
     - 4, the node's first edge out of reset (``kva_reset_sync.sv``, ``kva_ring_node.sv`` lines
       39 to 41 and 92 to 106)
     - 4. A stream across the release is framed from cycle 4, its frames of cycles 4, 10 and 16
       are dropped, and the first byte out is that of cycle 22
   * - write of ``CONTROL`` or ``AXI_ATTR`` to the main domain
     - third ``clk`` edge after the ring edge that follows the write, fourth when the first
       stage resolves late (``kva_ring_cdc.sv`` lines 96 to 124 and 167 to 183)
     - 3 to 4 edges, 134 to 157 requests and 443 to 489 writes a seed
   * - status change or error event to ``STATUS``, ``ERRORS`` and the BIST registers
     - 9 ring cycles. The report handshake misses the change once, and each of its later
       requests rises 1.7 to 2.7 ns after a ring edge, so only the first capture can resolve
       late (``kva_ring_cdc.sv`` lines 135 to 164, ``kva_cdc_handshake.sv``)
     - 3 to 9 ring edges, about 300 of each a seed
   * - status again after either reset
     - ring cycle 5, or 6 when a first stage resolves late (``kva_ring_cdc.sv`` lines 64 to 93)
     - 5 to 6 after ``ring_rst_n`` alone and after ``rst_n`` alone
   * - ``CONTROL.bist_start`` clear after the answer
     - third or fourth ring edge (``kva_ring_cdc.sv`` lines 201 to 207, ``kva_ring_node.sv``
       lines 197 to 204)
     - 3 to 4 edges
   * - ``bist_done`` and ``bist_pass`` in ring reset
     - 0 from the second edge with ``ring_rst_n`` low, a synchronous reset behind the registered
       reset (``kva_ring_node.sv`` lines 221 to 236, ``kva_reset_sync.sv``)
     - random before, 0 after the second edge, on 12 random starts and in mid-run (see below)
   * - a write's edge, a frame in the quiet window
     - edge after the sixth byte (``kva_ring_node.sv`` line 178), whole frame dropped (lines 88
       to 119)
     - SCRATCH written one edge after its sixth byte, a frame of cycle 16 neither forwarded nor
       written, one of cycle 17 taken

The crossing figures come from a copy of the crossing unit bench in which each synchronizer's
first stage resolves late, with a chance of one half, when its input changed within 100 ps
before the edge. They ran on four seeds, and only reset pulses of at least four cycles of their
own clock were counted:

.. code-block:: text

   PROBE control request to main: 3 to 4 clk edges after the ring edge that raises the request (157)
   PROBE status change to ring register: 3 to 9 ring edges after the clk edge (303)
   PROBE error event to ring register: 3 to 9 ring edges after the clk edge that takes it (300)
   PROBE bist_start clear: 3 to 4 ring edges after the main answer's clk edge (153)
   PROBE first report after ring_rst_n alone rises: ring cycle 5 to 6 (30)

The other outcomes (an illegal header without ``cmd_tlast``, a third RUN, loads that wait with
``cmd_tready`` low, ERRORS at a clearing write, error events lost to ``rst_n``, reads held until
``AXI_ATTR`` crosses, a BIST request while BIST runs) were read from ``kva_cmd.sv`` (lines 182,
206 to 208, 284 to 333, 498 to 533), ``kva_ring_node.sv`` (238 to 261), ``kva_ring_cdc.sv`` (126
to 146), ``kva_walker.sv`` (80 and 81) and ``kva_bist_ctrl.sv`` (76 to 85), and no bench was
written for them.

What ran and what did not
-------------------------

All twelve top bench runs pass at B = 2, and the ooo run passes at B = 3 and 4. The ring node
and crossing benches of ``tests/unit/infra/run.sh`` miss on this RTL, because both still expect
``AXI_ATTR`` to reset to 0x03 and to keep a written bit 5. Their copies with 0x23 and bit 5 set
pass, and the measurements above used those copies. With ``ring_rst_n`` low from time zero the
simulator leaves the synchronizer's asynchronous clear untriggered until the first edge, so
``bist_done`` and ``bist_pass`` clear at the third edge there. Once ``ring_rst_n`` falls they
clear at the second edge, as they do behind a level-sensitive clear in silicon. No synthesis,
layout, sign-off, lockstep or gate-level run was made. The crossing bounds hold for the clocks
at 851 ps and 4 ns, and the late resolution is a model, not a measured synchronizer.
