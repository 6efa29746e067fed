Interface of sunstone-kva
=========================

sunstone-kva computes one decode step of attention for one KV head. The host loads a key
basis, a query, the rotary frequencies and page-table entries over the command stream, then
issues RUN. The engine reads the step's KV pages over its AXI4 read port, scores and
accumulates them in four attention partitions, and sends 128 BF16 outputs on the result
stream. A byte-wide register ring carries configuration, status and memory BIST control.

This document gives what is seen at the ports and in the registers. The arithmetic is in the
numerics chapter of the specification, and the sizes come from ``kva_pkg`` (B is
``PASS_TOKENS``, 4 unless stated).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 851 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low, also ARESETn of all three AXI ports
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - clk
     - read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - clk
     - byte address of the burst
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - clk
     - 15 or 33, 6 (64 bytes), INCR
   * - ``axi_arid``
     - out
     - 2
     - clk
     - partition index of the page
   * - ``axi_arcache``, ``axi_arprot``
     - out
     - 4, 3
     - clk
     - ``AXI_ATTR`` as the read's address is taken (see Steps), held until the handshake.
       ``axi_arprot[1]`` is 1 (non-secure) on every read
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - clk
     - read data handshake
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rlast``, ``axi_rid``
     - in
     - 512, 2, 1, 2
     - clk
     - read data
   * - ``cmd_tvalid``, ``cmd_tready``
     - in, out
     - 1
     - clk
     - command stream handshake
   * - ``cmd_tdata``, ``cmd_tlast``
     - in
     - 256, 1
     - clk
     - command beats, ``tlast`` on the last beat of a command
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1
     - clk
     - result stream handshake
   * - ``res_tdata``, ``res_tlast``
     - out
     - 128, 1
     - clk
     - 8 BF16 outputs a beat, ``tlast`` on the 16th beat
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 4 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - ring bytes to the next node
   * - ``bist_done``, ``bist_pass``
     - out
     - 1, 1
     - ring_clk
     - copies of ``STATUS.bist_done`` and ``STATUS.bist_pass``, 0 from the second ``ring_clk``
       edge with ``ring_rst_n`` low, undefined before it
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static, shift clock
     - test mode and scan enable, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72, 72
     - shift clock
     - scan chains; chain 16N + k is chain k of partition N, chains 64 to 71 the top's

Clocks and resets
-----------------

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer. It must be
held low for at least four ``clk`` cycles, and ``ring_rst_n`` for at least four ``ring_clk``
cycles, so that the asserted reset reaches every register's synchronous reset before it is
released. Every
valid and ready output (``axi_arvalid``, ``axi_rready``, ``cmd_tready``, ``res_tvalid``) is
forced low from the asynchronously asserted synchronizer output, so no transfer completes on
the edge where the reset arrives. These outputs stay low until the logic behind them is out
of reset. ``rst_n`` is the interface reset of the AXI4 read port and both streams, so the NoC
port, the sequencer and the vector unit reset their side with it, and no read is outstanding
after it.

``ring_rst_n`` is synchronized into the ring domain in the same way. ``ring_out_valid`` is low
while the ring domain is in reset. Each reset is also synchronized into the other domain, where
it resets that domain's end of every crossing (see Ring).

In test mode (``test_mode`` = 1) the reset synchronizers are bypassed, so scan controls the
reset of every flop directly.

Command stream
--------------

A command is one header beat followed by its payload beats. ``cmd_tlast`` must be set on the
last beat of each command and on no other. The decoder takes commands strictly in order. The
header beat has the opcode in bits 7:0 and the fields below. Bits not listed must be zero and
are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Header fields
     - Payload beats
   * - 0x01
     - ``LOAD_BASIS``
     - [8] basis slot (0 or 1)
     - 128
   * - 0x02
     - ``LOAD_QUERY``
     - [9:8] query slot (0 to 2)
     - 8
   * - 0x03
     - ``LOAD_FREQ``
     - none
     - 8
   * - 0x04
     - ``LOAD_PAGES``
     - [24:16] first entry, [41:32] entry count (1 to 512)
     - ceil(count / 8)
   * - 0x05
     - ``RUN``
     - [8] basis slot, [10:9] query slot, [24:16] first page-table entry, [46:32] length L
       (1 to 16,384), [95:64] position of token 0, [167:128] KV base address
     - 0

