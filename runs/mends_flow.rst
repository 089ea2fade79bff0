Builds after the length and loader mends
========================================

Two faults of release 1.2 were mended in the RTL, and the hand-off views were moved onto each corner's
extraction. The three levels were then built again from synthesis, in one ``make signoff`` from a fresh
clone, and signed off.

Faults and tests
----------------

A truncation record could end its contribution on a 0xFF byte. The coder writes ``R_k = N_k + 5`` into the
record of pass k before byte ``R_k - 1`` exists, and the hull formed ``L_k = min(R_k, R_n)`` without seeing
that byte. The coder now writes one marker bit for each byte ``R - 1`` of a waiting pass as the byte leaves,
through the hull bank's bit mask into words 43 to 53 of its slot, and the hull unit walks each slot before
pruning and writes ``R_k - 1`` where the bit is set and ``R_k < R_n`` (design plan, MQ coder and pass
lengths; Pass records and hull banks). The model applies the same rule.

A first beat accepted as ENABLE dropped to 0 stopped its code-block in the loader after beat 3, because the
coder choice read the enables of a later cycle than the acceptance. The loader now keeps its own copy of
ENABLE and BUDGET, held around a first beat, and its coder choice and group budget read that copy (design
plan, Groups, loader and output merge).

The bench checks on every run that no included length shorter than the codeword ends on a 0xFF byte, and
that ``wv_ready`` is low for at most four cycles in a row inside a code-block. The directed case adds eight
groups whose budgets select a hull point cut by a marker bit, and the ``enables`` run sweeps the first beat
over 141 offsets after a ring write of ENABLE = 0. The bench keeps twelve runs: the ring run codes the
special case and starts with the scan-mode reset that the special run made, which ``+test=special`` still
does in the extra bench. On the RTL of 5b939ca, with the bench of 15c1519::

   fail run/test=backpressure: BENCH FAIL ... block 7 (tag cd4f, group 0, budget 0be3): included length 361 of 668 ends on byte ff
   fail run/test=directed: BENCH FAIL ... block 12 (tag e677, group 3, budget 016a): included length 362 of 517 ends on byte ff
   fail run/test=enables: BENCH FAIL ... block 96 beat 4: wv_ready low for 5 cycles inside the code-block (step 48, first beat offered 48 cycles after the ENABLE write of 0)

With the loader mend alone, the enables run passed and the two others failed as above. With both mends all
twelve runs pass, on revision A1 too, and the coder's unit bench and its two fault runs pass. In a scratch
copy, a hull walk without the bits carried from a later pass failed the directed run (block 18, length 10
ends on 0xFF); a walk that also reads bits left in the bank by an earlier code-block passed every run.

.. table:: RTL figures before and after the mends

   =================================== =============== ===============
   figure                              5b939ca         after the mends
   =================================== =============== ===============
   Yosys chip area (um2)               1,332,562.6     1,348,021.2
   workload samples per us (bench)     31.548          31.333
   MQ decisions per cycle (workload)   0.8212          0.8212
   mutants caught, own bench           25 of 30        25 of 30
   coverage, lines and branches        99.5%, 99.5%    99.3%, 99.4%
   =================================== =============== ===============

The marker writes take bank write cycles of the record path, and the walk takes about 210 cycles a slot, so
the workload's rate falls by 0.7%. The mutation check drew the same survivors (26, 30, 34 and control 95).

Build
-----

``make signoff THREADS=10 ROUTE_THREADS=11 SIGNOFF_FLAGS=--record`` ran from a fresh clone of 5162c72, with an
empty build folder, from 10:48. The clone was brought forward while it ran, and every file that a stage
read when it started was that of the commit named here:

* 15c1519 during the clock-tree stage (bench cases and documents only);
* 5dd1fe0 when the route stage had ended: the views on each corner's extraction. ``make signoff`` was
  stopped in the hold stage's first session and started again, and the stages up to the route were kept
  by their input hashes;
* 2b347bc after the trunk stage had stopped the build, below;
* 78754e2 before the base's sign-off began (pending rows only).

Synthesis gave 78,299 cells against 76,822 on 5b939ca. Global routing had no overflow, the route no
violation and no antenna fault, and the hold stage's check read +0.316 ns of setup and +0.030 ns of hold.

