037: proofs of the partition's surviving mutants on 1.4
======================================================

The partition's mutant bar is the one check of run 036 that keeps ``kva_attn`` open. This run
looks at why the sign-off replaced none of its five survivors, repeats the project's own
proofs of three of them on the netlist of 1.4 and adds one of a fourth, in the build of run 035 (commit 13215f6, no input
of the layout changed since 29fcf29).

The sign-off's proof limit
--------------------------

The sign-off replaces a drawn mutant by another when a proof shows that it changes no output.
Each proof runs under a CPU limit, as its command line in
``build/signoff/kva_attn/mutants/proofs/proofN.log.cmd`` shows. In run 036 (``patience = 3``) and
in the partition's mutant run with ``patience = 12`` (run 035), the limit reads the same for every
survivor::

    prlimit --cpu=20 --core=0 ...

The sign-off's help says that ``patience`` multiplies every tool's time-out; this one stays at 20 s.
The proofs of the five survivors (7, 11, 12, 14 and 24) end at that limit with empty logs, and the
check reports "0 others proved equivalent". On a design of the partition's size the sign-off
therefore replaces no survivor, whatever the time it is given. The row ``kva_attn:mutants`` in
``signoff/pending`` now says so, with a reason that starts with ``tool:``, and so does
``kva_engine:levels``, which is open behind it. ``/opt/signoff`` was not changed, nor the design,
nor the draw.

The project's proofs on 1.4
---------------------------

``tools/mutant_proofs.sh`` proves the partition's final netlist (``final/final.v`` of run 035)
equal to the RTL as written and to each patched copy (``tests/cases/attn_mutants/``), with four
threads::

    mutant proofs: original PASS, exit 0, verdict 'EQUIVALENT' in 36 s, differences -
    mutant proofs: exp_low_product PASS, exit 0, verdict 'EQUIVALENT' in 39 s, differences -
    mutant proofs: exp_partial_sum PASS, exit 0, verdict 'EQUIVALENT' in 36 s, differences -

and its self-test, with the patch of a mutant that the bench catches, ends not equivalent as it
must::

    mutant proofs self-test: fill_row_valid PASS, the patched RTL differs from the netlist
    (exit 1, verdict 'NOT-EQUIVALENT' in 106 s, differences u_stationary.u_memory.u_macro.we_in)

The formal check of the softmax (``tests/unit/attn/page_last.sby``, in ``make units``) passed on
the 1.4 RTL in the units run of run 035: the page-last flags agree at every ``batch_push``
(``proof``), a push with the flags set is reached (``reach``), and the claim that they agree in
every cycle fails as it must (``every_cycle``).

A formal check of the value unit (``tests/unit/attn/value_slot_rows.sby``, new in ``make units``)
compares the unit with its copy whose slot row counts reset to 1 (survivor 11): every output and
every macro pin equal in every cycle from reset, with the memories cut out (the same free read data
into both copies, their pins compared) and an invariant that is proved with the claim, not
assumed (the two counts agree once a header has come since reset; before it the slot is neither
loaded nor taken nor named by the running batch). It assumes test enable low, as in functional use
and BIST, and that no batch is pushed while both batch buffers are full unless the running batch
leaves in that cycle (interface, Passes: ``step_ready`` stays low while both buffers are taken);
that rule is argued, not proved from the partition's ports. Without either assumption
``value_free`` can differ (scan shift reloads the buffers in every cycle). At B = 2, in the units
run of this record::

    pass value_slot_rows proof
    pass value_slot_rows reach
    pass value_slot_rows loaded_copy (fails as it must)

The proof takes 11 to 22 s and the cover (a slot released after its header and 128 rows, and rows
before any header) 36 to 47 s; the bad input, the output comparison alone against a copy whose
slots start loaded, fails at step 5 on ``batch_start``. The proof also passed once at B = 3
(42 s) and B = 4 (64 s), outside ``make units``.

So four survivors change no output in the partition's use: 12 (``kva_fp_horner_step.sv:18``) and
14 (``kva_exp.sv:139``) by proof against the netlist, 24 (``kva_attn_softmax.sv:282``) at the only
cycle in which its register is read, and 11 (``kva_attn_value.sv:145``) under the assumptions
above. The bench catches 25 of the 26 others (96.2%). The one left, survivor 7
(``kva_attn_stationary.sv:107``), shows only on a pass start while ``step_ready`` is low, for
which the interface defines no result.

Not run
-------

Within this run the sign-off was not run again: the change touches no input of its checks but the
pending list. The three replacements that the sign-off would draw for the proved mutants are not
known, so the 96.2% is the bench's rate over the 26 drawn mutants that are not proved equal, not
the sign-off's figure.