Payloads:

* ``LOAD_BASIS`` beat j (0 to 127) is basis column j: byte c (bits 8c+7:8c) is basis[c][j] in
  E4M3. Bytes 0 to 15 go to basis memory 0 and bytes 16 to 31 to basis memory 1, at address
  slot x 128 + j.
* ``LOAD_QUERY`` beat b (0 to 7) holds q[8b + k] in bits 16k+15:16k and q[8b + 64 + k] in bits
  128+16k+15:128+16k, for k = 0 to 7, in BF16. Each beat writes query words slot x 64 + 8b + k,
  each word {q[i + 64], q[i]} with q[i] in the low half.
* ``LOAD_FREQ`` beat b holds f[8b + k] in bits 32k+31:32k, for k = 0 to 7. f[i] is the rotary
  frequency of pair i in turns per position, times 2^32. It is written to query word 192 + i.
* ``LOAD_PAGES`` beat b holds entries first + 8b + k in bits 32k+31:32k. Entries beyond the
  count in the last beat are ignored. An entry is the number of a 4 KB frame.

Loaded marks
~~~~~~~~~~~~

Each basis slot, each query slot and the frequency table has a loaded mark, and each
page-table entry has a valid mark. A load clears its mark at its header and sets it after its
last payload beat is written. An entry's valid mark is set when it is written with a value
below 2^28 and cleared when it is written with a larger one. ``rst_n`` and memory BIST clear
every mark.

Illegal commands
~~~~~~~~~~~~~~~~

A command is illegal, is dropped, and sets the sticky ``ERRORS.illegal_command`` bit, when:

* its opcode is unknown, or a query slot is 3;
* ``cmd_tlast`` comes before the command's last beat, or is missing on it. A load cut short
  leaves its mark clear, and a ``LOAD_PAGES`` cut short, on its header or on any payload beat,
  leaves the valid mark of every entry in its range clear. Beats after a missing ``tlast`` are
  discarded up to and including the next beat with ``tlast``;
* ``LOAD_PAGES`` has a count of 0 or first + count above 512;
* ``RUN`` has L = 0 or L above 16,384, a KV base with bits 11:0 not zero, a basis slot, query
  slot or frequency table that is not loaded, first entry + ceil(L / 32) above 512, or an entry
  in that range whose valid mark is clear (not loaded since reset or BIST, or 2^28 or more).

An illegal header without ``cmd_tlast`` is discarded with every beat up to and including the
next beat with ``cmd_tlast``. A dropped ``RUN`` gives no result.

Decoder timing
~~~~~~~~~~~~~~

Edges here are ``clk`` edges, and a beat's handshake is the edge at which ``cmd_tvalid`` and
``cmd_tready`` are both high. The decoder holds up to two beats and works on one at a time, in
order. It starts on a beat at the edge of the beat's handshake or at the edge at which it finished
the beat before, whichever is later, and a header also waits for the clearing of a cut
``LOAD_PAGES`` range. A beat therefore waits behind the beats ahead of it: a header taken the
edge after a ``LOAD_PAGES`` beat of 8 entries that did not wait, waits 7 edges. With no step
running or accepted, the decoder finishes a beat this many edges after it starts on it:

.. list-table::
   :header-rows: 1

   * - Beat
     - Edges
   * - header of a load
     - 3
   * - header of a legal ``RUN``, whose step is accepted at the edge that finishes it
     - 3 + G
   * - header of a ``RUN`` dropped for an entry in its k-th group
     - 2 + k
   * - any other illegal header
     - 2
   * - ``LOAD_BASIS`` payload beat
     - 1
   * - ``LOAD_QUERY`` or ``LOAD_FREQ`` payload beat
     - 8
   * - ``LOAD_PAGES`` payload beat
     - the entries it writes: 8, or fewer in the last beat
   * - payload beat with ``cmd_tlast`` wrong, and each beat then discarded
     - 1

