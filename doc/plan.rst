==============================
Specification of sunstone-kva
==============================

sunstone-kva computes one decode step of attention for one KV head. The top walks a page
table, reads 32-token KV pages over a 512-bit AXI4 read port and deals them round robin to
four copies of one hardened attention partition. Every cycle of a pass the top reads one
column of the head's 32x128 FP8 key basis and the matching BF16 query element, and broadcasts
both to the four partitions in lockstep. Each partition expands the keys of its B stationary
tokens from their 32 low-rank coefficients, applies the rotary embedding, scores the tokens,
runs online softmax and accumulates the FP4 values in FP32. When the step's last pass is
accumulated, the top merges the four partial results and sends 128 BF16 outputs on a 128-bit
AXI4-Stream.

The engine runs at 1.175 GHz (851 ps) at the ASAP7 SS corner and scores B/32 tokens a cycle,
with B planned at 4. Commands and queries arrive on a 256-bit AXI4-Stream, and a byte-wide
register ring carries configuration, status and memory BIST. The accelerator carries eight
such engines. What is seen at the ports and in the registers is specified in the interface
chapter, and this document refers to it rather than repeating its tables.

Levels and names
================

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level (module and sign-off name)
     - ``kva_engine``
   * - Partition (module and sign-off name)
     - ``kva_attn``, placed as ``u_attn0`` (NW), ``u_attn1`` (SW), ``u_attn2`` (NE) and
       ``u_attn3`` (SE)
   * - Sizing parameter
     - ``kva_pkg::PASS_TOKENS`` (B), planned 4, accepted from 2 to 4
   * - Main clock
     - ``clk``, 851 ps in ``func`` and ``bist``
   * - Ring clock
     - ``ring_clk``, 4 ns, asynchronous to ``clk``
   * - Resets
     - ``rst_n`` (main domain and the AXI interface reset), ``ring_rst_n`` (ring domain)
   * - Wrappers
     - ``kva_sram_*`` for every SRAM, ``kva_clock_gate``, ``kva_sync`` and ``kva_reset_sync``

The engine has three modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``test_mode``, ``scan_en``
     - What runs
   * - ``func``
     - ``clk`` 851 ps, ``ring_clk`` 4 ns
     - 0, 0
     - decode steps, with every BIST collar in place
   * - ``bist``
     - ``clk`` 851 ps, ``ring_clk`` 4 ns
     - 0, 0
     - March C- over all 37 macros at the main clock
   * - ``shift``
     - both at 10 ns
     - 1, 1
     - scan shift through 72 chains

Every flip-flop outside the reset synchronizers has a synchronous reset or none, because the
kit's scan flops have no asynchronous reset. SRAMs, clock gates and synchronizers appear only
inside their wrappers, so the layout scripts find them by master name.

Block diagram
=============

Data moves through the engine in the order of the table. The first three rows and the last
are in the top, the others are in each partition.

.. list-table::
   :header-rows: 1

   * - Stage
     - Input
     - Output
   * - Command decoder
     - ``cmd_*`` beats
     - writes to the basis, query and page-table memories, accepted steps
   * - Walker and fetch
     - page-table entries, ``axi_r*`` beats
     - ``axi_ar*`` bursts, 128-bit fill beats to the partition that owns each page
   * - Broadcast sequencer
     - ``step_ready`` of all four partitions
     - one basis column, query element and frequency a cycle to all four partitions
   * - Fill receiver
     - fill beats
     - coefficient rows and code rows in the partition's page memories
   * - Key expansion
     - B x 32 stationary coefficients, broadcast column
     - B key elements k[j] in FP32 a cycle
   * - Rotation and score
     - key pairs, rotary frequency, query pair
     - B scores at the end of each pass
   * - Softmax
     - B scores
     - m, l, alpha and B weights p in a batch buffer
   * - Value pass
     - batch, code rows
     - the 128 FP32 accumulators
   * - Merge
     - m, l, empty flag and accumulators of the four partitions
     - 16 result beats on ``res_*``

Top-level units
===============

The top's own logic is about 30,000 cells (estimate) and sits in the vertical spine between
the partitions.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Place in the spine
   * - Command decoder (``kva_cmd``)
     - takes commands in order, checks framing and RUN fields, keeps the loaded marks and the
       512 page-entry valid marks, holds one running and one accepted step, gives each partition
       its page count at RUN, and reports idle to the BIST controller
     - south end, beside the command pins
   * - Stores (``kva_store``)
     - basis, query and frequency memory, and the two page-table memories, with their BIST
       collars
     - basis and query memories at the centre, page tables at the south end
   * - Walker (``kva_walker``)
     - walks the pages of the running and accepted steps, looks up each page's entry, and
       issues its coefficient and value bursts when the partition has a free slot of that kind,
       with ARCACHE and ARPROT taken from ``AXI_ATTR`` together with the address
     - south end, beside the AXI pins
   * - Fetch (``kva_fetch``)
     - steers each R beat by RID into one of four 512-bit holding registers and sends each
       burst to its partition as a header beat and fill beats
     - south end, beside the AXI pins
   * - Broadcast sequencer (``kva_bcast``)
     - applies the pass start rule, drives the column order and flags, and fits loads of the
       basis and query memories between passes
     - centre, beside the basis and query memories
   * - Merge (``kva_merge``)
     - reads out the partitions, combines them and drives the result stream
     - centre, beside the channel's east arm
   * - Ring node (``kva_ring_node``) and crossings (``kva_ring_cdc``)
     - frame handling, registers, and the handshakes between the ring and main domains
     - beside the channel's west arm
   * - BIST controller (``kva_bist_ctrl``)
     - March C- over all 37 collars in lockstep
     - beside the channel's west arm
   * - Reset synchronizers (``kva_reset_sync``)
     - one for each reset in each domain, and a registered ``rst`` for each partition
     - south end, with each partition's ``rst`` register near its inner corner

Partition units and pipeline
============================

A partition is about 72,000 cells (estimate). Every partition port is registered on both
sides of the boundary, so no path inside the partition depends on the top's timing.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - Fill receiver
     - takes headers, writes coefficient rows to the 64x256 memory at slot x 32 + token, keeps
       each scale beat in a register and writes code rows with their scale byte to the four
       256x34 memories at slot x 128 + 4 x token + row, and records per slot the token count,
       first position and which tokens have their codes written
   * - Stationary coefficients
     - holds the active B x 256 bits for the whole pass, loads the next B tokens from the
       coefficient memory during the pass, and swaps at ``bcast_first``
   * - Key expansion
     - B ``kva_fp8_dot32`` units, each an exact 32-term FP8 dot product rounded once to FP32
   * - Rotary phase
     - pos x f[i] modulo 2^32 for each token, and cosine and sine from ``kva_sincos``
   * - Rotation and score
     - rotates the pair (k[i], k[i+64]), multiplies by (q[i], q[i+64]) and adds into four
       interleaved partial sums
   * - Softmax
     - one pipelined ``kva_exp``, the running m and l, the empty flag and two batch buffers
   * - Value pass
     - decodes FP4 codes with their scale and updates the accumulators, 4 FP32 lanes a cycle
   * - Step control and readout
     - step queue, ``step_ready``, slot-free pulses, ``step_done``, the readout registers and
       the accumulator readout
   * - BIST collars
     - one mux a macro input and a comparator on each capture register

