Own proofs of the three equivalent survivors
============================================

The design's own bench catches 25 of the 30 mutants that the mutation check draws over all modules. Three
of the survivors change no output by reading of their lines, but the check's own proof leaves them
undecided:

.. table:: Survivors argued equivalent

   ====== ========================================= ==============================================================
   number place                                     change, as ``mutants/mutants.csv`` gives it
   ====== ========================================= ==============================================================
   26     ``rtl/ebcot_coder_mq.sv:606``             ``'h_kind == 2'd2'`` stuck at 1, in the logic of ``flush_step``
   30     ``rtl/ebcot_coder_distortion.sv:43``      bit 0 of a constant inverted in ``'exponent < 8'sd0'``
   34     ``rtl/ebcot_coder_planes.sv:357``         ``r_token`` inverted in ``'r_valid <= 1'b0;'``
   ====== ========================================= ==============================================================

The help of the check says that a proof still undecided after about a minute leaves a survivor, and that
``patience`` multiplies every tool's time-out. This record compares that with the command lines that the
check writes, and replaces the undecided proofs with own proofs on each mutant's module.

The check's limits at two patience values
-----------------------------------------

The check was run twice, one run after the other, in the build folder of this work::

   signoff run signoff/ebcot.toml --only mutants --out /var/cache/ebcot/h_mut/p3
   signoff run /var/cache/ebcot/h_mut/ebcot_p10.toml --only mutants --out /var/cache/ebcot/h_mut/p10

The second file is a copy of ``signoff/ebcot.toml`` with ``patience = 10`` and ``name = "ebcot"``, and its
paths resolve from the project's root as in the original. The first run read the RTL of 8f7795e. The second
read the RTL that was later committed as 616c9a2 (revision A1 in ``ebcot.sv``, ``ebcot_rate.sv`` and
``ebcot_ring.sv``), so its draw holds one more mutant in the rate search and numbers the same three
mutants 26, 31 and 35. The three modules were the same in both runs.

The proof of each of the three, in ``mutants/proofs/proofN.log.cmd``, at patience 3::

   cd /var/cache/ebcot/h_mut/p3/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof26.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   cd /var/cache/ebcot/h_mut/p3/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof30.blif; ...'
   cd /var/cache/ebcot/h_mut/p3/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof34.blif; ...'

and at patience 10::

   cd /var/cache/ebcot/h_mut/p10/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof26.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   cd /var/cache/ebcot/h_mut/p10/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof31.blif; ...'
   cd /var/cache/ebcot/h_mut/p10/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof35.blif; ...'

The logs beside them are empty in both runs. The other limits that the command lines hold were also the
same at both values:

.. table:: Limits in the check's command lines

   ================================================= ============================ ============================
   command line                                      patience 3                   patience 10
   ================================================= ============================ ============================
   proofs of 26, 30 and 34 (``proofN.log.cmd``)      ``prlimit --cpu=20``         ``prlimit --cpu=20``
   the other 53 proofs (``proofN.log.cmd``)          ``prlimit --cpu=20``         ``prlimit --cpu=20``
   set-aside analyses (``spreadN.log.cmd``)          ``prlimit --cpu=43``, 16     ``prlimit --cpu=43``, 17
   bench runs (``bench0/*.sh``, ``bench1/*.sh``)     ``ulimit -S -t`` 11 to 19    ``ulimit -S -t`` 11 to 18
   models, miter and BLIF (``yosys``)                none                         none
   ================================================= ============================ ============================

No command line holds a wall-clock limit (``timeout``), and ``dprove`` is given no ``-T``, so its own
60 s limit on the reachability step is cut by the 20 s of CPU. Patience 10 changed none of these limits.
The bench runs' limits differ from run to run and follow each run's own time, not the patience. The help
therefore does not describe what the check gives its proofs: a proof gets 20 s of CPU, not about a minute,
and a larger patience gives it nothing more.

Both runs passed, 241 s at patience 3 and 425 s at patience 10, and both left the three mutants as
survivors. The second run also noted::

   note: all: 80.0% by the design's own bench alone, which is what binds at a release
   note: survivor 27 (all): rtl/ebcot_rate.sv:159: u_rate.group_sent inverted in 'state == DONE && group_sent', in the logic of u_rate.group_finish

Survivor 27 is new with the RTL of 616c9a2 and is not covered here.

Own proofs
----------

``tests/mutants/prove.sh BUILD_DIR`` builds a miter of each mutant's module against the unmodified module
and proves it. The mutant is written into a copy of the module's file by one ``sed`` line, which must match
the line that ``mutants/mutants.csv`` names, or the proof fails. Mutant 30 is written as
``exponent < -8'sd1``, because the check holds ``8'sd0`` as a one-bit signed constant, whose inverted bit
is -1. Mutant 34 adds ``r_token <= !r_token;`` to the rewind branch, and mutant 26 replaces the condition
of line 606 with ``1'b1``.

Yosys reads each module with ``read_slang``. The column instance of ``ebcot_coder_planes`` is cut out
(``--blackboxed-module`` and ``expose -evert``), so its outputs are free inputs shared by both copies and
its inputs are compared as outputs. None of the three modules holds a clock gate or a latch. Every
register starts at zero, the asynchronous resets are modelled with ``async2sync``, and every input,
``rst_n`` and ``start`` among them, is free in every cycle. ``miter -equiv -flatten -make_assert`` compares
every output in every cycle. ABC then runs ``scorr -c`` (register and signal correspondence, proved by a
one-step induction from the zero state) and ``dprove`` on what remains, under ``prlimit --cpu=1800``.
Equivalent means that ``dprove`` reports the networks equivalent or the remaining combinational miter
unsatisfiable. A counterexample, an undecided proof, a time-out or a log without a verdict fails.

A plain correspondence does not hold for 26 and 34, because the mutant's register differs from the
original's in states that no output reads, so the induction needs a few facts more. These are bound into
both copies (``tests/mutants/mq_hints.sv``, ``tests/mutants/planes_hints.sv``) as assertions, which the
same induction proves:

- 34: the tokens and work flags of the three stages are compared through their valid bits only
  (``r_valid && r_token`` and the like), and these are equal in both copies.
- 26: the queue holds kinds 0 to 2 only, ``flush_step`` is 0 while the queue is empty, and in the
  original also while no flush heads it. The step under a flush head is equal in both copies.

The module alone is not equivalent for 26. With ``decision_kind`` free, a kind 3 entry heads the queue,
takes the flush arm, and the mutant steps through the flush where the original stays at step 0. A run
without the assumption gave::

   Output 0 of miter "free26" was asserted in frame 4. Time =     0.01 sec
   Networks are not equivalent.

with ``decision_valid`` at 1 and ``decision_kind`` at 3 in the first cycle. The proof of 26 therefore
assumes that ``decision_kind`` is never 3, and ``planes_kinds`` proves that ``ebcot_coder_planes``, its
only driver, never drives 3 in any cycle, from a start of zeros with its inputs free.

``tests/mutants/prove.sh /var/cache/ebcot/h_mut/prove`` gave, one proof after another on one core::

   PROVE PASS planes_kinds: equivalent, 18 s
   PROVE PASS mq_flush_step: equivalent, 8 s
   PROVE PASS distortion_exponent: equivalent, 0 s
   PROVE PASS planes_rewind_token: equivalent, 17 s

.. table:: Own proofs

   =========================== ======== ========================================= =============== ======
   proof                       survivor module                                    latches, start  time
   =========================== ======== ========================================= =============== ======
   ``planes_kinds``            none     ``ebcot_coder_planes``, no change         3,604 to 0      18 s
   ``mq_flush_step``           26       ``ebcot_coder_mq``                        682 to 0        8 s
   ``distortion_exponent``     30       ``ebcot_coder_distortion``                192 to 0        0 s
   ``planes_rewind_token``     34       ``ebcot_coder_planes``                    3,604 to 0      17 s
   =========================== ======== ========================================= =============== ======

Each was decided by the one-step correspondence, with no deeper induction. Without the hints, the same
miters of 26 and 34 kept 662 and 3,167 of their latches after the correspondence. ABC's ``pdr`` on the
rest of 26 was undecided after 800 s, and ``dprove`` on 34 was stopped undecided after 160 s of its
reachability step.

Seen to fail
------------

The script has three controls, each a mutant that the check caught on one of the same modules, written as
``mutants/mutants.csv`` of the first run gives it: 3 (``exponent[5]`` stuck at 0 in
``exponent >= 8'sd9``), 25 (``a_go`` inverted) and 106 (``c_valid && !c_token`` stuck at 0 in ``code``).
``tests/mutants/prove.sh /var/cache/ebcot/h_mut/prove control_distortion_exponent control_mq_go
control_planes_code`` exited with 1::

   PROVE FAIL control_distortion_exponent: not equivalent, 0 s
   PROVE FAIL control_mq_go: not equivalent, 14 s
   PROVE FAIL control_planes_code: not equivalent, 21 s

Each failed on the miter's output compare (``Output 0 ... was asserted`` in frames 18, 1 and 8). The
controls on ``ebcot_coder_mq`` and ``ebcot_coder_planes`` ran with the same hints, and the former with the
same assumption, as the proofs of 26 and 34. A first choice of control for ``ebcot_coder_mq``, 96
(``!reduced[15]`` stuck at 1 in ``renormalise``), was left undecided: ``yosys-abc`` was killed at the CPU
limit after 1,805 s, and the script failed on it (``undecided, yosys-abc ended with status 137``).

Outcome
-------

The three survivors are equivalent to their modules, 26 given the planes' range of ``decision_kind``,
which is proved as well. The check itself still counts them as survivors, so the release bar stays missed
at 25 of 30 by the design's own bench, and the pending row ``mutants_release`` now starts with ``tool:``
and names these proofs. Nothing in the design, the draw or the bench was changed.

Not run: the check's own proof commands were not repeated by hand with a longer limit, because the proof
BLIF files of the three mutants are not kept in the output folder. The proofs here are of each module
alone and were not repeated on the flat design.