The trunk stage stopped the first attempt::

   trunk arrival at 215 port registers: slow 2.3794 ns, fast 1.0052 ns
   trunk round 1: offset slow +71.4 fast +26.2 ps, load delay slow 1.1 fast 0.9 ps/fF, loads none, predicted offset slow +71.4 fast +26.2 ps
   Error: trunk.tcl, 143 no set of trunk loads (...) brings the arrival offset slow +71.4 fast +26.2 ps within 0.020 ns: best none at slow +71.4 fast +26.2 ps

The tree builder had balanced the new netlist about 70 ps later than the 1.2 base, whose trunk came in
9.9 / 6.9 ps early and took loads. In this tree two delay buffers sit between the root buffer
``clkbuf_0_clk_core`` and the branch ``clkbuf_1_1_0_clk_core``, where 5b939ca's tree had none. The trunk
stage's dummy loads can only add delay, so from 2b347bc it leaves a late trunk without loads and sign-off
reports the arrival against its goal. The closure stage found no endpoint under its 0.30 ns margin.

.. table:: Final stage's report of the base

   ============================== =============== ===============
   figure                         1.2 release run after the mends
   ============================== =============== ===============
   setup WNS, slow (ns)           +0.367          +0.316
   hold WNS (ns)                  +0.075          +0.066
   cells (final stage's count)    n/a             88,477
   standard-cell area (um2)       1,705,398       1,718,340
   spares (um2)                   29,974          30,299
   other standard cells (um2)     1,675,424       1,688,042
   port-register arrival (ns)     2.350 / 0.998   2.379 / 1.005
   ============================== =============== ===============

The 1.2 column gives sign-off's figures of its release run. The area goal of 1,710,000 um2, the spares'
30,000 and the others' 1,680,000 um2 (``scripts/spares.tcl``) and the arrival goal of 2.313 to 2.353 ns are
missed and stand in ``signoff/pending``.

Sign-off of the base
--------------------

The base's sign-off run read::

   FAIL  goals        5 of 8 items passed, 0 s
           fail pending/clock_latency_ns: nothing fails under the pending row ebcot:goals:clock_latency_ns: remove the row
   SIGNOFF FAIL ebcot (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, record

The goals check failed on ``cell_area_um2`` (1,718,340 um2 against at most 1,710,000), which its pending
row covers, and on ``clock_latency_ns/max`` (2.3532 ns against at most 2.353), whose row named the figure
and not its item, so the check also failed that row. The row is ``ebcot:goals:clock_latency_ns/max`` from
the commit after the run. Every other check passed: DRC 0 (5,351 s), LVS clean, setup +0.316 ns at the slow
corner and hold +0.066 ns at the fast one, 108.51 mW on the workload, IR drop 0.55%, and the mutation check
at 90% and 95%. Sign-off's clock skew over all sinks read 0.609 ns, against 0.416 ns for release 1.2.

The project's own checks passed but two: scan shift through all nine chains (1,736 flip-flops in each of
seven chains, 1,733 and 275), the four-state reset run, the utilization (52.50%) and the views' read-back
passed, and

   FAIL clock_tree slow skew 0.609 ns over 0.6; slow insertion 2.032-2.641 ns spread 0.609 ns, fast insertion 0.875-1.133 ns spread 0.259 ns
   FAIL spare cells take 30299 um2, over 30000
   FAIL standard cells other than spares take 1688042 um2, over 1680000

The latest sinks at the slow corner are ``u_coder[2].word_data`` and ``u_merge.capture_data`` registers at
2.641 ns and the earliest ``u_merge.push_entry`` registers at 2.032 ns. The specification's skew limit of
0.6 ns is missed by 9 ps, and it stands in ``signoff/pending`` with the area and arrival goals. Traced in
the final database, the latest sinks hang on the tree of the registers without a clock gate
(``clkbuf_0_clk_core_regs``), which the tree builder fed from the trunk's input buffer through a chain of
eleven ``sg13g2_buf_16`` delay buffers (``delaybuf_128`` to ``delaybuf_138``, 19 levels from the pin), and the
earliest on the tree of the merge's clock gate clone 9 (12 levels, two delay buffers below the root). The
chain and the clone's branch are where a next run can even the tree out.

Views against sign-off
----------------------

``scripts/views_arcs.tcl`` read the base's ``func`` models, each against its own corner's SPEF. Sign-off's
arrival at an output follows from its output slack: at the slow corner the required time is the period
plus the reference pin's latency (2.3532 ns) under the 5% late derate, less the 40% budget (3.478 ns) and
the 0.26 ns uncertainty; at the fast corner the hold requirement is the reference latency (0.9948 ns) under
the early derate plus 0.05 ns.

.. table:: Base, ``func``: model arcs at 15 fF against sign-off's timing of the same database, ns

   ============================== ============== ========================== ============================
   arc                            model          sign-off slack             sign-off arrival
   ============================== ============== ========================== ============================
   slow, clock to ``t2_valid``    3.515 / 3.356  setup +3.633               3.795
   slow, clock to ``tr_valid``    3.248 / 3.144  setup +3.905               3.523
   fast, clock to ``t2_valid``    1.426 / 1.364  hold +0.324                1.319
   fast, clock to ``tr_valid``    1.339 / 1.298  hold +0.263                1.258
   slow, ``clk_core`` tree        1.915 to 2.523 skew 0.609                 2.032 to 2.641 (a)
   fast, ``clk_core`` tree        0.844 to 1.102 n/a                        0.875 to 1.133 (a)
   ============================== ============== ========================== ============================

The model columns give rise and fall, and the tree rows the model's minimum and maximum clock-tree path arcs.
Rows marked (a) are ``scripts/clock_tree.tcl`` on the same SPEFs without derates, whose spread equals
sign-off's skew. The script's own timing of the database with the constraints' drivers and derates gave
3.7950, 3.5229, 1.3194 and 1.2584 ns, sign-off's four arrivals to 0.1 ps. The models leave out the 5%
derates and the driving cell of ``clk_core``, about 0.12 ns at the slow corner and 0.03 ns at the fast one,
which the chip applies with its own clock; the model's tree arcs are the database's (a) less that driver.

ECO level and A1
----------------

The ECO stage ran on the new base beside the base's sign-off. The ECO level's sign-off read::

   SIGNOFF PASS ebcot_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

with 108.58 mW, setup +0.316 ns at the slow corner, hold +0.066 ns at the fast one and DRC 0 in 4,033 s. Its
own checks: scan shift passed, the disturbance was 377 instances added and 89 moved of 88,488 (0.53%), the
tree equal to the base's within 1 ps at both corners and the views' read-back passed, and the clock tree and
spares' checks failed as on the base (0.609 ns; 30,299 um2 of spares and 1,692,242 um2 of other cells).

The A1 stage's first try stopped on the revision cell's tie (``a1_patch.rst``, section Build after the
length and loader mends); with the patch of 09ee2a2 it passed in its first attempt, built by ``make a1
views-ebcot_a1 THREADS=10 ROUTE_THREADS=11`` in the clone while the base was signed off. To end within the
session, A1 was then signed off beside the ECO level (``signoff run signoff/ebcot_a1.toml --out
build/signoff/ebcot_a1_beside``, at ``oom_score_adj`` 1000), which ``make signoff`` would run after it. The
two DRC runs together left 1 to 5 GB of the machine's 47 GB free for about 35 minutes. The run read::

   FAIL  record       23 of 24 items passed, 0 s
   SIGNOFF FAIL ebcot_a1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The record check compared with release 1.2's A1 rows in ``runs/signoff.csv``, since this run had no
``--record``, and failed on ``excepted_endpoints`` (21,852 against 21,812). ``make signoff`` then ran A1's
sign-off itself, with ``--record``, after the ECO level's own checks, from 16:02 to 17:10::

   SIGNOFF PASS ebcot_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

with the same figures (108.58 mW, setup +0.316 ns, hold +0.066 ns, DRC 0 in 3,638 s), and its own checks
gave the results below again. ``make signoff`` ended with status 2, for the base's goals and the own checks.
``runs/signoff.csv`` is the file that the three ``--record`` runs of this build wrote. Every other check passed: DRC 0 in
4,078 s, LVS clean, ``frozen``, ``equiv`` and ``rtl``, 108.58 mW, setup +0.316 ns and hold +0.066 ns. Its own
checks passed on scan shift, on every ``clk_core`` sink within 1.9 ps of the ECO level's and on the views'
read-back, and failed on the clock tree (0.609 ns) and the spares (30,045 um2 of spares and 1,692,496 um2 of
other cells).

The mutation check's proofs in the base's sign-off hold ``prlimit --cpu=20`` in all 56 command lines and the
analyses ``prlimit --cpu=43`` in 16, at ``patience = 3`` with signoff 1.6d, so the pending row
``mutants_release`` keeps its reason.