The broadcast and score pipeline of one pass is below, counted in cycles from the address of
the pass's first column. The first five rows are fixed by the broadcast timing. The later cycles
follow from the package latencies (``LAT_DOT`` 3, ``LAT_MUL`` 2, ``LAT_ADD`` 3, ``LAT_SINCOS``
6, ``LAT_EXP`` 12), so they are estimates that the RTL may move by a cycle or two.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - the top loads the basis address (slot x 128 + column) and the query memory address
   * - 1
     - the basis and query memories sample the address
   * - 2
     - registers beside the macros capture the read data (240 ps after edge 1)
   * - 3
     - the ``bcast_*`` input registers of all four partitions load, over 40 to 75 um of wire
   * - 4
     - the operand registers beside the multipliers load
   * - 7
     - k[0] of the B tokens leaves the dot products
   * - 8
     - k[64] follows, since column 64 is broadcast one cycle after column 0
   * - about 12
     - cosine and sine of pair 0 are ready (phase product, then ``kva_sincos``)
   * - about 17
     - the rotated pair is ready (a product and an add)
   * - about 22
     - the query product t of pair 0 is ready
   * - about 25
     - t is in partial sum ps[0]
   * - 127
     - the address of column 127, the last of the pass
   * - 128
     - the next pass's first column, when every partition shows ``step_ready``
   * - about 151
     - the last pair's term is in ps[3]
   * - about 157
     - the score s = (ps0 + ps1) + (ps2 + ps3) of each token
   * - about 177
     - alpha and the B weights p leave the exponential unit, one a cycle
   * - about 180
     - the batch's value pass starts and runs 32 B cycles

A pair arrives every two cycles and goes to ps[i mod 4], so each partial sum receives a term
every 8 cycles, well beyond the adder's 3 cycles. No FP32 adder therefore sits in a
one-cycle loop. The value pass reads each accumulator word, updates it and writes it back in
about 12 cycles, which is shorter than the 32 cycles between two visits of one word. A word is
therefore never read before its last write.

Note that at B = 4 a value pass takes 128 cycles, exactly one score pass. The value side is
then busy every cycle, and the two batch buffers absorb at most one pass of delay between the
two sides. At B = 2 the value side is busy half the time.

Steps and passes
================

Schedule
--------

Commands load a basis, a query, the frequency table and page-table entries, then RUN starts a
step. One step runs and one more may be accepted behind it, so steps run back to back, and the
fetch of step n+1 starts as soon as step n frees a page slot. Loads are accepted while a step
runs. A load into the basis or query memory, which the running step reads every cycle, is
written between two passes and delays the next pass by its beats. A page-table load takes the
cycles the walker leaves free. A load never changes a slot that a running or accepted step
uses, and waits until no such step uses it. The outcomes are listed in the interface chapter,
Loads while steps run.

Page k of a step goes to partition k mod 4. Each page is read as a 16-beat coefficient burst
and a 34-beat value burst, both with ARID = k mod 4, and coefficient bursts go out ahead of
value bursts. A partition has two coefficient slots and two value slots. It frees a coefficient
slot once the last of its tokens has been taken into a pass, and a value slot once the last
value pass of its tokens is complete, in both cases not before the slot's whole burst has been
written, because a burst carries all 32 tokens of its page however many are valid. Splitting the page in two lets the coefficients of the
next page arrive while the codes of the current one are still in use.

Pass start rule
---------------

The top starts a pass when every partition shows ``step_ready``. A partition raises
``step_ready`` when both of these hold:

1. Its next B tokens are loaded, or it has no tokens left in the step.
2. One of its two batch buffers is free.

After a start the top ignores ``step_ready`` for 16 cycles while the partitions update it. A
step has ceil(T0 / B) passes, where T0 is the token count of partition 0, the largest of the
four. A partition with fewer tokens fills its later slots with invalid tokens, which take no
part in the maximum and get p = 0.

A value pass starts only when both of these hold:

1. The code rows of its tokens are written.
2. For the first value pass of a step, the previous step's accumulators have been read out.

Value passes run in pass order. The batch-buffer condition and the conditions on value passes
keep a fast score side from outrunning the value side. Without them a cold start, or a long
``res_tready`` stall between steps, lets score passes produce batches that have no buffer to
go to.

A batch buffer counts as taken from the start of its pass until its value pass starts, and the
value unit then keeps the batch's alpha, weights and flags in registers of its own. Counting
the buffer until the value pass ends instead would cost throughput at B = 4. A batch leaves the
softmax about 180 cycles after its pass starts and its value pass ends about 320 cycles after
the start, so a buffer held that long would let a pass start only every 160 cycles. With the
count above, a pass starts while the previous batch is still being scored and the one before it
is in its value pass, which is what B/32 tokens a cycle needs.

Readout
-------

When a partition completes its last value pass it pulses ``step_done`` and copies m, l and the
empty flag into readout registers, which hold them until the next ``step_done``. The next
step's softmax can then run at once without disturbing the values that the merge still needs.
The merge waits for all four ``step_done`` pulses, computes w_p = exp(m_p - max m) (0 for an
empty partition) and the sum L, requests the 32 accumulator words of each partition in
lockstep, and sends 16 result beats. The next step's first value pass starts after the last
word request.

One pass at B = 4
-----------------

A pass is 128 broadcast cycles, one for each basis column, in the order 0, 64, 1, 65, ...,
63, 127. In those cycles each partition performs 4 x 128 dot products of 32 terms, so the four
partitions score 16 tokens. That is 16 / 128 = 1/8 token a cycle, which is B/32. The pass's
batch is ready about 50 cycles after its last column, and its value pass runs 4 x 32 = 128
cycles during the next score pass.

A step of L = 2,048 has 64 pages, so each partition gets 16 pages and 512 tokens. It takes 128
passes, 16,384 cycles, and the tail of the last value pass and the merge overlaps the next
step's first passes.

Where token 37 goes
-------------------

Token 37 lies on page 1 (tokens 32 to 63), so it goes to partition 1 (``u_attn1``) as the
sixth token of that partition's first page, local token 5. Its page is at frame
entry[first + 1], read with ARID 1 as a coefficient burst at KV base + entry x 4,096 (ARLEN 15)
and a value burst 1,024 bytes further on (ARLEN 33). The header beat of each burst carries the
page slot, 32 valid tokens (for L of 64 or more) and the first position pos0 + 32.

Its 32 coefficients are bytes 160 to 191 of the frame, which arrive as fill beats 10 and 11 of
the coefficient burst and are written to coefficient word slot x 32 + 5. Its codes belong to
group 1 (tokens 4 to 7 of the page). The group's scale beat is fill beat 17 of the value burst,
the token's four code rows are fill beats 22 to 25, and they are written at code address
slot x 128 + 20 to 23, each with scale byte 4 to 7 of the scale beat.

Partition 1 scores local tokens 4 to 7 in the step's second pass, so token 37 is in token slot
1 of pass 1. In the same pass partition 0 scores tokens 4 to 7, partition 2 tokens 68 to 71
and partition 3 tokens 100 to 103. The rotation of pair i uses the phase (pos0 + 37) x f[i]
modulo 2^32. In the value pass of that batch the token takes 32 cycles and reads code row r in
cycles 8r to 8r + 7, since one row holds elements 32r to 32r + 31.

