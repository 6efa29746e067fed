040: the decoder's timing at the ports, and the BIST refusal window counted from the arrival
============================================================================================

The interface chapter (Memory BIST) gave the BIST refusal window in edges counted one ``clk`` edge
before the edge at which the interface chapter (Registers) says a request reaches the main domain,
so every figure of it was one edge early. It also moved the window by the time a beat waits in the
decoder behind earlier beats, and no document gave that time; the same wait delays an illegal
command's error event, so a reader at the ports could not count the 9 ring cycles to ``ERRORS``.
The design's outcomes serve (a refused request sets ``ERRORS.bist_refused`` and the host can ask
again, and the error event does arrive), so only the documents changed. The interface chapter now
has a subsection Decoder timing (Command stream) that gives when the decoder starts and finishes
each beat and when an illegal command's event is raised; Registers counts an error event's 9 ring
cycles from the edge at which the crossing takes it; and Memory BIST gives the window from the
arrival edge A in terms of the decoder's timing. The RTL and the benches are those of commit
96434e3. No layout or sign-off run was made.

Derivation from the RTL
-----------------------

Arrival. In ``kva_ring_cdc.sv`` the ring side raises ``bist_request`` at the ``ring_clk`` edge
after the write of ``CONTROL``. The two-stage synchronizer (``kva_sync.sv``) has it at its output
after the second ``clk`` edge that follows, and ``kva_bist_ctrl.sv`` leaves ``IDLE`` for ``SETTLE``
at the third: that is the edge A at which the Registers sentence has the request reach the main
domain. Run 039 counted its offsets from the edge after which the controller's ``start_request``
input is high, which is A - 1. The controller decides at A + 8 on ``idle`` in the cycle after edge
A + 7 (``SETTLE_CYCLES`` = 8). Its ``busy``, from A, holds ``cmd_tready`` low from edge A + 1 (the
register in ``kva_cmd.sv``) until the edge after the controller leaves ``SETTLE`` on a refusal, and
keeps a header taken at A or A + 1 from being popped, so such a header is always refused; a header
taken at A - 1 is popped at A.

Decoder. In ``kva_cmd.sv`` a beat taken at edge h is in the two-entry buffer from h. A header is
popped in the cycle after the later of h and the edge at which the decoder returned to
``S_HEADER`` with ``clearing`` low, and is decoded in the next cycle; a payload beat is worked on
from the cycle after the later of h and the edge at which the beat ahead left the buffer. Calling
that later edge s, the decoder finishes the beat (returns to ``S_HEADER``, or pops the beat) at:

* s + 2 for an illegal header, which raises ``illegal_event`` at that edge;
* s + 3 for a load's header (``S_DECODE``, then ``S_WAIT`` one cycle when the slot is free);
* s + 2 + k for a ``RUN`` whose scan (``S_SCAN``, one group of 16 marks a cycle) finds a clear
  mark in its k-th group, with the event at that edge, and s + 3 + G for a legal ``RUN``, which
  ``S_ACCEPT`` accepts at that edge: a ``RUN`` is taken only with fewer than two claims, so
  ``S_ACCEPT`` never finds two live steps;
* s + 1 for a ``LOAD_BASIS`` beat (one pop a cycle with ``load_grant``), s + 8 for a
  ``LOAD_QUERY`` or ``LOAD_FREQ`` beat and s + n for a ``LOAD_PAGES`` beat of n entries (one word
  a cycle with ``load_grant`` or ``page_write_ready``);
* s + 1 for a payload beat with bad framing, with the event at that edge, and for a discarded beat.

A ``LOAD_PAGES`` cut on its header or on a payload beat sets ``clearing`` at the edge that finishes
that beat, for G cycles; ``S_DISCARD`` pops beats meanwhile, and only ``S_HEADER`` waits for it.
The crossing takes the event at the next edge (``pending_errors`` in ``kva_ring_cdc.sv``), the edge
from which run 034 measured the 3 to 9 ring edges to ``ERRORS``. With no step live,
``load_grant`` (``kva_bcast.sv``) and ``page_write_ready`` (``kva_store.sv``) are high whenever
asked for. During a step, ``load_grant`` waits for the running pass of 128 columns to end and then
holds for the whole load, since a pass starts only with ``load_request`` low, and
``page_write_ready`` is low in each cycle the walker reads the page table (``kva_walker.sv``).

Window. ``idle`` is high in the cycle after edge A + 7 only when the decoder is in ``S_HEADER``
with an empty buffer, no live step and ``clearing`` low: when every beat taken has been finished,
and the clearing has ended, by A + 7. A header at h that does not wait gives s = h, so a
``LOAD_PAGES`` of 512 entries cut on its header clears up to h + 2 + 32 and a ``RUN`` dropped at
its 32nd group finishes at h + 34: refused up to A = h + 26. A payload beat that cuts such a load
gives h + 1 + 32: refused up to h + 25.

Measured
--------

