Clock tree and area after the length and loader mends
=====================================================

The build after the length and loader mends (``mends_flow.rst``) spread the ``clk_core`` tree over 0.609 ns
at the slow corner, against the specification's 0.6 ns, its port registers' mean arrival came 0.2 ps over
the arrival goal, and its spares and other standard cells missed their shares of the area goal. This run
rebuilt the base from the clock-tree stage with changes to that stage, the trunk stage and the repair after
the route, and then the ECO level and A1 on it.

Causes
------

The latest sinks of that tree (``u_coder[2].word_data`` and ``u_merge.capture_data``, 2.60 to 2.64 ns) hung
on five leaves of one branch, ``clkbuf_5_16__f_clk_core_regs``, whose net spanned 1,095 um, since one of its
leaves lay 600 um from the others. The stage's leaf resizing had made the branch an ``sg13g2_buf_8``, as
every ``sg13g2_buf_16`` whose loads are all resized leaves, and it then took 0.26 ns where its neighbours took
0.16 ns. The next latest sinks came at 2.49 ns. The earliest, 56 flip-flops behind the merge's gate clone 9
(2.03 to 2.09 ns), hung on a gate that the tree builder fed directly from a branch buffer, without the
``sg13g2_buf_4`` leaf and the delay buffers that the other gates have.

The gates themselves set the insertion. The tree builder drives the clock gates from ``sg13g2_buf_4``
leaves, three or four gates over about 120 um, and such a leaf and the ``sg13g2_slgcp_1`` behind its slow edge
took about 0.55 ns, to which every other branch was balanced by delay buffers (11 of them ahead of the
registers without a gate). The port registers lie on the gated branches, so the tree came 71 ps after the
trunk stage's target, which dummy loads cannot reach.

Of the area, the tree builder's 140 delay buffers were all ``sg13g2_buf_16`` (6,350 um2), 64 of them on nets
of at most 50 um, and each spare gate's small tree had an ``sg13g2_buf_16`` root ahead of two
``sg13g2_buf_16`` branches.

Changes
-------

* Clock-tree stage (960bfa8): a branch keeps ``sg13g2_buf_16`` where its pins span more than 300 um; leaves
  whose loads are all clock gates become ``sg13g2_buf_8`` (27); the roots of the spare trees become
  ``sg13g2_buf_8`` (18); delay buffers on nets of at most 50 um become ``sg13g2_buf_4`` (64); and once the
  tree is timed on the placement's parasitics, every ``clk_core`` gate whose sinks arrive on average more
  than 0.15 ns before the median of all ``clk_core`` registers gets an ``sg13g2_buf_4`` ahead of its clock
  pin (22 gates).
* Trunk stage (754e1b5): the target moves to 2.359 / 0.999 ns, 1.0's sign-off arrival plus the offset of the
  final report from sign-off on the build after the mends (2.379 against 2.353 ns, 1.005 against 0.995 ns).
  Its loads, target and window are now set in the trunk stage, so that the earlier stages' inputs stay as
  they were.
* Clock-tree stage (7230b61): hold is repaired to 0.05 ns, the global-route stage's margin, in place of
  0.10 ns.
* Hold stage (bc80274): a pin over its slew limit whose driver has no larger size gets an ``sg13g2_buf_4``
  beside it. The first build of this run left ``u_hull.u_bank[1].u_sram.u_macro/A_BM[30]`` at 0.62 ns
  against the SRAM's 0.60 ns, driven by an ``sg13g2_o21ai_1`` of the marker bit mask::

     u_hull.u_bank[1].u_sram.u_macro/A_BM[30]    0.60    0.62   -0.03 (VIOLATED)
     u_hull.u_bank\[1\].u_sram.u_macro/A_BM[30]: driver sg13g2_o21ai_1 has no larger size, buffered by slew_buffer_0

Build
-----

The base was built in a worktree of these commits, from the clock-tree stage on at the default thread
counts (``THREADS=8``, ``ROUTE_THREADS=12``). Its synthesis, floorplan and placement were taken from the
build after the mends, which ran them at ``THREADS=10``: their inputs are the same by content hash, and a
synthesis and floorplan run again here gave the same netlist and database, byte for byte. The placement
was not run again, so a build of these commits from an empty folder at one thread count can place the
cells otherwise. The stages from the clock tree on ran here, the first time up to the final stage, the
second time again from the hold stage with the slew buffer. The trunk stage measured the tree 23.9 ps
early at the slow corner and 6.5 ps at the fast one, and took an ``sg13g2_inv_2`` and an ``sg13g2_inv_4``::

   trunk trim: offset slow -23.9 fast -6.5 ps before, loads sg13g2_inv_2 sg13g2_inv_4, slow -12.1 fast +5.4 ps after

.. table:: Base, final stage's report and the project's clock-tree check, slow corner

   ================================ ======================= =======================
   figure                           after the mends         this run
   ================================ ======================= =======================
   setup WNS (ns)                   +0.316                  +0.315
   hold WNS (ns)                    +0.066                  +0.054
   clock insertion, all sinks (ns)  2.032 to 2.641          2.040 to 2.571
   clock spread, all sinks (ns)     0.609                   0.531
   port-register arrival (ns)       2.379 / 1.005           2.347 / 1.004
   hold buffers, three stages       797 + 63 + 240          486 + 211 + 370
   standard-cell area (um2)         1,718,340               1,715,958
   spares (um2)                     30,299                  29,907
   other standard cells (um2)       1,688,042               1,686,051
   ================================ ======================= =======================