A cold start
------------

Take B = 4, L = 2,048 and, to keep the numbers simple, a read slave with no latency. Every slot
is free, and coefficient bursts take priority, so the walker first sends the coefficient bursts
of pages 0 to 7, two for each partition. A partition drains a 512-bit beat in 4 cycles, so each
burst holds the read path for 64 cycles. The first pass starts at about cycle 200, once
partition 3 has its first four tokens, and the second 128 cycles later. The value bursts follow
from cycle 512, and partition 3's codes arrive at cycles 920 to 1,056. The first two passes
take both of partition 3's batch buffers, so partition 3 drops ``step_ready`` and the third
pass waits until its first value pass starts, at about cycle 940. From then on the fills stay
ahead of the passes.

.. include:: numerics.rst

Memories
========

The engine holds 37 macros, 8 in each partition and 5 at the top. Each sits behind a
``kva_sram_*`` wrapper with its BIST collar, and in the partition a clock gate on each of its
clock pins. The kit
ships no usable model for fakeram7_64x256 and a fakeregfile_32x46 model with the wrong ports, so
the project writes its own models of all five cells. Their Liberty views are typical-only, so
timing through them carries a 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Level
     - Content
     - Word layout
   * - fakeram7_64x256
     - 1
     - partition
     - coefficients, two page slots of 32 tokens
     - one token's 32 E4M3 coefficients at slot x 32 + token
   * - fakeram7_256x34
     - 4
     - partition
     - FP4 codes and their scales, two page slots
     - one address across the four macros holds a row of 32 codes and its 8-bit scale (2
       bits in each macro), 4 rows a token, at slot x 128 + 4 x token + row
   * - fakeregfile_32x46
     - 3
     - partition
     - output accumulators, 1R1W
     - one address holds 4 FP32 lanes in 128 of the 138 bits, the other 10 written zero
   * - fakeram_256x128
     - 2
     - top
     - key bases of two heads
     - macro 0 holds basis rows 0 to 15 and macro 1 rows 16 to 31, at slot x 128 + column
   * - fakeram7_256x32
     - 1
     - top
     - three query slots and the frequency table
     - query word slot x 64 + i holds (q[i], q[i+64]), word 192 + i holds f[i]
   * - fakeram7_256x32
     - 2
     - top
     - page table, 512 entries (16K tokens)
     - entries 0 to 255 in macro 0, 256 to 511 in macro 1

Both basis macros are read every cycle of a pass. The query memory is single-port, so within
a pair one cycle reads the pair's query word and the other its frequency word, and registers
align both with the columns. A fill write into a single-port partition memory never meets a
compute read, because ``fill_ready`` is low for one cycle for each compute read that the
partition plans (the interface chapter, Fill).

Clocks
======

``clk`` enters at the south edge of the spine, runs as a trunk up the spine to the die centre,
and branches to the four partition clock pins at their inner corners and to the top's
registers. We balance the top's tree to the partitions' own insertion delay, read from their
timing views, so that a boundary path sees the same clock arrival at both ends. The SRAM clock
pins (each behind its own clock gate) hang on the register tree rather than on
a separate macro tree, because a macro tree clocks the SRAMs well ahead of the registers they talk to and costs
hold buffers on every macro input.

``ring_clk`` enters on the west edge and clocks only the ring node, the ring end of each
crossing and the ``bist_done`` and ``bist_pass`` registers. Its paths to and from ``clk`` are
the crossings, bounded as Crossings says.

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 25 ps of setup uncertainty, 8 ps of
hold uncertainty and 5% OCV early and late on cells and nets. In ``shift`` both clocks run at
10 ns from their own pins.

Clock gates
-----------

Much of the engine's power goes into clock pins that see no new data. A memory counts the
energy of its clock pin at every edge, whether or not it is read or written, and a register
bank with a load condition still clocks every flop in the cycles where it holds. We therefore
gate the clock of every memory of the partition and of its register banks that load in a small
share of the cycles. The gates are ``kva_clock_gate``, the kit's integrated clock gate. The top's
five memories are gated in the same way. Its capture registers and its own register banks keep
the free-running clock, because in the workload the basis and query memories are accessed in 97%
of the cycles and the page-table capture registers, which mostly hold, are only 64 flops (run 027).

A gate latches its enable while the clock is low and passes the next rising edge only if the
latched enable is high. The enable that opens an edge is therefore the one that the gated macro
or register samples at that same edge, which is the registered access or load enable and never
a copy of it from an earlier cycle. The test enable of every gate is ``scan_en`` or
``test_mode``, so every flop and macro is clocked in the ``shift`` mode.

Each clock pin of the partition's 8 macros has a gate of its own inside the macro's wrapper, opened by the
access enable from the caller's registers or by ``bist_en``. A memory is clocked only in the
cycles in which it is read or written, and in every cycle of BIST, so March C- runs with the
same clocking as without the gates. The gates sit on the clock pins only, and the collar mux
stays the one gate between the caller's registers and the data and control pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Gated clock
     - Gates
     - Enable
   * - partition
     - coefficient memory
     - 1
     - ``bist_en`` or the memory's enable register
   * - partition
     - code memories 0 to 3
     - 4
     - ``bist_en`` or the code enable register
   * - partition
     - accumulator memories 0 to 2, read and write clocks apart
     - 6
     - ``bist_en`` or the read enable register, ``bist_en`` or the write enable register
   * - partition
     - capture registers of the coefficient, code and accumulator collars
     - 6
     - a read sampled at the previous edge
   * - partition
     - next and active coefficient banks of each stationary token
     - 2 B
     - the token's load from memory, the pass's first column
   * - partition
     - batch buffers
     - 2
     - a batch pushed into that buffer
   * - partition
     - first coefficient half and scale beat of the fill receiver
     - 2
     - a first half of a coefficient row, a scale beat
   * - partition
     - partial sums ps0 to ps3, combine and score registers of each token
     - 6 B
     - a first term or a sum for that residue, the combine steps
   * - partition
     - readout data register
     - 1
     - a readout answer
   * - top
     - basis memories 0 and 1
     - 2
     - ``bist_en`` or the basis enable register
   * - top
     - query memory
     - 1
     - ``bist_en`` or the query enable register
   * - top
     - page-table memories 0 and 1
     - 2
     - ``bist_en`` or the enable register of that half of the table

The operand and broadcast input registers load in every cycle of a pass and stay ungated.