G is the number of groups of 16 entries, aligned to 16, that a ``RUN``'s or a ``LOAD_PAGES``'s
range touches. A ``LOAD_PAGES`` with a legal range that is cut on its header or on a payload beat
clears its range in the G edges after that beat is finished; discarded beats go on meanwhile,
and the next header waits. The error event of an illegal command is raised at the edge that
finishes the beat that makes it illegal, and the crossing to the ring domain takes it at the next
edge (see Registers).

While a step runs or is accepted, the figures hold for ``RUN`` headers, illegal headers, wrongly
framed and discarded beats. A load's header then also waits for its slot (see Loads while steps
run), the first payload beat of a ``LOAD_BASIS``, ``LOAD_QUERY`` or ``LOAD_FREQ`` waits for the
running pass to end, and each ``LOAD_PAGES`` entry waits an edge for each page-table read of the
walker. The ports do not show these three waits, and no figure is given for them.

Steps
-----

A legal ``RUN`` becomes a step. One step runs and one more may be accepted behind it; a third
``RUN``, legal or not, waits, with ``cmd_tready`` low, until the running step ends. A step ends
when its last result beat has been sent. Results leave in ``RUN`` order.

The step walks page-table entries first to first + ceil(L/32) - 1. Page k holds tokens 32k to
32k + 31 (those below L are valid) at frame entry[first + k], whose byte address is KV base +
entry x 4096, modulo 2^40. Token n has position pos0 + n, modulo 2^32.

A page is laid out as follows:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 1,023
     - coefficients: token t at bytes 32t to 32t + 31, coefficient c at byte 32t + c (E4M3)
   * - 1,024 to 3,199
     - 8 groups of 272 bytes: a 16-byte scale beat, then 16 code rows of 16 bytes
   * - 3,200 to 4,095
     - unused

Group g holds the rows of tokens 4g to 4g + 3. Row 4t' + r of a group (t' = 0 to 3, r = 0 to
3) holds elements 32r to 32r + 31 of token 4g + t', element e in bits 4e+3:4e of the row (E2M1,
bit 3 the sign). Byte 4t' + r of the scale beat is that row's E8M0 scale.

Each page is read as two INCR bursts of 64-byte beats with ``axi_arid`` set to the page's
partition (k mod 4): 16 beats of coefficients from the frame's start and 34 beats of values from
byte 1,024. Coefficient bursts are issued ahead of value bursts. A burst is issued only when its
partition has a free page slot of that kind. Read data of one ID arrives in order, and beats of
different IDs may interleave. ``axi_rready`` does not depend on ``axi_rid`` in the same cycle.
It is high only while the top's four holding registers of read data, one for each partition, are
free, and after every beat taken it stays low for at most 7 cycles at B = 2, 9 at B = 3 and 10
at B = 4. In that time the beat's partition takes the burst's header beat, if it is still
pending, and the beat's four quarters, and it holds ``fill_ready`` low for each coefficient read
(up to B in a row after a pass starts) and each code read (one in 8 cycles) that it plans (see
Fill). A beat with ``axi_rresp`` other than OKAY sets the sticky ``ERRORS.axi_rresp`` bit, and
its data is used as returned.

A read's ``axi_arcache`` and ``axi_arprot`` are taken together with its address. They are the
main domain's copy of ``AXI_ATTR`` in the cycle before ``axi_arvalid`` rises, and they hold from
then until the handshake, when a write crosses and through a ring reset alike. The main copy
changes at one ``clk`` edge n when a write crosses or the ring is reset (see Ring). A read whose
``axi_arvalid`` rises at edge n or earlier carries the old value, and a read whose
``axi_arvalid`` rises at edge n + 1 or later carries the new one. A read that waits across edge
n therefore keeps the old value, and the new one goes out with the next read. Between reads the
two ports keep the last read's value, and after ``rst_n`` they read ARCACHE 3 and ARPROT 2 until
the first read.

