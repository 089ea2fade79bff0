Builds of release 1.2
=====================

The three levels of release 1.2 were built twice in development builds, from synthesis of the RTL of
616c9a2 onward, and signed off there with ``signoff run --record``, then in a first release run that was
brought forward while it ran (section First release run), and last in the release run from a clean
checkout of the release commit, 1031e5c (section Release run). The first development build (flow of
5816583, sections Base and ECO level and A1) missed the base's setup goal; the second (flow of 622e0d6,
section Second build) adds the closure stage and reuses the first build's databases up to the trunk stage,
whose inputs did not change. Both release runs rebuilt every level from an empty build folder; their base
and ECO level have the second build's DEF, byte for byte, and their A1 is made by the A1 stage of c5a1f47
(section A1 stage of c5a1f47).

Release run
-----------

``make signoff THREADS=10 ROUTE_THREADS=11 SIGNOFF_FLAGS=--record`` ran from a fresh clone of 1031e5c, the
release commit, with an empty build folder, from 21:24 to 02:51 (5 h 27 min); nothing in the clone was
changed while it ran. 1031e5c holds the flow, sources, limits, pending list and ``runs/signoff.csv`` of
01f8e72 and, beside them, only records and documents.

The base took 78 minutes from synthesis to its GDS, the ECO stage 24 minutes beside the base's sign-off,
and the A1 stage 13; it passed in its third attempt, with the same six spares set aside as in the first
release run. The final DEF of each level is byte for byte the first release run's (base c176694e, ECO
level aa35d761, A1 b708b420, the first eight hex digits of their MD5 sums), and so are the trunk stage's
trims, arrivals and wires. The databases themselves differ in their bytes from the hold stage on (hold,
trunk, closure and the final database, and the ECO level's and A1's after them), while the stages up to
the detailed route wrote the same databases as the first release run.

The three sign-off runs read::

   SIGNOFF PASS ebcot: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ebcot_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ebcot_a1: 30 passed; not applicable: rebuilt, levels, faults, record

with every figure of their reports as in the first release run (section First release run), but the RTL
simulation's run time: 108.52 mW on the base and
108.60 mW on the ECO level and A1, 1,705,398 um2 of standard cells on the base, setup +0.367 ns at the slow
corner and hold +0.227 / +0.144 / +0.075 ns on all three, a mean ``clk_core`` arrival at the port registers
of 2.350 / 1.491 / 0.998 ns, DRC 0 and LVS clean on all three. The DRC took 4,275 s on the base, 4,399 s
on the ECO level and 4,274 s on A1. The ``--record`` runs left ``runs/signoff.csv`` unchanged: the
clone's ``git status`` was clean at the end.

Every own check passed on all three levels, with the first release run's figures: scan shift through all
nine chains (1,733 flip-flops in seven chains, 1,728 and 275) on each level, the four-state reset run and
the utilization (52.22%) on the base, the clock tree (2.114-2.530 ns at the slow corner on the base), the
spares (1,728 cells in 108 islands, 29,974 um2, farthest flip-flop 190.3 um; in A1, 1,724 cells once
four flip-flops took registers' names, eight gates of them used), the ECO level's clock tree within 4 ps of the base's and its disturbance (380
added, 89 moved, 0.54%), every ``clk_core`` sink of A1 within 3.4 ps of the ECO level's at the slow corner
and 1.2 ps at the fast one, and the views' read-back of each level.

The mutation check's proofs in the base's run hold ``prlimit --cpu=20`` in all 56 of their command lines
and the analyses ``prlimit --cpu=43`` in 16, at ``patience = 3``, with signoff 1.6d unchanged since the
first release run, so the pending row ``mutants_release`` keeps its reason.

First release run
-----------------

``make signoff THREADS=10 ROUTE_THREADS=11 SIGNOFF_FLAGS=--record`` ran from a fresh clone of 794fac5 with
an empty build folder, from 16:13 to 21:03 (4 h 50 min). While the base was built, the clone was brought forward
to 154a85a, 3240e38, c5a1f47 and 01f8e72, which changed only the A1 stage's scripts (``flow/a1.tcl``,
``flow/a1_route.tcl``), the design plan and records; the A1 stage began at 18:00 with the scripts of
c5a1f47, and every file that a stage or a sign-off run reads was then as in 01f8e72.