A memory's gate sits beside the clock pin that it feeds, with one clock buffer between the two.
The macro's clock pin is 25 fF, which the gate alone would reach in about 180 ps with a 268 ps
edge at SS, while into one buffer the gate takes 20 to 35 ps. The clock tree stage takes the
gate's clock pin off the tree, as it does a memory's pin, moves the gate beside the pin and
feeds it from a buffer of its own, placed beside a buffer two levels above the nearest leaf of
the register tree and driven from that buffer's input net. The gate and its buffer then take the
place of the last two buffers, so the memory is clocked at about the depth of the registers
beside it, and the wire out to the gate loads no net of the balanced register tree. Hung straight
on that tree, the wires to the eleven gates made the registers below them up to 16 ps late. A register bank's gate sits at
the root of the bank's subtree, and the tree builder balances through it, as it does for the
stationary banks and batch buffers. A gated bank gets no skew budget of its own: its clock pins
stay within the tree's 25 ps bound of the ungated registers. At the top, whose five gates clock
memory pins alone, the memory pins stay within the same 25 ps of its ungated registers. The target
check reads these figures from each corner's clock report of each routed level: the gates, the registers
behind them (about a fifth of the partition's), the gate, buffers and distance at each memory
clock pin, and the arrivals of gated and ungated registers apart. The memories' own arrivals
are listed there too; the plan gives them no bound beyond the sign-off's timing of every path
into and out of them.

The clock-gating check of a gate falls at the gate's own clock pin, which the clock reaches as
many stages earlier than the registers as the bank's subtree is deep, so an enable has that much
less time than a data path into the same bank: about 100 ps for a bank of 256 registers, such as
the coefficient capture register, at SS. Every enable is a register output or a few gates on
register outputs. BIST opens a memory's gate through the gate's test enable, not its enable, so
that synthesis cannot fold the enable into the collar mux, which must stay the one gate after
the caller's enable register.

Resets
======

Both resets are asserted asynchronously and released through ``kva_reset_sync``, a two-stage
synchronizer whose own flops are the only ones with an asynchronous reset. Each reset is also
synchronized into the other domain, where it resets that domain's end of every crossing. Each
partition receives ``rst`` as a registered synchronous reset from the top. In test mode the
synchronizers are bypassed, so scan controls every reset directly.

A reset of one domain alone does what the table says.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
     - Ports while it is low
   * - ``rst_n`` alone
     - the command decoder (a cut command is discarded), every loaded mark and page-entry valid
       mark, the running and accepted steps (no result is sent), the walker, fetch and
       holding registers, the partitions (slots free, empty flags, batch buffers), the merge,
       the BIST controller, the main end of every crossing, and ``CONTROL.bist_start``,
       ``STATUS`` and the BIST fail bits in the ring registers
     - the contents of every memory, and ``AXI_ATTR``, ``ERRORS`` and ``SCRATCH``, which the
       main side takes again before its first read (its copy holds 0x23 until then)
     - ``axi_arvalid``, ``axi_rready``, ``cmd_tready`` and ``res_tvalid`` are low from the
       asynchronously asserted synchronizer output until the logic behind them leaves reset
   * - ``ring_rst_n`` alone
     - every ring register (``AXI_ATTR`` returns to 0x23 in the main domain too), the ring end
       of every crossing and the error events in flight
     - the whole main domain, which goes on with its steps, and a running BIST, whose result
       and the current status are sent again after the release
     - ``ring_out_valid`` is low and incoming bytes are dropped

Because ``rst_n`` is also the interface reset of the AXI4 port and both streams, the NoC port,
the sequencer and the vector unit reset their side with it, and no read is outstanding after
it. Forcing valid and ready low from the asynchronous copy means that no port completes a
transfer on the edge where reset arrives. The first command may be offered in the first cycle
after the release, and it is taken as soon as ``cmd_tready`` rises. After ``ring_rst_n`` rises
the node drops every frame that starts within 16 ring cycles, and takes a frame that starts in
cycle 17.

Memories keep their data through ``rst_n`` but every mark is clear, so the host must load the
basis, query and frequency table and the page entries again before a RUN. The accumulators may
hold anything after reset, which is harmless because a step's first valid token writes them
without reading.

Crossings
=========

The ring and main domains exchange a few values, each over a request and acknowledge handshake
built on ``kva_sync``.

.. list-table::
   :header-rows: 1

   * - Direction
     - Content
   * - ring to main
     - ``AXI_ATTR`` (7 bits, of which ARPROT[1] is a constant 1 at both ends), the BIST start
       request (a level, answered by an acknowledge)
   * - main to ring
     - ``STATUS`` (busy, BIST running, done and pass), the 37 BIST fail bits, the error events
       (RRESP error, illegal command, BIST refused) and the answer to a BIST request

The sender holds the data stable while its request is up, and the receiver samples the data
only after the synchronized request, so the data bits need no synchronizers of their own. Both
ends of every crossing reset when either domain resets, and after either release the ring side
sends its configuration again and the main side its status. A handshake with separately reset
ends would replay or lose a transfer. A main reset after one BIST start, for example, would
make the main side see the old toggle as new and run BIST again. The BIST start is a level with
an acknowledge for the same reason.

The constraints bound each crossing's data and request paths, and the paths from the
asynchronous reset copy to the valid and ready outputs, with a maximum delay of one main
period (851 ps) and no hold check. Each such exception carries its reason in the constraint
file. There is no clock group and no blanket false path. The partition boundary is not a
crossing, since both sides run on ``clk``.

Scan
====

Scan uses the kit's SDFH flops, swapped in after the floorplan and stitched by location after
a first global placement. Each partition has 16 chains, declared in its RTL as
``scan_in[15:0]`` and ``scan_out[15:0]`` and tied low until insertion, and the top has 8.
Chain k of ``u_attnN`` is top chain 16N + k, and chains 64 to 71 are the top's own. The ring
domain's flops fill a chain of their own, so no chain mixes the two clocks and none needs a
lockup latch. No chain ends on the first stage of a synchronizer.

Each chain holds at most 1,250 flops, which allows 20,000 flops in a partition and 10,000 at
the top. The kit's SDFH flop has only an inverted output, so a chain may invert its data, and
the scan shift script expects the inversion that the stitching reports. Scan ports are timed
in ``shift`` at 10 ns with 40% of the period outside.

Memory BIST
===========

One BIST controller (``kva_bist_ctrl``) in the top runs March C- at the main clock on all 37
macros in lockstep. The algorithm is (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1,
w0), (r0), 10 operations a word, over a 256-word sweep. A macro with fewer words does nothing
at the addresses it lacks, and the 1R1W accumulators take each read and write in separate
cycles like the others. Every bit gets the pattern, the unused accumulator bits included.

A ring write of ``CONTROL.bist_start`` asks for BIST, and the request crosses to the main domain as
a level with an acknowledge. It is taken only when no BIST runs and the engine is idle, as the
interface chapter defines it (Memory BIST), and is otherwise refused and sets
``ERRORS.bist_refused``. A start in the middle of a load is refused, because BIST would otherwise
zero a slot whose mark the load then sets. While BIST runs ``cmd_tready`` is low. BIST leaves every
macro at zero and clears every loaded and valid mark, the frequency table's included, so a RUN
after BIST is illegal until the host loads again.

Every macro has a collar, which is one 2-input mux between each functional input register and
the macro pin, and a comparator that reads the functional capture register one cycle after the
read. The read path therefore keeps its single register and gains no gate. The clock gates of
every macro stay open while ``bist_en`` is high, so each macro is clocked in every cycle of the
run, as it would be without them. The controller reaches the partitions over the ``bist_*``
ports, registered on both sides, and each partition returns 8 sticky fail bits. The macro index
map is below, and a BIST map generated from the placed layout adds each instance's path and
location.

.. list-table::
   :header-rows: 1

   * - Index
     - Level
     - Macro
     - Cell
   * - 8N
     - ``u_attnN``
     - coefficient memory
     - fakeram7_64x256
   * - 8N + 1 to 8N + 4
     - ``u_attnN``
     - code memories 0 to 3
     - fakeram7_256x34
   * - 8N + 5 to 8N + 7
     - ``u_attnN``
     - accumulator memories 0 to 2
     - fakeregfile_32x46
   * - 32, 33
     - top
     - basis memories 0 and 1
     - fakeram_256x128
   * - 34
     - top
     - query and frequency memory
     - fakeram7_256x32
   * - 35, 36
     - top
     - page-table memories 0 and 1
     - fakeram7_256x32

The run takes 10 x 256 = 2,560 operation cycles. The start handshake, the register stages to
and from the partitions, the compare cycle and the final collection of fail bits add a few
dozen cycles, so the whole run is about 2,600 cycles (3.1 us at 851 ps). That is well under
the 3,000 cycles that the interface chapter promises and the 20,000 of the statement of work.

Floorplan
=========

Partitions and spine
--------------------

The die outline is 2:1. The four partitions sit in a 2x2 array around a vertical central spine
that holds the top's logic and macros, and every partition faces the spine. The channel
between the north and south rows is 8 um wide and carries the results east and the ring, scan
and BIST status west. The coordinates below are those of the placed top (run 006 and later,
see Sizes and margins for the derivation).

.. list-table::
   :header-rows: 1

   * - Region
     - Orientation
     - Lower left (um)
     - Size (um)
   * - die
     -
     - 0, 0
     - 527.4 x 263.7
   * - ``u_attn1`` (SW)
     - MX
     - 4.512, 5.046
     - 197.478 x 122.85
   * - ``u_attn0`` (NW)
     - R0
     - 4.512, 135.744
     - 197.478 x 122.85
   * - ``u_attn3`` (SE)
     - R180
     - 325.410, 5.046
     - 197.478 x 122.85
   * - ``u_attn2`` (NE)
     - MY
     - 325.410, 135.744
     - 197.478 x 122.85
   * - spine
     -
     - 201.99, 0
     - 123.42 x 263.7
   * - channel, west and east arms
     -
     - 4.512, 127.896 and 325.410, 127.896
     - 197.478 x 7.848 each

The margins to the die edge are 4.5 um on the west and east and 5.0 and 5.1 um on the south
and north, within the 8 um allowed. Utilization is counted as the sign-off counts it (cells, taps and
macros over the core).

The basis memories stand at the spine's west and east edges around the die centre, in MY and
R0, so that their pins face a 29 um column between them that holds the query memory, the
capture registers and the broadcast sequencer. The broadcast leaves that column on M6 over the
macros and reaches the four partitions' inner corners over equal distances. The page tables,
walker, fetch unit and command decoder sit at the spine's south end beside the AXI and command
pins. The merge sits at the centre beside the channel's east arm, and the result output
registers sit at the channel's east mouth, so that the 45% output budget covers only the pin
buffers and the merge has a cycle of its own to reach them. The ring node, crossings and BIST
controller sit beside the channel's west arm.

Inside a partition
------------------

We describe ``u_attn0``, whose own frame is the placed one. Its spine side is east, its
channel side is south, and its outer edges are west and north. The other three are the same
design seen through their placement orientation.

The macros line the outer edges, mirrored so that their pins (all on one edge, on M4) face
the logic. The coefficient memory stands at the west edge in MY with its pins facing east, and
the three accumulator memories stack above it on the same edge. The four code memories hang
from the north edge as two facing pairs, MY and R0, each pair sharing a pin channel that runs
south into the logic. The key-expansion array lies between the spine-side input registers and
the coefficient memory, since the coefficients and the broadcast meet there every cycle. The
value unit lies under the code memories and beside the accumulators. We leave about five
buffers' room beside each macro input for hold, because the macros need 50 ps of hold at every
corner.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Top-level pins
     - Count
   * - south, within the spine's 63 um
     - ``clk``, ``rst_n``, ``axi_*``, ``cmd_*``
     - 844
   * - east, around the channel's mouth
     - ``res_*``
     - 131
   * - west, around the channel's mouth
     - ``ring_*``, ``bist_done``, ``bist_pass``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 168

The 844 south pins fit the spine's width on M5 and M7 at two tracks each (656 and 492 sites).
Each partition has its 675 functional pins on its spine-side edge near the inner corner. The
clock and the broadcast take M6 in the first 40 um from the corner, where the top's basis
memories stand against the edge and block M4, and the other functional pins take M4 beyond
that band. The 34 scan and test pins are on the edge that faces the channel, on M5, and no
signal pin sits under the partition's M6 supply straps.

Layers and power
----------------

Partitions route on M1 to M6 and have their power pins on M6. The top routes on M1 to M7, and
over the partitions on M7 only. M8 and M9 carry the power mesh, which the top joins to the
partitions' M6 pins through M7 straps. A partition's pins are short boxes on its M6 straps at
the points where the top's M7 straps cross them, VDD every 2.7 um from the partition's centre
and VSS half a pitch off, with none in the 4 um band along the spine-side edge, where the top's
wires to the partition's pins need M7. The mesh is fed at
bumps at most 50 um apart for each rail, and the sign-off's power sources are points on the M9
straps under each bump's pad. The
static IR-drop limit of 3% per rail is split into 0.5% inside a partition and 2.5% at the top,
because the drops of the two levels add and the top carries the current from the bumps to
every partition.

Spare cells
-----------

A functional fix after release must be possible in metal alone, with every base layer as it
was taped out. Both levels therefore carry spare modules, small groups of kit cells placed
among the registers with their inputs tied off and their outputs open. A fix takes the inputs
that it needs off the module's tie nets, connects them to the logic that it changes, and routes
the outputs. Only wires and vias change, so the placement, the cells and the rows stay as they
are.

Every module holds the same cells of the 7.5-track kit, placed as LVT. The kit has no mux
cell, so a 2-input mux is built from the AO22 and one inverter. The select drives one AND
input directly and the other through the inverter.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - INVx2
     - 2
     - inversion, the mux select, or a buffer as a pair
   * - NAND2x1, NOR2x1
     - 2 each
     - simple gating and decoding
   * - AOI21x1, OAI21x1
     - 1 each
     - enable and clear terms in one stage
   * - AO22x1
     - 1
     - 2-input mux with an inverter
   * - XOR2x1
     - 1
     - compare and parity
   * - DFFASRHQNx1
     - 1
     - an added register
   * - TIELOx1, TIEHIx1
     - 1 each
     - the module's tie nets

A module covers 5.454 um of one row, 1.47 um2. Each gate input and the flop's D sit on the
module's low tie net, and the flop's set and reset inputs on its high tie net. The flop's clock
is on the level's ``clk`` from placement on, so the tree builder balances it with the other
registers and a fix that uses it needs no clock wiring. Its set and reset stay tied inactive,
because the level's registers take their reset through D (``rst`` in the partition, the
synchronized ``rst_n`` at the top), so a fix does the same with a spare gate, and the reset nets
and their timing stay as they are. The flop has no scan input and stays off the chains, so a
register that a fix adds is not scanned. The gates and ties are dont_touch, so repair never
resizes or removes them. The flop is left free, since the tree builder refuses a dont_touch
sink, so repair may change its threshold like any other register's.