Loads while steps run
~~~~~~~~~~~~~~~~~~~~~

Loads and ``RUN`` are accepted while a step runs, with the outcomes below.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - ``LOAD_BASIS`` or ``LOAD_QUERY`` into a slot that the running or accepted step uses
     - waits (``cmd_tready`` low after the header) until no running or accepted step uses the
       slot, then loads
   * - ``LOAD_BASIS`` or ``LOAD_QUERY`` into another slot during a step
     - is written between two passes. The next pass starts after the load's last beat, so the
       step is delayed by the load's beats
   * - ``LOAD_FREQ`` while a step runs or is accepted
     - waits (``cmd_tready`` low after the header) until no step runs or is accepted
   * - ``LOAD_PAGES`` that overlaps the entries of the running or accepted step
     - waits (``cmd_tready`` low after the header) until no running or accepted step uses those
       entries
   * - ``LOAD_PAGES`` into other entries
     - written in cycles that the walker leaves free
   * - ``RUN`` behind a load of the same slot
     - sees the new contents, since commands are taken in order
   * - any command during memory BIST
     - waits (``cmd_tready`` low) until BIST ends

Result stream
-------------

Each step sends 16 beats. Beat b carries outputs 8b + k in bits 16k+15:16k (BF16), and beat 15
has ``res_tlast``. ``res_tready`` may be held low for any time. The step then stays unfinished,
and the next step runs until it needs the partitions' accumulators.

Ring
----

The ring is byte-wide at 250 MHz and the block is one node on it. A frame is six bytes on six
consecutive cycles with ``ring_in_valid`` high:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count. The frame is for this node when it is 0
   * - 1
     - bit 7 write (1) or read (0), bits 6:0 register address
   * - 2 to 5
     - data, bits 7:0 first

The node counts six bytes a frame from the first byte with ``ring_in_valid`` high, and starts
again after any cycle with ``ring_in_valid`` low. After ``ring_rst_n`` rises it counts from the
first byte with ``ring_in_valid`` high in ring cycle 4 or later, counted as for the quiet window
below, and drops the bytes before it.

The node forwards every byte to ``ring_out_*`` exactly ``RING_LATENCY`` (3) ring cycles after
it arrives, with byte 0 decremented by one (modulo 256). For a frame addressed to it, the node
performs a write and forwards the data unchanged, or replaces the data of a read with the
register's value. A write takes effect at the ``ring_clk`` edge after the one that takes its
sixth byte. An unknown address reads as 0 and ignores writes. A frame whose ``ring_in_valid``
drops before its sixth byte is not acted on. Its bytes are forwarded as any frame's, with byte 0
decremented, and a read for this node cut after its fifth byte carries the register's byte 0 in
its byte 2.

While ``ring_rst_n`` is low, ``ring_out_valid`` is low and incoming bytes are dropped. A frame
whose first byte arrives within ``RING_RESET_QUIET`` (16) ring cycles after ``ring_rst_n`` rises
(the first rising edge of ``ring_clk`` with ``ring_rst_n`` high counts as cycle 1) is dropped
whole: it is neither forwarded nor acted on. A frame starting in cycle 17 or later is taken.

A frame carries no security state, so the engine cannot tell whether the software that wrote
``AXI_ATTR`` may make secure accesses. Every read is therefore non-secure: ARPROT[1] is fixed
at 1 in both domains, through either reset and while ``AXI_ATTR`` crosses, and no ring writer
can make the engine read secure memory.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4B564104
     - identity. [7:0] is the design's revision (0x04), [31:8] is 0x4B5641
   * - 0x01
     - ``CONTROL``
     - W1S
     - 0
     - [0] ``bist_start``: a write of 1 requests memory BIST. It clears when the request is
       answered (started or refused) or when the main domain is reset. Writing 0 has no effect
   * - 0x02
     - ``AXI_ATTR``
     - RW
     - 0x23
     - [3:0] ARCACHE, [6:4] ARPROT of the following reads (see Steps). Bit 5 (ARPROT[1],
       non-secure) reads 1 and ignores writes
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - [0] busy (a step runs or is accepted), [1] ``bist_running``, [2] ``bist_done``, [3]
       ``bist_pass``, [4] main domain in reset
   * - 0x04
     - ``ERRORS``
     - W1C
     - 0
     - [0] ``axi_rresp``, [1] ``illegal_command``, [2] ``bist_refused``. An error event that
       reaches ``ERRORS`` at the ``ring_clk`` edge of a clearing write sets its bit
   * - 0x05
     - ``BIST_FAIL_LO``
     - RO
     - 0
     - fail bits of macros 0 to 31
   * - 0x06
     - ``BIST_FAIL_HI``
     - RO
     - 0
     - [4:0] fail bits of macros 32 to 36
   * - 0x07
     - ``SCRATCH``
     - RW
     - 0
     - free for the host