The clock-tree figures of this run come from its first build, whose tree and trunk the second build
kept. The earliest sinks are now spare flip-flops (2.040 ns) and the latest the reset synchroniser's
(2.571 ns). ``signoff run --only clocks`` on the first build read a mean port-register arrival of 2.3426 ns,
4 ps under the report's, where the build after the mends had read 26 ps under it.

The hold margin of the clock-tree stage saved little. A build of the same tree at 0.10 ns, at three
threads and stopped in the hold stage, put in 854, 83 and 194 hold buffers (1,131) where this run put in
486, 211 and 370 (1,067), 64 buffers or about 1,000 um2 less. The rest of the area that the run recovered
comes from the delay buffers (1,971 um2) and the spare roots (392 um2), less the 22 early-gate buffers and
the 27 gate leaves.

Trials
------

``repair_timing -recover_power 100`` after the clock-tree stage's setup repair, on the same tree, took
4,262 um2 and the worst setup slack at that stage from +0.136 ns to +0.07 ns, under the global-route
stage's margin of 0.52 ns, which would have sized the cells up again there. It was left out.

A buffer at the output of an early gate (``sg13g2_buf_16``) made the gate's own delay shorter, and one merge
clone's sinks came 58 ps earlier after it than before. The buffer is therefore placed ahead of the gate's
clock pin.

The clock-tree stage's view of skew, on placement parasitics, read 0.561 ns for the tree of the build
after the mends (0.609 ns once routed and extracted) and 0.507 ns for this run's, and named other sinks
as the latest. The run was judged on the extracted route.

Sign-off
--------

The base's sign-off run (``signoff run signoff/ebcot.toml --record``) read::

   FAIL  goals        6 of 8 items passed, 0 s
           fail pending/clock_latency_ns/max: nothing fails under the pending row ebcot:goals:clock_latency_ns/max: remove the row
           fail cell_area_um2: 1.716e+06 (at most 1.71e+06) [open: ...]
   SIGNOFF FAIL ebcot (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record

The arrival goal now holds (2.3426 ns, at least 2.313 and at most 2.353), so its pending row, which the run
read at its start, failed as unneeded; it was removed once the run had ended. The area goal stays open
with its row. Every other check passed: DRC 0 (3,715 s), LVS clean, setup +0.315 ns and hold +0.054 ns,
107.69 mW on the workload, IR drop 0.47% on VDD and 0.31% on VSS, clock skew 0.531 ns and port-register
skew 0.159 ns, and the mutation check at 90% and 95%. The mutation check's 56 proofs again held
``prlimit --cpu=20`` and its 16 analyses ``prlimit --cpu=43``. The project's own checks passed on the base
(scan shift through all nine chains, the four-state reset run, the clock tree at 0.531 / 0.249 ns, the
utilization at 52.50% and the views' read-back) but for the spares' check::

   FAIL standard cells other than spares take 1686051 um2, over 1680000

The ECO level was built beside the base's sign-off (54 cells added and 89 moved by sign-off's count) and
its sign-off ran beside the base's, both in their DRC for most of an hour, with at least 3.4 GB of the
machine's memory free. It read ``SIGNOFF PASS ebcot_eco: 30 passed``, with setup +0.315 ns and 107.77 mW.
Its own checks passed but the spares' check (1,690,286 um2 of other cells): the tree within 6 ps of the
base's (2.046 to 2.573 ns against 2.040 to 2.571 ns at the slow corner) and 0.53% of the base's instances
added or moved.

A1's stage ran on the ECO level's database beside the base's sign-off. Its first two attempts left five and
three violations of the branch route, and the third passed with eight spares set aside
(``spare_2151_1074_flop_1``, ``spare_2151_881_flop_0``, ``spare_1965_494_flop_1``, ``spare_2151_1074_mux2_0``,
``spare_2151_881_mux2_0``, ``spare_1965_494_mux2_0``, ``spare_1965_494_flop_0``, ``spare_1965_881_mux2_0``),
changing Via1 to Via3 and Metal2 to Metal4 only. A1's sign-off ran after the base's and read ``SIGNOFF PASS
ebcot_a1: 30 passed``. Its own checks passed but the spares' check (1,690,540 um2 of other cells): scan
shift through all nine chains, the tree at 0.527 / 0.246 ns, and every ``clk_core`` sink within 3.3 ps of
the ECO level's.

.. table:: Sign-off verdicts of the clock-tree and area run

   ========== ================================ ========= ========== ========= =============================
   level      verdict                          power     setup      hold      own checks
   ========== ================================ ========= ========== ========= =============================
   base       FAIL on goals (area), 29 passed  107.69 mW +0.315 ns  +0.054 ns all but spares
   ECO level  PASS, 30 passed                  107.77 mW +0.315 ns  +0.054 ns all but spares
   A1         PASS, 30 passed                  107.77 mW +0.315 ns  +0.054 ns all but spares
   ========== ================================ ========= ========== ========= =============================

Not run: a ``make signoff`` of one thread count from an empty build folder, and the release bars.