``runs/040-decoder-timing/sweep_top.sh`` builds ``kva_engine`` with the macro models, as the top
bench takes them, and ``runs/040-decoder-timing/top_bench.sv`` in Verilator 5.046, with ``clk`` at
851 ps, ``ring_clk`` at 4 ns from 0.7 ns, no read answered and ``res_tready`` high. The bench
sends one ring write of ``CONTROL`` = 1 and finds the arrival A from the ports as the Registers
sentence counts it: the write takes effect at the ring edge after the one that takes the sixth
byte (checked against ``CONTROL`` in the node), and A is the third ``clk`` edge after the next ring
edge (in simulation the first stage always resolves on time). In every run the BIST controller
left ``IDLE`` at A. For each scenario the stream was delayed by 0 to 62 cycles, with A fixed, and
the outcome read back over the ring from ``ERRORS`` and ``STATUS``. Offsets are A minus the marked
beat's handshake edge.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Offsets run
     - Refused at
     - Interface chapter as now
   * - one beat of opcode 0x77 (a)
     - -16 to 46
     - -1 to 0
     - A or A + 1
   * - ``LOAD_PAGES`` 0, 512 cut on its header (b)
     - -16 to 46
     - -1 to 26
     - up to h + 26
   * - ``LOAD_PAGES`` 100, 300 cut on its header, G = 19 (c)
     - -16 to 46
     - -1 to 13
     - 13 groups fewer: h + 13
   * - loads, ``LOAD_PAGES`` 0, 512 with entry 511 at 2^28, 60 idle cycles, ``RUN`` over 512 entries
       (d)
     - -9 to 53
     - -1 to 26
     - up to h + 26
   * - ``LOAD_PAGES`` 0, 512 whose first payload beat, 20 cycles after the header, has
       ``cmd_tlast`` (e)
     - -14 to 48
     - -14 to 25
     - payload due before the beat; up to h + 25
   * - as (d), the ``RUN`` header taken right behind the last page beat
     - -12 to 50
     - -12 to 33
     - the header waits 7: h + 26 + 7

Requests before the marked beat in (e) and in the last scenario find a payload still due and are
refused as before; in (a) to (d) those at -2 and earlier are started, the beat waiting with
``cmd_tready`` low. The sweep prints, for the record:

.. code-block:: text

   a_unknown handshake edge 193 refused at offsets: -1 0
   b_cut_header_512 handshake edge 193 refused at offsets: -1 0 1 ... 25 26
   c_cut_header_100_300 handshake edge 193 refused at offsets: -1 0 1 ... 12 13
   d_run_bad_last handshake edge 1027 refused at offsets: -1 0 1 ... 25 26
   e_cut_beat0_512 handshake edge 214 refused at offsets: -14 -13 ... 24 25
   f_run_bad_last_behind handshake edge 974 refused at offsets: -12 -11 ... 32 33

(each list is whole from its first offset to its last; ``...`` stands for the offsets between).
The same bench, without a request, gives the decoder's event and ``ERRORS.illegal_command``:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Marked handshake
     - Event raised
     - From Decoder timing
     - ``ERRORS`` set, ring edges after the crossing takes it
   * - (a), (b), (c)
     - 193
     - 195
     - s = h, 2
     - 3
   * - (d)
     - 1027
     - 1061
     - s = h, 2 + 32
     - 5
   * - (e)
     - 214
     - 215
     - s = h, 1
     - 5
   * - as (d), header behind the last page beat
     - 974
     - 1015
     - waits 7, 2 + 32
     - 9
   * - ``RUN`` first 0, L = 2,208 at 643, ``RUN`` first 10, L = 1,248 at 645, both legal, then
       0x77 at 648
     - 648
     - 660
     - the ``RUN``\ s finish at 643 + 3 + 5 = 651 and 651 + 3 + 4 = 658, so waits 10, 2
     - 6

In the last row two steps are accepted and never end: the error event is 12 edges after the 0x77
handshake, as the subsection counts it, and a read of ``ERRORS`` dated from the handshake alone
would expect it 10 edges sooner.

``runs/040-decoder-timing/sweep_decoder.sh`` builds the decoder alone
(``runs/040-decoder-timing/decoder_bench.sv``) with ``load_grant`` and ``page_write_ready`` high and
every accepted step retired in the next cycle, and feeds it seeded random streams of 2,000
commands: loads of every kind, legal and with ``cmd_tlast`` early, late or on the header, cut and
bad-range ``LOAD_PAGES``, ``RUN``\ s legal and dropped for each reason, unknown opcodes, discarded
beats, and gaps of 0 to 64 cycles. From the handshake edges alone the bench models each beat as
the subsection gives it and compares every illegal event's edge, every step's acceptance edge and
``idle`` after every edge with the design. Seeds 1 to 40 match in every compared edge (1,117 to
1,219 events, 19 to 52 acceptances and 134,375 to 159,167 edges of ``idle`` a seed, and waits of
up to 35 edges); with the model's legal ``RUN`` one edge longer, seed 1 gives 46 mismatches:

.. code-block:: text

   RESULT seed 1 commands 2000 beats 33583 events 1177/1177 accepts 25/25 idle 140894/140894 waited 4701 max_wait 24 mismatches 0
   RESULT seed 40 commands 2000 beats 37399 events 1179/1179 accepts 35/35 idle 153219/153219 waited 4489 max_wait 11 mismatches 0
   faulted model: RESULT seed 1 commands 2000 beats 33583 events 1177/1177 accepts 25/25 idle 140892/140894 waited 4703 max_wait 24 mismatches 46

The first model missed in two places, which the subsection now states: a discarded beat goes on
while a cut range is cleared, and only a header waits for the clearing.

Not run
-------

The waits during a step that the subsection leaves without a figure (a load's slot, the end of
the running pass, the walker's page-table reads) were derived from the RTL and not measured; the
top scenarios with steps live had no load behind them. The synchronizer's late resolution, which
moves A to the fourth edge, is not modelled here; the window counts from A either way. Both
benches ran at the built B = 2 only; the decoder and the BIST controller do not depend on B. The
sweeps are a record of this run, outside make and CI; no test was added. The signoff ``design``
check ran at both levels on the changed interface chapter.
