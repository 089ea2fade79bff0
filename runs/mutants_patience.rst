Mutation check with a larger patience
=====================================

The release bars of 1.0 failed on the mutation bar alone: the design's own bench catches 25 of 30 drawn
mutants, and three of the survivors (26, 30 and 34) are argued equivalent in ``signoff/pending`` but were
left undecided by the check's proof. The proof's time-out is meant to follow ``patience``, which is 3 in
``signoff/ebcot.toml``, so the mutation check was run once with 10.

Run
---

A copy of ``signoff/ebcot.toml`` with ``patience = 10`` (and ``name = "ebcot"``, so that it keeps the
design's name) was written to ``build/signoff_patience.toml`` and run on the RTL of 4fa2709, which is the
RTL of release 1.0::

   signoff run build/signoff_patience.toml --only mutants --out build/signoff_patience

``--release`` cannot be combined with ``--only``, so the run counts the extra bench as well. It took
353 seconds::

   PASS  mutants      2 of 2 items passed, 353 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 26 (all): rtl/ebcot_coder_mq.sv:606: 'h_kind == 2'd2' stuck at 1, ...
           note: survivor 30 (all): rtl/ebcot_coder_distortion.sv:43: bit 0 of a constant inverted in
             'exponent < 8'sd0', ...
           note: survivor 34 (all): rtl/ebcot_coder_planes.sv:357: u_coder[3].u_planes.r_token inverted ...
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

The draw is the same as at patience 3, and so are the verdicts: 26, 30 and 34 survive, and 83.3% by the
design's own bench stays below the release bar of 85%.

What the proofs were given
--------------------------

Each equivalence proof runs ``yosys-abc`` under a CPU limit, which its command line in
``mutants/proofs/proofN.log.cmd`` shows. At patience 10 all 56 proofs, 26, 30 and 34 among them, had
``prlimit --cpu=20``, the same as in the sign-off runs of 1.0 at patience 3. Only the analyses that set
mutants aside (``spreadN.log.cmd``) got more, 43 s. The logs of proofs 26, 30 and 34 are empty, as the
limit ended them before ABC printed anything. The larger patience therefore gave these proofs no more
time, and the run cannot tell whether a longer proof would decide them on this flat design.

Outcome
-------

Nothing in the design, the draw or the bench was changed. The three survivors stay in the pending row
``mutants_release`` with their arguments, which now also notes this run.

Correction
----------

The analyses that set mutants aside did not get more time from the larger patience. A later pair of runs
at patience 3 and 10 shows ``prlimit --cpu=43`` in every ``spreadN.log.cmd`` at both values, and
``prlimit --cpu=20`` in every proof at both. Patience changed no limit in any of the check's command lines.
The three survivors have since been proved equivalent on their own modules by the project's own proofs,
26 given the coder planes' range of ``decision_kind``, which is proved as well (``runs/mutants_proofs.rst``).