The registers live in the ring domain. ``AXI_ATTR`` and ``CONTROL.bist_start`` cross to the main
domain, and ``STATUS``, the BIST results and error events cross back, each by a request and
acknowledge handshake. When no earlier write of the same register is crossing, a write of
``AXI_ATTR``, or of 1 to ``CONTROL.bist_start``, reaches the main domain at the third ``clk``
edge after the first ``ring_clk`` edge that follows the register's write, or at the fourth when
the synchronizer's first stage resolves late. ``CONTROL.bist_start`` clears at the third or
fourth ``ring_clk`` edge after the main domain starts or refuses BIST. A change of the main
domain's status reaches ``STATUS`` and the BIST registers within 9 ring cycles. An error event
reaches ``ERRORS`` within 9 ring cycles of the ``clk`` edge at which the crossing takes it: the
edge after an illegal command's event (see Decoder timing), or the edge after the handshake of a
read beat with ``axi_rresp`` other than OKAY.

Both ends of every crossing are reset when either domain is reset. After either reset ends, the
ring side sends its configuration again and the main side its status, so no transfer is
replayed or lost:

* ``rst_n`` alone clears ``CONTROL.bist_start``, ``STATUS`` and the BIST fail bits (the main
  domain's BIST results are gone), and keeps ``AXI_ATTR``, ``ERRORS`` and ``SCRATCH``. Error
  events that have not reached ``ERRORS`` are lost. After the release the main side takes
  ``AXI_ATTR`` again before it issues a read, so a step waits while ``ring_rst_n`` is low.
* ``ring_rst_n`` alone returns every register to its reset value. The main side keeps running;
  a BIST that runs goes on, and its result and current status are sent again after the
  release. Error events that were in flight are lost. ``AXI_ATTR`` returns to 0x23 in the
  main domain too.

After either reset ``STATUS`` and the BIST registers hold the main domain's status again from
ring cycle 5 after the release, counted as for the quiet window, or from cycle 6 when a
synchronizer's first stage resolves late.

The main copy of ``AXI_ATTR`` takes a write at the edge given above. When ``ring_rst_n`` falls,
the main copy returns to 0x23 at the second ``clk`` edge. A read that waits for ``axi_arready``
then keeps its address and attributes until its handshake, and the next reads carry 0x23 until a
write crosses. When ``rst_n`` is asserted, ``axi_arvalid`` falls at once and the read is dropped
(see Clocks and resets). From the second ``clk`` edge with ``rst_n`` low, ``axi_arcache`` and
``axi_arprot`` read 3 and 2. Until then they keep the dropped read's values, except that the
walker's own reset arrives one edge after ``rst_n`` falls, so the walker can still take another
read's address at the first edge. That read never shows ``axi_arvalid``, but its attributes are
on the ports for one cycle. In test mode, where the reset synchronizers are bypassed, both
changes come at the first edge.

Memory BIST
-----------

A write of ``CONTROL.bist_start`` = 1 asks for BIST. It is taken only when the engine is idle, and
is otherwise refused: ``ERRORS.bist_refused`` is set and the request clears. For a request that
reaches the main domain at ``clk`` edge A (see Registers), the engine is not idle when BIST runs,
when a header's handshake is at edge A or A + 1, or when by edge A + 7 a step runs or is accepted, a
command taken still has beats due, or the decoder has not finished every beat taken or the clearing
of a cut range (see Decoder timing). After a header whose handshake is at edge h and that does not
wait, a request is so refused up to edge h + 26 for a ``LOAD_PAGES`` of 512 entries cut on its
header or a ``RUN`` over 512 entries dropped for its last entry, and up to edge h + 25 when h is the
handshake of a payload beat that cuts such a ``LOAD_PAGES``. The window ends an edge earlier for
each group of 16 entries fewer that the range touches or that a dropped ``RUN`` leaves unchecked,
and an edge later for each edge that the header or beat waits. After a legal ``RUN``, requests are
refused until its step ends. ``cmd_tready`` is low from edge A + 1 until the edge after a refusal,
and while BIST runs. While BIST runs, ``STATUS.bist_running`` is set.

BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on all 37 macros in
lockstep over a 256-word sweep. A macro with fewer words skips the addresses it lacks, and the
1R1W accumulators take their read and write in separate cycles. Every bit of a word gets the
pattern, the unused accumulator bits included. The run takes under 3,000 cycles. It leaves every
macro at zero and clears every loaded and valid mark. At the end ``bist_done`` is set,
``bist_pass`` is set when no macro failed, and the fail bit of each macro that read a wrong
value is set. The results hold until the next BIST or a main reset.

.. list-table::
   :header-rows: 1

   * - Index
     - Macro
   * - 8N
     - coefficient memory of partition N (fakeram7_64x256)
   * - 8N + 1 to 8N + 4
     - code memories 0 to 3 of partition N (fakeram7_256x34)
   * - 8N + 5 to 8N + 7
     - accumulator memories 0 to 2 of partition N (fakeregfile_32x46)
   * - 32, 33
     - basis memories 0 and 1 (fakeram_256x128)
   * - 34
     - query and frequency memory (fakeram7_256x32)
   * - 35, 36
     - page-table memories 0 and 1 (fakeram7_256x32), entries 0 to 255 and 256 to 511

Partition ports
---------------

Every partition port is registered on both sides of the boundary. ``kva_attn`` has these ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, from the top's synchronizer
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - fill handshake
   * - ``fill_header``
     - in
     - 1
     - the beat is a page header
   * - ``fill_data``
     - in
     - 128
     - header or page data
   * - ``bcast_valid``
     - in
     - 1
     - a basis column is broadcast this cycle
   * - ``bcast_first``
     - in
     - 1
     - column 0, the first of a pass
   * - ``bcast_last_pass``
     - in
     - 1
     - the pass is the step's last (set on every column of it)
   * - ``bcast_odd``
     - in
     - 1
     - the column is i + 64, the second of pair i
   * - ``bcast_basis``
     - in
     - 256
     - basis column, byte c is basis[c][j]
   * - ``bcast_query``
     - in
     - 16
     - q[j]
   * - ``bcast_freq``
     - in
     - 32
     - f[i], on the first column of each pair
   * - ``step_start``
     - in
     - 1
     - pulse: a step was accepted
   * - ``step_pages``
     - in
     - 8
     - pages of this partition in that step (0 to 128)
   * - ``step_ready``
     - out
     - 1
     - the next B tokens are loaded (or none are left) and a batch buffer is free
   * - ``step_coef_free``, ``step_value_free``
     - out
     - 1
     - pulse: a coefficient or value page slot became free
   * - ``step_done``
     - out
     - 1
     - pulse: the step's last value pass is complete and ``acc_m``, ``acc_l``, ``acc_empty`` hold
       its result
   * - ``acc_req``, ``acc_addr``
     - in
     - 1, 5
     - read request of accumulator word ``acc_addr``
   * - ``acc_valid``, ``acc_data``
     - out
     - 1, 128
     - the word read, lane k (bits 32k+31:32k) holds element 4w + k
   * - ``acc_m``, ``acc_l``, ``acc_empty``
     - out
     - 32, 32, 1
     - the step's running maximum, sum and empty flag
   * - ``bist_en``
     - in
     - 1
     - the collars take the macros
   * - ``bist_we``, ``bist_re``
     - in
     - 1
     - write or read-and-compare at ``bist_addr``
   * - ``bist_addr``
     - in
     - 8
     - word address of the sweep
   * - ``bist_data``
     - in
     - 1
     - pattern bit, written to every bit or expected in every bit
   * - ``bist_clear``
     - in
     - 1
     - clears the fail bits
   * - ``bist_fail``
     - out
     - 8
     - sticky fail bits, bit i for macro 8N + i
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan enable and test mode

Fill
~~~~

The top sends each burst as a header beat followed by four fill beats for every 512-bit read
beat, bits 127:0 of the read beat first. A header beat has:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - kind: 0 coefficients (64 data beats follow), 1 values (136 data beats follow)
   * - 1
     - page slot
   * - 13:8
     - valid tokens in the page (1 to 32)
   * - 63:32
     - position of the page's first token

A partition's pages, across steps, use slots 0, 1, 0, 1 in the order they are sent, and the top
sends a page into a slot only after the partition has freed it. Both slots of each kind are free
after reset. A partition writes a coefficient row when it has both halves of a token, keeps a
scale beat in a register, and writes each code row with its scale byte. A fill write never
meets a compute read, because ``fill_ready`` is low for one cycle for each coefficient or code
read that the partition plans, whatever the beat.

Passes
~~~~~~

The top starts a pass when every partition shows ``step_ready``, and then ignores
``step_ready`` for 16 cycles while the partitions update it. A pass is 128 consecutive cycles
with ``bcast_valid`` set, in column order 0, 64, 1, 65, ..., 63, 127. The top runs
ceil(T0 / B) passes a step, where T0 is the number of tokens that partition 0 holds (the most of
any partition); a partition that has fewer tokens fills the later passes with invalid slots.
Passes run back to back unless a load or a partition holds them.

A partition frees a coefficient slot once the last of its tokens has been taken into a pass and
the slot holds all 32 rows of its burst, and a value slot once the last value pass of its tokens
is complete and the slot holds all 128 code rows of its burst. A page with fewer than 32 valid
tokens still arrives as whole bursts. Its value passes run in pass
order, and the first value pass of a step waits until the previous step's accumulators have been
read out. ``step_ready`` is low while both batch buffers are taken.

Pass starts outside the rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition does not check the pass start rule. It takes a new token set at every column
with ``bcast_first`` set and counts the pass's columns from there, so a caller other than the
top must keep the rule as the top does. A pass that starts while ``step_ready`` is low has no
defined result. The set then holds whatever the loader had put together by that cycle: slots
that it had not reached keep the previous pass's tokens, a coefficient read still in flight
lands after the set was taken, and the loader goes on after the tokens it had already taken.
Tokens are scored twice or not at all, a value pass can wait for code rows that no burst will
bring, and the step may never end. The same holds for a second ``bcast_first`` inside a pass
and for ``bcast_odd`` out of the column order. Only a reset brings the partition back to a
defined state.

Readout
~~~~~~~

After ``step_done`` the top requests words 0 to 31 once each, in order, with ``acc_req`` and
``acc_addr``, and the partition answers each with ``acc_valid`` a few cycles later. The request of
word 31 ends the readout. ``acc_m``, ``acc_l`` and ``acc_empty`` hold until the next
``step_done``.

Memory BIST
~~~~~~~~~~~

While ``bist_en`` is set, each collar drives its macro from ``bist_we``, ``bist_re`` and
``bist_addr`` instead of the function, and a macro whose depth is below the address does
nothing. One cycle after a read's data is captured, the collar compares every bit with
``bist_data`` of that read and sets its fail bit on a mismatch.

Test ports
----------

``scan_en`` and ``test_mode`` are 0 in functional use and in BIST. In the shift mode both are 1
and both clocks run at 10 ns. Scan chains are inserted after synthesis. Until then the RTL ties
``scan_out`` low.
