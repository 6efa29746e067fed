039: when a BIST request is refused after a RUN or a cut LOAD_PAGES
===================================================================

The interface chapter (Memory BIST) called the engine idle once no step ran or was accepted and no
header was taken whose payload was still due. By that sentence a request that follows a ``RUN``
dropped for an entry, or a ``LOAD_PAGES`` cut on its header, should run, since neither command has
a payload left. On the RTL of commit 547c198 such a request is refused for up to 25 ``clk`` edges
after the header's handshake. The design's outcome serves (the refusal sets ``ERRORS.bist_refused``
and the host can ask again), so only the documents changed: the interface chapter now names the
entry check of a ``RUN`` and the clearing of a cut ``LOAD_PAGES`` range as decoder work and gives
the window, and the specification (Memory BIST) and the integration notes (Test interface) point to
it. The RTL and the benches are as they were. No layout or sign-off run was made.

Derivation from the RTL
-----------------------

In ``kva_cmd.sv`` the decoder reports ``idle`` only in ``S_HEADER`` with no live step, no beat
in its buffer and ``clearing`` low. A header taken at edge E is popped at E + 1 and decoded in
the next cycle. A ``RUN`` then checks its entries in ``S_SCAN``, and a ``LOAD_PAGES`` cut on its
header clears its range with ``clearing`` high, 16 entries a cycle in both, over the G groups of
16 (aligned to 16) that the range touches, so ``idle`` returns in the cycle after edge
E + G + 2. A ``LOAD_PAGES`` cut on a payload beat whose handshake is at E starts clearing one
cycle sooner, in the cycle after E + 1. In ``kva_bist_ctrl.sv`` a request seen after edge R
moves the controller to ``SETTLE`` at R + 1 and is decided at R + 9 on the ``idle`` of the cycle
before, ``SETTLE_CYCLES`` = 8. The request is therefore refused up to R = E + G - 7 after a
header and R = E + G - 8 after a cutting beat, which for the whole table of 512 entries (G = 32)
is the 25th and 24th edge. A ``RUN`` dropped at a group ends its check there, a legal ``RUN``
is accepted as a step, and a header or beat that waits in the buffer behind earlier beats moves
the window by its wait. From R = E - 2 on, ``busy`` of the settling controller holds a header
taken at E in the buffer, so the request is refused for every header; from R = E - 3 down, the
controller's ``busy`` already keeps ``cmd_tready`` low at E, and the header is not taken there.
The entry check of a ``RUN`` is in the decoder of 1.3 as well (``v1.3``, where ``idle`` lacks
only ``clearing``); the clearing of a cut range came with 1.4.

Measured
--------

``runs/039-bist-idle/sweep.sh`` builds the decoder and the BIST controller alone in Verilator
5.046, as ``kva_engine`` wires them, with the load grant and the page-write ready held high and no
step retired (``runs/039-bist-idle/bench.sv``), and moves the edge at which the request reaches
the main domain from 12 edges before the marked beat's handshake to 45 after it. Each scenario
follows 20 cycles with ``cmd_tvalid`` low unless it says otherwise. Offsets count edges from the
marked beat's handshake, as the interface counts the crossing's edges.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Marked beat
     - Refused at offsets
     - From the derivation
   * - unknown opcode, one beat
     - header
     - -2 to -1
     - -2 to -1
   * - ``LOAD_PAGES`` 0, 512 cut on its header
     - header
     - -2 to 25
     - G = 32: 25
   * - ``LOAD_PAGES`` 0, 256 cut on its header
     - header
     - -2 to 9
     - G = 16: 9
   * - ``LOAD_PAGES`` 8, 40 cut on its header
     - header
     - -2 to -1
     - G = 3: none after
   * - ``LOAD_PAGES`` 0, 512 cut on payload beat 0, 20 cycles after the header
     - the beat
     - -12 to 24
     - G = 32: 24
   * - ``LOAD_PAGES`` 100, 300 cut on payload beat 1, taken behind beat 0
     - the beat
     - -12 to 18
     - G = 19: 11, and 7 cycles behind beat 0
   * - loads, ``LOAD_PAGES`` 0, 512 with entry 511 at 2^28, then ``RUN`` over 512 entries
     - ``RUN`` header
     - -2 to 25
     - G = 32: 25
   * - the same with entry 0 at 2^28
     - ``RUN`` header
     - -2 to -1
     - dropped at its first group
   * - the same with entry 511 at 2^28 and the ``RUN`` header right behind the last page beat
     - ``RUN`` header
     - -12 to 32
     - 25, and 7 cycles behind the last beat
   * - the same with every entry valid
     - ``RUN`` header
     - -2 to 45 (all)
     - accepted as a step, which never ends here

Before the marked beat of the payload scenarios the load's payload is still due, so those
requests are refused as before. The sweep prints, for the record:

.. code-block:: text

   unknown handshake edge 22 refused at offsets: -2 -1
   cut_header_512 handshake edge 22 refused at offsets: -2 -1 0 1 ... 24 25
   cut_header_256 handshake edge 22 refused at offsets: -2 -1 0 1 ... 8 9
   cut_header_8_40 handshake edge 22 refused at offsets: -2 -1
   cut_beat0_512 handshake edge 43 refused at offsets: -12 -11 ... 23 24
   cut_beat1_100_300 handshake edge 44 refused at offsets: -12 -11 ... 17 18
   run_bad_last_free handshake edge 816 refused at offsets: -2 -1 0 1 ... 24 25
   run_bad_first_free handshake edge 816 refused at offsets: -2 -1
   run_bad_last_behind handshake edge 803 refused at offsets: -12 -11 ... 31 32
   run_legal_free handshake edge 816 refused at offsets: -2 -1 0 1 ... 44 45

(each list is whole from its first offset to its last; ``...`` stands for the offsets between).

Not run
-------

The sweep covers the decoder and the controller alone, not the top with its ring crossing,
whose edge of arrival the interface chapter (Ring) gives. The window was not measured with a
step live, where ``page_write_ready`` can hold a page beat and move it later, as the interface
sentence says. The sweep is a record of this run, outside make and CI; no test was added.
