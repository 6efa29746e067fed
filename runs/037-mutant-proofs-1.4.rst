037: proofs of the partition's surviving mutants on 1.4
======================================================

The partition's mutant bar is the one check of run 036 that keeps ``kva_attn`` open. This run
looks at why the sign-off replaced none of its five survivors, and repeats the project's own
proofs of three of them on the netlist of 1.4, in the build of run 035 (commit 13215f6, no input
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

So three survivors change no output: 12 (``kva_fp_horner_step.sv:18``) and 14
(``kva_exp.sv:139``) by proof against the netlist, 24 (``kva_attn_softmax.sv:282``) at the only
cycle in which its register is read. The bench catches 25 of the 27 others (92.6%). Of the two
left, survivor 11 (``kva_attn_value.sv:145``) is equal by reasoning only (the project's proof gave
no answer after 1,509 s in run 036), and survivor 7 (``kva_attn_stationary.sv:107``) shows only on
a pass start while ``step_ready`` is low, for which the interface defines no result.

Not run
-------

Within this run the sign-off was not run again: the change touches no input of its checks but the
pending list. The three replacements that the sign-off would draw for the proved mutants are not
known, so the 92.6% is the bench's rate over the 27 drawn mutants that are not proved equal, not
the sign-off's figure.