The base took 79 minutes from synthesis to its GDS, the ECO stage 25 minutes beside its sign-off, and the
A1 stage 11. The base's final DEF and database are byte for byte those of the second development build,
and so are the ECO level's. Sign-off of the base read::

   SIGNOFF PASS ebcot: 30 passed; not applicable: frozen, rebuilt, levels, record

with 108.52 mW on the workload, 1,705,398 um2 of standard cells (1,675,424 um2 without the spares' 29,974),
setup +0.367 / +3.409 / +3.963 ns and hold +0.227 / +0.144 / +0.075 ns at the slow, typical and fast
corners, a mean ``clk_core`` arrival at the port registers of 2.350 / 1.491 / 0.998 ns, clock skew 0.416 ns,
port-register skew 0.206 ns, clock slew 130 ps, IR drop 0.58% (VDD, 6.97 mV), DRC 0 and LVS clean, and the
mutation check at 90% and 95% with the extra bench. The DRC took 3,796 s, beside the ECO and A1 stages and
the scratch runs of the A1 stage's check. The project's own checks of the base passed: scan shift through
all nine chains (1,733 flip-flops in seven chains, 1,728 and 275), the four-state reset run, the clock tree
(2.114-2.530 ns, spread 0.416 ns at the slow corner; 0.904-1.085 ns at the fast one), the utilization
(52.22%), the spares (1,728 cells in 108 islands, 29,974 um2, farthest flip-flop 190.3 um) and the views'
read-back. The trunk stage measured an offset of -9.9 / -6.9 ps (slow / fast) without a load and +1.9 / +3.5
ps with ``sg13g2_inv_1`` and ``sg13g2_inv_2``.

The ECO level's sign-off read::

   SIGNOFF PASS ebcot_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with 108.60 mW, 1,709,622 um2, setup +0.367 / +2.219 / +2.879 ns and hold +0.227 / +0.144 / +0.075 ns,
a mean ``clk_core`` arrival at the port registers of 2.350 / 1.491 / 0.998 ns, clock skew 0.411 ns,
port-register skew 0.201 ns, IR drop 0.58%, DRC 0 (3,641 s) and LVS clean. Its own checks passed: scan
shift through all nine chains, the clock tree (2.118-2.530 ns, spread 0.411 ns at the slow corner; within
4 ps of the base's insertion at both corners over 13,875 sinks), the disturbance (380 cells added and 89
moved, 469 of 87,342, 0.54%), the spares and the views' read-back.

The A1 stage passed in its third attempt (``a1_patch.rst``), and A1's sign-off read::

   PASS  drc          3 of 3 items passed, 3521 s
   SIGNOFF PASS ebcot_a1: 30 passed; not applicable: rebuilt, levels, faults, record

with ``equiv`` against A1's synthesized netlist, ``rtl`` against A1's RTL and ``frozen`` against the ECO
level passing, 108.60 mW, 1,709,622 um2, setup +0.367 / +2.219 / +2.879 ns and hold +0.227 / +0.144 /
+0.075 ns, a mean ``clk_core`` arrival at the port registers of 2.350 / 1.491 / 0.998 ns, clock skew
0.410 ns, port-register skew 0.200 ns, IR drop 0.58%, the bench at 16 of 16 items, gate-level simulation
at 24 of 24, coverage 99.5% of lines and branches and the mutation check at 90% and 95% with the extra
bench. Its own checks passed: scan shift through all nine chains, the clock tree (2.120-2.530 ns, spread
0.410 ns at the slow corner), every ``clk_core`` sink within 3.4 ps of the ECO level's at the slow corner
and 1.2 ps at the fast one (13,875 sinks), the spares (eight gates and four flip-flops used) and the views'
read-back. The ``--record`` runs left every row of the base and the ECO level in ``runs/signoff.csv`` as
the second build wrote them, and changed two of A1's, which came from the database that failed its
sign-off: power from 108.601 to 108.600 mW and wire length from 4,886,890 to 4,886,920 um.

The mutation check's proofs in the base's run hold ``prlimit --cpu=20`` in all 56 of their command lines
(``mutants/proofs/*.cmd``) and the analyses that set mutants aside ``prlimit --cpu=43`` in 16, at
``patience = 3``, as in the development builds; signoff 1.6d's ``PROOF_SECONDS`` is still 20, so the
pending row ``mutants_release`` keeps its reason.

A1 stage of c5a1f47
-------------------

Three forms of the A1 stage were tried on the ECO level of the second development build (equal to the
first release run's), each as the whole stage (``flow/a1.tcl`` with ``A1_BUILD_DIR`` in a scratch folder):

- 154a85a: the held copies of every wire carry the router's patches, which the wire's path iterator of
  the stage had left out (all four spacing faults against held nets in the second form were against such
  patches); the old wire's via on the tap pin is left out of the hold, 0.6 um around, so that the branch
  takes the pin on the same access point; a branch via beside an old one is dropped where the branch's
  metal meets the old pad; a notch of one net is filled with a patch and checked again. The third attempt
  passed every own check. A sign-off run limited to routing, antenna, DRC, LVS, frozen, equiv, slack and
  electrical passed antenna, electrical, slack, frozen, equiv and LVS, and its routing check read ten cut
  shorts, eight on Via1 and two on Via2, each a branch via on the spot of its own net's old via, which the
  stage's rule check had passed as one merged cut. The run was stopped in its DRC to leave the machine's
  memory to the first release run.
- 3240e38: such a doubled via is dropped as well, and the rule check counts every cut short. The third
  attempt failed the rule check with six minimum-area faults on via pads: the wire graph that drops vias
  keeps no patches, and the patch reader took a path's layer code for the layer's number (it is the
  database id), so held patches lay on the cut layer above.
- c5a1f47: patches are read on their own layer and put back after every cut where they still touch a kept
  shape. The third attempt passed every own check, and a sign-off run limited to routing passed it (6 of 6
  items). At six threads it wrote the same DEF and database as the first release run's A1 stage at eleven.

First build (flow of 5816583)
-----------------------------

The stages ran with ``THREADS=10 ROUTE_THREADS=11`` for the base and the ECO level and four threads for A1,
started by hand in order; the A1 stage ran twice as its taps were fixed, and two sign-off runs were lost to
the machine's memory, as below.

Base
~~~~

.. table:: Stage reports of the base (flow's own figures; setup at the slow corner, hold at the worse corner)

   =============== ======== ======= ============================= ======================= ==============
   stage           setup    hold    standard cells, spares apart  spares                  parasitics
   =============== ======== ======= ============================= ======================= ==============
   clock tree      +0.316   +0.099  1,668,020 um2                 29,974 um2              placement
   global route    +0.386   +0.050  1,671,180 um2                 29,974 um2              global routes
   hold check      +0.170   +0.031  n/a                           n/a                     extraction
   final           +0.170   +0.075  1,675,337 um2                 29,974 um2              extraction
   =============== ======== ======= ============================= ======================= ==============

The global route had no overflow, and the detailed route converged to no violation in five rounds. The
repair after the route found the slow corner at +0.13 ns on the route's extraction and reached +0.22 ns
with four resizes and two pin swaps before it stopped (``RSZ-0062``); on the driver of the worst path,
``_083632_`` (``sg13g2_a221oi_1``, 48 fF at 0.99 ns slew), and on ``_083432_`` (44 fF at 0.92 ns), the
resizer could not buffer (``RSZ-0075 makeBufferedNet failed``). The route of the repair's changes left
+0.170 ns. The path's capture clock arrives 0.31 ns before its launch clock: the launch flip-flop hangs on
clone 8 of coder 1's gate, behind four of the tree builder's delay buffers, and the capture flip-flop on
clone 32.

The trunk stage measured its own route without a load and trimmed it::

   trunk trim: offset slow -9.9 fast -6.9 ps before, loads sg13g2_inv_1 sg13g2_inv_2, slow +1.9 fast +3.5 ps after

Sign-off of the base read::

   FAIL  goals        6 of 7 items passed, 0 s
           fail setup_slack_func_slow_1p08V_125C_ns: 0.17028 (at least 0.2)
   SIGNOFF FAIL ebcot (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record

Every other check passed: 108.52 mW on the workload, 1,705,311 um2 of standard cells (goal 1,710,000 with
the spares), setup +0.170 / +3.409 / +3.963 ns and hold +0.227 / +0.144 / +0.075 ns at the slow, typical
and fast corners, a mean ``clk_core`` arrival at the port registers of 2.350 / 1.491 / 0.998 ns (1.0:
2.333 / 1.479 / 0.989), clock skew 0.414 ns, port-register skew 0.205 ns, clock slew 130 ps, IR drop
0.58%, DRC 0 and LVS clean; the mutation check caught 90% and 95%. The arrival is 17 ps after 1.0's at the
slow corner, where the trunk stage aimed at 1.0's: the stage's own figure (2.310 ns) lay 40 ps below
sign-off's here, against 25 ps on 1.1's database, from which its target was derived. The project's own
checks of the base passed: scan shift through all nine chains, the four-state reset run, the clock tree
(2.116-2.530 ns, spread 0.414 ns at the slow corner), the utilization (52.22%) and the spares.

The setup miss stands in ``signoff/pending`` with its cause. It is one attempt; the next are a trim of the
two gate clones' branches by useful skew and a placement of the two weak drivers nearer their loads.

ECO level and A1
~~~~~~~~~~~~~~~~

The ECO stage ran on the base's final database and its sign-off read ``SIGNOFF PASS ebcot_eco: 30 passed``
(108.60 mW, setup +0.160 / +2.188 / +2.865 ns, hold +0.227 / +0.144 / +0.071 ns, arrival 2.350 / 1.491 /
0.998 ns). Its own checks passed: scan shift, the clock tree (2.119-2.543 ns at the slow corner, within
13 ps of the base), the disturbance (380 cells added and 89 moved, 0.54%) and the spares.

Revision A1 is recorded in ``a1_patch.rst``. Its own checks passed: scan shift through all nine chains,
the clock tree, every ``clk_core`` sink within 3.4 ps of the integrated A0's (``scripts/a1_clock_tree.tcl``)
and the spares with eight gates and four flip-flops used. No sign-off run of A1 reached its end. The
machine's 47 GB held two sign-off runs only while at most one of them was in its equivalence, LVS or DRC
steps, each run's own process growing to 10 GB beside 4 GB DRC workers; three runs of A1 were ended by the
kernel's out-of-memory kill, one of them beside a base run started by mistake (``make -n signoff``, whose
recipe line holds ``$(MAKE)`` and therefore runs). The first, on a database whose taps broke the fanout
limit, passed ``equiv``; the second passed the 22 checks that it reached, ``frozen`` and power among them.

Second build (flow of 622e0d6)
------------------------------

The closure stage (``flow/closure.tcl``; design plan, section Repair on extracted wires) follows the trunk
stage. On the first build's trunk database it read the same +0.170 ns on its own extraction, found 12
endpoints under its 0.30 ns margin, all in coder 1's packer (``held[27]`` at +0.170 ns to ``held[1]`` at
+0.297 ns), and on their worst paths 10 stages whose slew exceeded 0.35 ns::

   place25612  sg13g2_buf_2 to sg13g2_buf_4      0.420 ns
   _083632_    buffered by closure_buffer_0      0.992 ns   (sg13g2_a221oi_1)
   _083590_    buffered by closure_buffer_1      0.625 ns   (sg13g2_a221oi_1)
   _083524_    buffered by closure_buffer_2      0.526 ns   (sg13g2_nand3_1)
   _083432_    buffered by closure_buffer_3      0.921 ns   (sg13g2_a221oi_1)
   _083673_    sg13g2_mux2_1 to sg13g2_mux2_2    0.697 ns
   _083565_    buffered by closure_buffer_4      0.476 ns   (sg13g2_nand4_1)
   _083554_    sg13g2_and3_1 to sg13g2_and3_2    0.459 ns
   _083639_    sg13g2_mux2_1 to sg13g2_mux2_2    0.626 ns
   place25611  sg13g2_buf_2 to sg13g2_buf_4      0.434 ns

It routed the 26 nets of those cells again with no violation and no antenna; the router changed the wires of
two clock nets that it was not given, ``clk_core`` and the trunk net ``net38340``, and the stage put both
back as they were. A detailed-route DRC check of the stage's database (``drt::check_drc``) wrote an empty
report, and sign-off's DRC of the final GDS passed. The stage took 12 minutes at
``THREADS=10 ROUTE_THREADS=11``.

The first attempt of this stage read the hold stage's database, before the trunk stage; the router stopped
there with ``DRT-0206`` on the trunk net, which is open on that database until the trunk stage routes it
again, so the stage follows the trunk stage.

.. table:: Base of the second build (final stage report and sign-off)

   ================================ ====================== ======================
   figure                           first build            second build
   ================================ ====================== ======================
   setup, slow corner (report)      +0.170 ns              +0.367 ns
   hold, worst corner (report)      +0.075 ns              +0.075 ns
   standard cells, spares apart     1,675,337 um2          1,675,424 um2
   spares                           29,974 um2             29,974 um2
   sign-off setup, s / t / f        +0.170 / +3.409 /      +0.367 / +3.409 /
                                    +3.963 ns              +3.963 ns
   sign-off hold, s / t / f         +0.227 / +0.144 /      +0.227 / +0.144 /
                                    +0.075 ns              +0.075 ns
   power on the workload            108.52 mW              108.52 mW
   mean clk_core arrival at the     2.350 / 1.491 /        2.350 / 1.491 /
   port registers, s / t / f        0.998 ns               0.998 ns
   clock skew, port-register skew   0.414, 0.205 ns        0.416, 0.206 ns
   IR drop, VDD                     0.58%                  0.58%
   ================================ ====================== ======================

The worst setup path of the second build ends at ``u_coder[0].u_packer.held[5]_reg`` (+0.367 ns). Sign-off of
the base (``make signoff THREADS=10 ROUTE_THREADS=11 SIGNOFF_FLAGS=--record``) passed every check, DRC and LVS
among them, but one item of ``goals``: the pending row of the setup goal, under which nothing failed any
more, had to be removed, and was::

   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/setup_slack_func_slow_1p08V_125C_ns: nothing fails under the pending row ebcot:goals:setup_slack_func_slow_1p08V_125C_ns: remove the row
   SIGNOFF FAIL ebcot (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record

The project's own checks of the base passed: scan shift through all nine chains, the four-state reset run,
the clock tree (2.114-2.530 ns, spread 0.416 ns at the slow corner; 0.904-1.085 ns at the fast one), the
utilization (52.22%), the spares (1,728 cells in 108 islands, 29,974 um2, farthest flip-flop 190.3 um) and
the views' read-back. A sign-off run held up to about 21 GB while its DRC ran (the machine's use peaked at
29.2 GB with the ECO stage beside it), which is why ``make signoff`` now signs the ECO level and A1 off one
after the other.

The ECO stage ran on that base in 21 minutes, beside the base's sign-off, and its sign-off read::

   SIGNOFF PASS ebcot_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with 108.60 mW, 1,709,622 um2, setup +0.367 / +2.219 / +2.879 ns and hold +0.227 / +0.144 / +0.075 ns at
the slow, typical and fast corners, a mean ``clk_core`` arrival at the port registers of 2.350 / 1.491 /
0.998 ns, clock skew 0.411 ns, port-register skew 0.201 ns and IR drop 0.58%. Its own checks passed: scan
shift through all nine chains, the clock tree (2.118-2.530 ns, spread 0.411 ns at the slow corner; within
4 ps of the base's insertion at both corners over 13,875 sinks), the disturbance (380 cells added and 89
moved, 469 of 87,342, 0.54%) and the spares.

The A1 stage (``flow/a1.tcl`` of 622e0d6) ran on that ECO level in 12 minutes and passed in its third
attempt, with the same spares and taps as in the first build (``a1_patch.rst``). Its sign-off failed::

   FAIL  routing      ...
           fail shorts: 2 shorts: rate_enable to spare_1965_688_flop_0_scan on Metal2 at 1972.800 680.955 um, spare_2151_881_flop_1_scan to spare_2151_881_tied_high_0 on Metal3 at 2153.040 877.800 um
   FAIL  lvs          12 of 13 items passed, 954 s
   FAIL  drc          3 of 8 items passed, 3578 s
           fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1784.64, 295.89) in ebcot, (2105.82, 477.73) in ebcot, (2167.14, 730.57) in ebcot
           fail rule/M2.c1: 1 of 'Min. Metal2 endcap enclosure of Via1 ...' at (1979.98, 402.74) in ebcot
           fail rule/M3.b: 1 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (2045.04, 1078.98) in ebcot
           fail rule/V1.a: 1 of '5.19. V1.a : Min. and max. Via1 width: 0.19 µm' at (1979.98, 402.74) in ebcot
           fail rule/V2.a: 1 of '5.20. V2.a : Min. and max. Via2 width: 0.19 µm' at (1979.98, 401.52) in ebcot
   SIGNOFF FAIL ebcot_a1 (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: rebuilt, levels, faults, record

Every other check passed, ``equiv`` against A1's synthesized netlist, ``rtl`` against A1's RTL, ``frozen``,
the bench, gate-level simulation, coverage, mutants, power (108.60 mW), slack (setup +0.367 ns, hold
+0.075 ns) and IR drop among them, and so did the project's own checks of A1: scan shift through all nine
chains, the clock tree, every ``clk_core`` sink within 3.5 ps of the ECO level's (13,875 sinks), the spares
and the views' read-back. Its ``--record`` rows stand in ``runs/signoff.csv``. The first build's A1 database,
the same patch routed the same way, was never signed off to its end and holds the same faults.

Every fault lies on a wire that the A1 stage added. The stage routes each branch as a net of its own that
carries its touched net's old wire as special wiring, and special wiring is no obstacle to other nets while
its own net is being routed: the branch of ``rate_enable`` ran over the old wire of the output of the spare
flip-flop ``spare_1965_688_flop_0``, which that net's branch carried, and the tie net of
``spare_2151_881``, routed again whole, over the old wire of ``spare_2151_881_flop_1``'s output. The
router's report (``drc.rpt``) showed none of them, nor the spacing faults between branches and held nets or
the two half-overlapping vias of one net at (1979.98, 402.74).

Two changes followed, each tried on the same ECO level with ``A1_BUILD_DIR`` in a scratch folder:

- A rule check of the final wires (``drt::check_drc`` in the box of every touched net, in a session of its
  own after each attempt, in ``flow/a1.tcl``). On the signed-off database it read nine violations on
  touched nets, at every place where sign-off's routing, DRC and LVS failed, and twelve pairs of one net's
  cuts on one spot, which it leaves, since the layout merges them and sign-off's DRC passed them. A
  violation fails the attempt like a violation of the route.
- The old wire stays on its own net, held like every other net, so that no branch runs over another's
  (``flow/a1_route.tcl``); the router's reports between a branch and its own net's old wire, which the
  branch joins, are set aside in ``drc_own.rpt``.

With the rule check alone the stage failed all four attempts (6 and 1 route violations, then 9 in the rule
check, then 7 route violations). With both changes the shorts between nets are gone, and the four attempts
failed with 6 and 1 route violations, then 15 in the rule check, then 7 route violations. The 15 of the third
attempt were eleven half-overlapping cuts
and spacing faults of branches against their own net's old wire, and four spacing faults of branches against
held nets, two of them clock nets, which the router does not keep to while those nets are special. A1 is
therefore open: ``make a1`` stops with the stage's error, and the database recorded in ``a1_patch.rst`` is
the one that failed its sign-off.

Release bars
~~~~~~~~~~~~

``signoff run signoff/ebcot.toml --release`` on the second build's base, with ``signoff/pending`` as
committed (only the row ``mutants_release``), read::

   FAIL  mutants      1 of 2 items passed, 649 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 3 set aside)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL ebcot (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

Every other check passed, and the record check found all 24 figures within 2% of the rows that the base's
``--record`` run of the same build wrote. The mutation bar counts the design's own bench alone at a release,
and its survivors are 4, 16, 26, 31 and 35 (and control 95), as the pending row ``mutants_release`` states.
A run took about 19 GB at its peak (``free`` sampled every 15 s).

The same on the ECO level (``signoff run signoff/ebcot_eco.toml --release``) read::

   SIGNOFF FAIL ebcot_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

with the mutation bar failed the same way and the record check at 24 of 24 items. Both databases are the
first release run's, byte for byte (section First release run).

On A1, ``signoff run signoff/ebcot_a1.toml --release`` ran on a copy of the first release run's A1 database and
GDS (the database and DEF written by the scratch run of c5a1f47, identical to the first release run's, and the
first release run's GDS), with the pending list and ``runs/signoff.csv`` of 01f8e72, whose A1 rows were those of
the second development build's A1. It read::

   FAIL  mutants      1 of 2 items passed, 1385 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 3 set aside)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL ebcot_a1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The survivors are those of the base (4, 16, 26, 31 and 35, and control 95). At a release the DRC leaves
the kit's extra rules out for a design of over 10,000 cells, as its note says; the first release run's
sign-off of A1 ran them.