The modules go in after the scan stitch in placement. The core is cut into square tiles of
30 um, and every tile that holds registers of the level gets one module, anchored at the
register nearest the centre of that tile's registers. At the top each partition also gets one
module at the top registers nearest the middle of its connected functional pins, so a fix at a
partition's boundary finds one there. Legal placement then moves the cells onto free sites
beside the anchor. Every register of a level must lie within 40 um, along x plus y, of the
centre of a module, and the target check counts the modules, their cells and ties and this
distance. The number of modules follows the tiles that hold registers, so it can move by a tile
or two from one layout to the next. The check asks for at least 30 in the partition and 50 at
the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Modules
     - Cells
     - Area (um2)
     - Farthest register (um)
   * - ``kva_attn``
     - 33
     - 429
     - 48.6
     - 32.5
   * - ``kva_engine``
     - 56, of which 4 at the partitions' ports
     - 728
     - 82.5
     - 31.0

The spares fit the existing floorplans. In the partition they take 0.2% of the core, and
neither die grows. The figures come from the layout of the release run of 1.1 (run 028).

Sizes and margins
=================

**The area, cell and flop figures in this section are the plan's estimates until the first
synthesis, which replaces them.** The SRAM figures come from typical-only views and are
estimates too.

Period budget
-------------

The flop figures come from the kit's SS Liberty for the LVT scan flop, which the flow uses for
every register, at a typical clock slew and load. The gate delay is an estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 851
   * - setup uncertainty
     - 25
   * - clock-to-output of the launching flop (SDFHx1, LVT, SS)
     - about 75
   * - setup of the capturing flop
     - about 25
   * - OCV on the uncommon clock path (5% early and late on about 100 ps)
     - about 10
   * - left for logic and wire, after the 5% late derate on the data path
     - about 680

At about 25 ps for a loaded gate at SS, 680 ps is 27 gate levels, which is the depth we
pipeline every stage to.

The SRAM read stage is the edge 1 to edge 2 path of the broadcast. The read takes 218 ps in
the view, 240 ps with the 10% derate. With about 20 ps of wire to the capture register beside
the macro, its setup and the uncertainty, the stage uses about 320 ps and keeps over 500 ps
of slack. The collar adds nothing to it. The address side (edge 0 to edge 1) holds the
register, the collar's mux, a short wire and the macro's 50 ps setup, about 210 ps in all.

Port budgets
------------

The statement of work gives each top-level interface its share of the period outside the
block, counted from the mean clock arrival at the port registers. The first and last
registers of the main-clock ports sit near their pins, while the ring and scan ports have
enough time inside to reach the spine.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside share
     - Outside (ps)
     - Inside (ps)
   * - AXI4 read port, to the adjacent NoC router
     - ``clk``
     - 35%
     - 298
     - 553
   * - commands, from the sequencer across the die
     - ``clk``
     - 55%
     - 468
     - 383
   * - results, to the neighbouring vector unit
     - ``clk``
     - 45%
     - 383
     - 468
   * - ring and BIST status, to the test controller
     - ``ring_clk``
     - 40%
     - 1,600
     - 2,400
   * - scan, in ``shift``
     - 10 ns
     - 40%
     - 4,000
     - 6,000

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

The partition's own budget is 35% outside, in and out, because every partition port is
registered on both sides. On the top's side a boundary path holds the register's
clock-to-output (about 75 ps), the fan-out buffers and up to 75 um of wire (about 100 ps),
which is about 175 ps of the 298 allowed, and the rest covers skew between the two clock trees.
On the partition's side the remaining 553 ps hold only a pin buffer, the register's setup and
the uncertainty.

Broadcast latency
-----------------

The basis and query address registers load at edge 0, the memories sample them at edge 1,
the capture registers beside the macros load at edge 2, the partitions' input registers at
edge 3 and the operand registers at edge 4. The operand arrives 4 cycles after its address,
one inside the bound of 5, and we keep the spare cycle for a repeater stage in the top should
the layout need one. The broadcast is about 310 bits (256 of basis, 16 of query, 32 of
frequency, and the valid, first, last-pass and odd flags).

Throughput and read path
------------------------

Four partitions score B tokens every 128 cycles, which is B/32 tokens a cycle (125 tokens per
1,000 cycles at B = 4). A partition uses a page every 32/B passes, which is 1,024 cycles at
B = 4. All four partitions change page in the same pass, and the four pages need 4 x 50 beats x
4 cycles = 800 of every 1,024 cycles of the read path, because a partition drains one 512-bit
beat in 4 cycles.

The split bursts decide how much read latency this hides. At B = 4 a coefficient slot is free
from the start of its page's last pass. The page that refills it needs its first tokens one
pass before its own first pass, 1,024 cycles later, and the four coefficient bursts take 256
cycles of the read path. A value slot is
free after its page's last value pass, about 1,010 cycles before the refilling page's first
value pass, and partition 3's first code group arrives 3 x 136 + 17 cycles after the value
data starts. By this count the design tolerates about 770 cycles of read latency on the
coefficient side and about 590 on the value side (estimates), so the design target of full
throughput at 300 cycles keeps about 290 cycles for loads between passes and for fill writes
that yield to compute reads. Before the split a page waited for its value slot and the design
hid only about 220 to 280 cycles.

The sustained workload of three back-to-back steps of L = 2,048 scores 6,144 tokens in
3 x 16,384 cycles of passes, and about 1,800 cycles come on top. A cold start takes about
1,000 cycles at 300 cycles of latency, and the two loads between the steps hold the passes for
136 cycles. At each of the two step boundaries the first value pass waits about 160 cycles for
the previous readout, because the merge reads one accumulator word every eight cycles, and the
last step's value pass and merge add about 350. We therefore expect about 120 tokens per 1,000
cycles, 0.96 of B/32, against the goal of 0.95 (an estimate that the workload run measures).

BIST cycles
-----------

March C- has 10 operations a word, so the 256-word sweep takes 2,560 cycles, and the
handshake and pipeline stages bring the run to about 2,600 cycles, within 20,000.

IR drop
-------

At the statement of work's figures the macros draw 64.5 mW, which is 13.5 mW in each partition
(3 mW for the 64x256 and 1.5 mW for each of the seven others) and 10.5 mW at the top (3 mW for
each 256x128 and 1.5 mW for each 256x32). With an estimated 150 to 200 mW of logic on the die's
0.100 mm2, the density is 2.1 to 2.6 W/mm2. At 1.6 W/mm2 an ASAP7 mesh up to M9 with each
rail's bumps 50 um apart drops about 2.7% when each bump is one source point and about 1.3%
with the sources spread along the M9 straps under each pad. Scaled to our density that gives
1.7 to 2.1% at the top with spread sources, within its 2.5%, while a partition's own grid drops
about 0.2%, within its 0.5% (all estimates).

The sign-off's power check does not replace a memory's power with the statement of work's
figure. It adds the figure (``power.macro_mw`` in the limits) to the power that the memory's
Liberty gives, which is how the check is defined and not a fault of it. The kit's memory views
charge 1.345 pJ on each edge of every clock pin, which is 3.16 mW a clock pin at 1.175 GHz
whether the memory is used or not. A code memory therefore counts at 4.79 mW instead of 1.5 mW,
and an accumulator register file, which has a read and a write clock, at 7.97 mW. The
partition's eight memories come to 49.4 mW against the statement of work's 13.5 mW, and the
engine's 37 to 224.5 mW against 64.5 mW (run 017). The drops that the sign-off reports, and so
the grids that meet them, rest on these larger figures.

Power
-----

The sign-off's power check runs the bench's workload on the final netlist and adds the
statement of work's macro power (13.5 mW a partition, 10.5 mW at the top) to what the netlist
draws. It counts each memory at its Liberty clock-pin energy of 1.345 pJ on both edges, which is
about 3.2 mW for a clock pin that toggles in every cycle. Before the clock gates of the memories
the partition drew 96.3 mW and the top's own logic 49.0 mW, 434 mW for the engine, or 3.1 W/mm2
(runs 013 and 014). Of each partition's 96.3 mW, 35.9 mW went to the eight memories, although
the workload reads or writes the coefficient memory in 3.0% of the cycles, the code memories
in 12.2% and the accumulators in 48.6%.

We estimate the gated power from those runs' reports. A gated memory keeps its clock-pin power
only for the share of cycles in which its enable is high. A gated flop saves about 1.3 uW, the
power of a flop that is clocked without new data (the readout address registers, for example),
for each cycle in which its bank does not load. The clock buffers below the gates and the hold
muxes that the gated banks lose are not counted, so the estimate is on the safe side.

.. list-table::
   :header-rows: 1

   * - Part
     - Partition before (mW)
     - Partition gated, estimate (mW)
   * - memories
     - 35.89
     - 11.96
   * - newly gated register banks
     - 1.85
     - 0.31
   * - everything else, with the statement's macro power
     - 58.55
     - 58.55
   * - total
     - 96.29
     - 70.82

The sign-off's power check on the gated partition's layout measured 70.7 mW (run 020), which
brings the engine to about 335 mW with the top's own logic. The same estimate puts the top's
own gates, which this build leaves out, at 49.05 to 38.38 mW: the basis and query memories are
read in 97.5% of the cycles, and only the page-table memories and the fetch and command
registers would gain much.

Top grid and drop budget
------------------------

The top's grid is built from a budget of 2.5% (17.5 mV) per rail, at the power that the
sign-off measured: 434 mW on the die, 96.3 mW in each partition (about 4 W/mm2 over its
outline) and 49 mW in the top's own logic (run 014). Each rail's bumps stand 50 um apart, so a
bump feeds 2,500 um2, which over a partition is 14.2 mA. The sign-off's resistances are 0.40
ohm a square on M7 to M9 and 8.2 ohm a V6 or V7 cut. We take each segment from the bump down to
a partition's pins in turn.

.. list-table::
   :header-rows: 1

   * - Segment
     - Build
     - Current
     - Drop (estimate)
   * - bump pad to the M9 straps
     - each 16 um pad lands on the two or three straps of its rail beneath it
     - 14.2 mA a bump
     - under 0.1 mV
   * - M9 and M8 mesh, spreading from a bump
     - 2 um straps (the widest these layers allow) every 6.25 um a rail on both, so each
       direction has 1.25 ohm a square
     - 14.2 mA spread over 2,500 um2
     - 2.3 mV (0.32%)
   * - V8 at each mesh crossing
     - 2 x 2 um, about 290 cuts
     - a few mA next to a bump
     - about 0.1 mV
   * - M7 over the partitions, between M8 straps
     - 0.544 um straps every 2.7 um a rail, crossing an M8 strap every 6.25 um
     - 0.1 mA a segment
     - under 0.1 mV
   * - V7 and V6 stacks down to each pin
     - one array at every crossing, 1,653 VDD and 1,630 VSS pins a partition
     - 0.08 mA a pin
     - under 0.1 mV

The mesh term is that of a sheet fed at points on a 50 um lattice and loaded evenly,
(I R / 2 pi) (ln(R_cell / r_pad) - 1/2) with R_cell = 28 um and r_pad = 8 um. The rest of the
2.5% is left to the top's own cells, which hang from M1 rails under the mesh through M5 and M6
straps every 5.4 um and M7 every 10.8 um, and to the uneven power across the die.

Two things decided this build. First, the drop analysis puts a hardened block's current on the
point of each of its pin shapes nearest to the block's centre. With whole M6 straps as pins,
each partition's 137 mA entered the top's grid along one line through its centre, through the
one or two M7 crossings nearest to it on each strap, and the grid read 11.27% (run 014) and
4.82% with a mesh as dense as today's (run 015), while the top's own cells dropped 12 mV. Pins
at the crossings spread the current over the partition as it is drawn, and the two levels'
analyses meet at the same points: the partition's own run from its pins inward, the top's from
the bumps to those pins. Second, M8 and M9 carry no signals at the top, so they take their
widest straps, and M7 over the partitions carries only a few of the top's wires, so its straps
there stand four times as dense as in the spine.

With the partitions' memories gated (run 020) the engine draws 342 mW, and the build drops 0.90%
on VDD and 0.93% on VSS at the top and 0.32% and 0.35% inside a partition, 1.22% and 1.28% per rail
together (runs 023 and 024).

Flops per chain
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (estimate)
     - Chains
     - Flops a chain
     - Limit
   * - partition
     - 10,750
     - 16
     - about 670
     - 1,250
   * - top, main domain
     - about 7,100
     - 7
     - about 1,010
     - 1,250
   * - top, ring domain
     - about 300
     - 1
     - about 300
     - 1,250

Area and outline
----------------

The macro areas come from the LEFs of the kit.

.. list-table::
   :header-rows: 1

   * - Cell
     - Size (um)
     - Area (um2)
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
   * - fakeram7_256x34
     - 8.93 x 42
     - 375.1
   * - fakeregfile_32x46
     - 6.08 x 16.8
     - 102.1
   * - fakeram_256x128
     - 16.72 x 84
     - 1,404.5
   * - fakeram7_256x32
     - 8.36 x 42
     - 351.1

A partition holds 3,363 um2 of macros (one 64x256, four 256x34 and three 32x46). The plan's
estimate of 72,000 cells at 0.13 um2 a cell gave 9,360 um2 of cells and a core of 19,280 um2
at 66%. The first synthesis replaced it: at B = 2 the partition has about 82,700 cells, and the
floorplan sizes the core so that cells, taps and macros fill 66% of it after placement, with
the cell growth of placement taken from the previous run. That gives 197.478 x 122.85 um at a
height-to-width ratio of 0.62, and the placed partition sits at 66.0%.

The die follows from the partitions. Its width is two partitions, the spine and two 4.5 um
margins, and its height two partitions, the channel of just under 8 um and two 5 um margins.
With the die at 2:1, the height fixes the width at 527.4 um, which leaves a spine of 123.42 um.
The ratio of 0.62 is what makes that spine wide enough. At the first ratio of 0.548 the spine
was 70 um, and a trial global route overflowed by 56,875 tracks around the spine's memories
(run 006). The whole engine then holds about 375,000 cells at synthesis and 37 macros on
0.139 mm2.

Verification
============

Reference model and cases
-------------------------

A Python model (``model/kva_model.py``) comes before the RTL and agrees with it bit for bit.
It implements every operation in the order the numerics section gives, and a generator under
``model/`` writes the bench's cases into ``tests/cases/``.

Bench runs
----------

The self-checking top-level testbench is written from this specification, independently of
the RTL. It checks every result beat bit for bit against the model, and the bench's
AXI slave, command sequencer and result sink reset with ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - three back-to-back steps of L = 2,048 with loads between them, against an in-order slave
       with 300 cycles of latency that returns whole bursts, printing ``FIGURE
       tokens_per_kcycle`` and ``FIGURE partition_tokens``, and giving the activity for power
   * - ``+test=lengths``
     - L = 1, 31, 32, 33, 40, 97 and 129, then the runs ``coefficient_slots`` and ``value_slots``
   * - ``+test=long``
     - L = 16,384
   * - ``+test=ooo``
     - read data of different IDs interleaved and out of order, AR, R and result
       back-pressure with a long ``res_tready`` stall between steps, an RRESP error
   * - ``+test=illegal``
     - each illegal command of the interface chapter, then a legal RUN, then the run ``cut_pages``
   * - ``+test=loads``
     - loads of other slots and of the page table during a step, a load into a slot in use,
       a RUN right behind its loads
   * - ``+test=reset_main``
     - ``rst_n`` in mid-step with reads outstanding, after odd and even numbers of ring
       writes, then a command in the first cycle after release; then every mark set, ``rst_n``
       at idle, and one RUN for each mark that only the reset can have cleared (the frequency
       table, query slots 0 and 1, basis slot 0, entry 100), each of which must be illegal
   * - ``+test=reset_ring``
     - ``ring_rst_n`` in mid-traffic, frames inside and just after the quiet window
   * - ``+test=ring``
     - forwarding latency and hop count, every register, a frame cut short
   * - ``+test=bist``
     - BIST with and without an injected macro fault, a start during a step and in mid-load,
       a RUN right after BIST; then every mark set, a second BIST, and one RUN for each mark
       that only BIST can have cleared (the frequency table, query slots 1 and 2, basis slot 1,
       entry 100), each of which must be illegal
   * - ``+test=nan_start``
     - a first step of L = 1 after reset, with the accumulators holding a NaN pattern
   * - ``+test=coefficient_slots``
     - pairs of steps sent back to back, the first of 1 to 4 tokens and the second of five or six
       pages, against a slave that returns whole bursts in order 0 or 100 cycles after their
       address, so that partition 0 can be offered its second page while the first page's
       coefficients are still arriving
   * - ``+test=value_slots``
     - the same pairs against a slave that offers a beat on average every 7, 12 or 20 cycles, the
       second RUN sent once the first step's coefficient burst has been taken; then six pairs sent
       back to back whose first step ends in a one-token page on partition 1, 2 or 3, in either
       of its value slots while the other holds an earlier page. The slave holds that page's
       value burst, and all read data behind it, after 6 of its 34 beats until the first step has
       sent its results, so the page's value pass is over and the other partitions have freed
       their slots while the burst still arrives, and the second step's second page for that
       partition must wait for the whole burst
   * - ``+test=cut_pages``
     - ``LOAD_PAGES`` of entries 0 to 23 cut in each way (``tlast`` on the header, on payload beat
       0 or 1, or missing on the last beat), and of entries 250 to 261 cut on payload beat 0, each
       right after a whole load of the same entries, then RUNs over single entries and over the
       range, each of which must set ``ERRORS.illegal_command`` and issue no read, and last
       entries 0 to 23 loaded whole and run
   * - partition bench ``+test=workload``
     - the partition's main bench run and its power workload: the 48 pages that partition 0
       takes in the top's workload, passes back to back, with the idle fields held as the top's
       port registers hold them
   * - partition bench ``+test=mixed``
     - the four partition indices over steps with single-token pages, passes of invalid slots,
       steps without a page and one NaN code in every token, checking m, l, the empty flag in
       every cycle after ``step_done`` and all 32 accumulator words bit for bit, also with a
       reset in mid-traffic (``+reset_at``)
   * - partition bench ``+test=bist``, ``+bist``
     - March C- through the collars, clean and with stuck bits in the coefficient and
       accumulator memories
   * - partition bench ``+test=long``, ``tiny``, ``flush``, ``spread``
     - 128 passes in one step, scores near 2^-110 whose low bits only m shows, scores that must
       flush to zero just below 2^-126, and coefficient exponents and row scales over their
       whole ranges
   * - partition bench with ``+stalls``
     - gaps in fill beats and readout requests, late pass starts and a readout 300 cycles after
       ``step_done``

In every run the bench's read slave counts each partition's outstanding bursts of each kind
from the AR and R channels, and fails on a third. In ``coefficient_slots``, ``value_slots`` and
``cut_pages`` a pair of steps, or the last step, that has not ended 24,000 cycles after the
bench sent its last RUN fails the run. The sign-off takes twelve runs at most, so ``lengths`` and ``illegal`` also run
these three, each from a reset of its own, and ``tests/run_bench.sh`` runs each of them alone by
name. ``tests/run_bench.sh --tokens 3`` (or 4) builds the bench with that B and runs it on cases
that the model writes for it.

The throughput goal is ``throughput_ratio`` = tokens per 1,000 cycles x 32 / (1,000 x B), at
least 0.95.

Sign-off
--------

The ``signoff`` command runs at both levels, ``kva_attn`` and ``kva_engine``. It checks the
bench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, setup and
hold in every mode at the slow and fast corners with extracted parasitics and 5% OCV, port
budgets and skew at port registers, slew, capacitance and fanout, placement, routing,
antennas, the power grid and static IR drop, and DRC and LVS.

The project's own scripts
-------------------------

These cover what the sign-off does not measure. Each must fail when it can't run, and each is
shown to fail once on a bad input before we rely on it.

.. list-table::
   :header-rows: 1

   * - Script
     - Passes when
   * - scan shift
     - a pattern shifted through every one of the 72 chains comes out intact on the routed
       netlist, with each chain at most 1,250 flops
   * - four-state simulation
     - no control output (valid, ready, ``ring_out_valid``, ``bist_done``, ``bist_pass``) is
       unknown after reset
   * - flat timing
     - setup and hold are met in every mode and corner on both levels' routed netlists and
       parasitics read together
   * - BIST on routed netlists
     - the ``bist`` run passes on each level's routed netlist
   * - IR sum
     - the partition's worst drop plus the top's worst drop is within 3% per rail
   * - SLVT share
     - SLVT cells are at most 25% of the cells at each level
   * - floorplan (in CI)
     - partition utilization is 66% +/- 1 at the first placement, the channel and margins are
       at most 8 um, the pins are on their planned sides, the macros have their planned
       orientations and keep-outs, the routing layers are as above, and there are 16 and 8
       chains of at most 1,250 flops
   * - clock skew and insertion
     - the top's insertion delay to the partitions matches theirs, and on every boundary path
       the clock arrivals at the two registers differ by at most 30 ps in the flat timing
   * - clock gates (partition)
     - the routed partition has the 38 gates of the Clock gates table, clocking at least a
       fifth of its registers; each of its 11 memory clock pins has a gate of its own, within
       5 um and with at most one clock buffer between; and at SS, TT and FF no gated register's
       clock arrives more than the tree's 25 ps from any ungated register's

The RTL carries assertions that a basis column reaches the ``bcast_*`` outputs of the top and
the operand registers of each partition at the cycles above.
