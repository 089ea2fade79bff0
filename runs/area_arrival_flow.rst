Area and arrival with the SRAM-pin diodes
=========================================

The antenna run (``antenna_flow.rst``) kept the diodes beside the SRAM pins and passed the strict antenna
check on all three levels, but its base missed the area goal (1,711,041 um2 of standard cells against
1,710,000) and the arrival goal (2.3561 ns against at most 2.353), and the spares' check failed on the other
cells of the base and the ECO level (1,681,134 and 1,685,353 um2 against 1,680,000). This record holds the
probes on that run's databases, the flow changes of a475e7b and the run that followed.

Where the area stopped
----------------------

The recovery stage of the antenna run stopped at 1,711,014 um2 after three rounds, with 3,451 candidates
left. Trial copies of the stage (``RECOVER_TRIAL``, which ends before the route) on that run's closure
database, four threads each:

.. table:: Recovery trials on the antenna run's closure database

   ==================================================== ================================= ===============
   trial                                                first round                       area (um2)
   ==================================================== ================================= ===============
   stage as it was (0.40 ns setup, 0.30 ns slew, 150 um) 4,692 of 8,144 cells one size down 1,711,014
   setup bar 0.30 ns                                    4,701 of 8,147                    1,711,034 (1)
   setup bar 0.30 ns, span bar 300 um                   5,741 of 11,362                   1,708,820
   slew bar 0.50 ns on nets without an SRAM pin         8,022 of 8,144                    1,704,750
   ==================================================== ================================= ===============

(1) after the first round; the trial was stopped there.

A copy that logged every step it turned back found the slew bar behind nearly all of them: of the first
1,826 logged, 1,807 were ``sg13g2_buf_2`` to ``sg13g2_buf_1`` over 0.30 ns and 11 failed on setup; the
slews that turned them back had a median of 0.346 ns and a 90th percentile of 0.397 ns. The bar was set for
the SRAM inputs (0.6 ns limit); the cells' own limit is 2.5 ns, and logic nets on the worst setup path
already reach 0.58 to 0.61 ns. The flow now keeps 0.30 ns on nets with an SRAM pin and takes 0.50 ns
elsewhere (design plan, section Area recovery). The trial with that bar kept the estimated setup at
+0.387 ns.

SRAM pins in the macros' GDS
----------------------------

``scripts/sram_pins.py`` extracts each macro's GDS up to one metal and reports, for every pin label, the
gate area and the source and drain diffusion joined to it there. On all four macros every output pin is
joined to 0.988 um2 of diffusion through Metal1 and Metal2, the LEF's ``ANTENNADIFFAREA``, and no gate.
Most inputs carry 0.2009 um2 of gate (the LEF's 0.20085), ``*_DLY`` 0.34 um2 and the BIST enables 16 to
50 um2; address bits 2 and 3 (and 8 on the 512-word macros) reach their gates only through Metal3, and they
and the BIST enables are the only input nets with metal above Metal2 inside a macro. So the gates that an SRAM output drives are protected from Metal2 up by the SRAM's own driver, and the
diodes beside them, 376 of the 990, are not what the strict check needs; they stay, as the design plan
has them.

Arrival
-------

On the last three builds the final stage's report read 4.4, 5.7 and 5.9 ps over sign-off at the slow
corner, where the build after the length and loader mends, whose figure set the trunk stage's target of
2.359 ns, read 26 ps. The antenna run's trunk stage measured 2.3534 ns without loads and added one
``sg13g2_inv_2`` to reach 2.3569 ns; extractions of its trunk, closure and final databases put the
port-register mean at 2.3569, 2.3569 and 2.3620 ns, so the recovery stage moved it 5.1 ps, and every level
of the tree alike (root input +0.9 ps, first branches +2.5 and +5.2 ps); the trunk's own wire changed by
2 um. The target is now 1.0's 2.333 / 0.989 ns, since the two offsets cancel.

Loads only add delay, so a trunk that arrives late needs another lever:

- Routing the port net itself (``clk_core``, 972 um on Metal2 and Metal3 from the west edge) on Metal4 and
  Metal5 as the rest of the trunk, in a trial of the trunk stage, made the port registers 28 ps later
  (2.3816 ns): its route came back with more wire.
- Both first-level buffers of the tree at ``sg13g2_buf_16`` took the port-register mean 57 ps earlier on the
  final extraction, but the latest sinks, behind the delay chain that the trunk feeds directly, did not
  move, and the spread over all sinks grew from 0.527 to 0.569 ns against 0.6.
- An extraction of the final database with the trunk's resistance scaled by 2/3 and its capacitance by 1.1
  put the mean 11 ps earlier, so the trunk stage of a475e7b routes the trunk at triple width. On the route
  the arrival came 1 ps later instead (2.3544 ns against 2.3534 ns at double width): the root's input came
  1.4 ps earlier and the tree's own scatter took the rest. A trial of the trunk stage at single width
  (double spacing) measured 2.3527 ns. The trunk's wire takes about 45 ps of the 0.32 ns from the pin to
  the root and its driver about 175 ps, so the width moves the arrival by no more than the route's scatter.

The offset has a cause: sign-off's clock latency is the mean arrival over all of the clock's sinks
(13,885 for ``clk_core``), where the trunk stage and the final report take the 215 port registers. In the
run from an empty build folder below, sign-off's timing of the slow corner put the sinks' mean at 2.3506 ns
and the same 215 port registers' at 2.3562 ns, against 2.356 ns in the final stage's report: the two
sets differ by 5.6 ps, and sign-off's timing and the final report agree on the port registers to the
report's last digit. The typical and fast corners read
1.4885 and 0.9962 ns over the sinks and 1.4949 and 0.9996 ns over the port registers.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` ran at a475e7b at the default thread counts (``THREADS=8``,
``ROUTE_THREADS=12``) in a copy of the antenna run's build folder. The inputs of every stage up to the hold
stage were unchanged by content hash, so those stages are the antenna run's, built from an empty build
folder; the run rebuilt the base from the trunk stage on, then the ECO level and A1, and signed them off.

Trunk stage: 2.3544 / 0.9977 ns without loads, 21.4 / 8.7 ps after the target, left without loads. The
closure stage found no endpoint under its 0.30 ns margin. The recovery stage::

   recover: delay cells removed 65, one size down 507
   recover: round 1, 8023 of 8144 candidates one size down, 1704767 um2
   recover: round 2, 7 of 129 candidates one size down, 1704747 um2
   recover: round 3, 1 of 124 candidates one size down, 1704745 um2
   recover: standard-cell area 1704745 um2, before 1721851 um2
   recover: cells touched: 8531, nets to reroute: 12380
   antenna round 1: 9 pins over the ratio on rerouted nets
   antenna round 2: 1 pins over the ratio on rerouted nets
   antenna round 3: 0 pins over the ratio on rerouted nets
   recover: trunk moved by the router, routed again

Of its 8,604 changes, 7,857 took ``sg13g2_buf_2`` to ``sg13g2_buf_1``. Its route took about 65 minutes
(the antenna run's, 8,478 nets, about 50). The base's final stage reported::

   setup_wns_ns 0.378
   hold_wns_ns 0.081
   cell_area_um2 1704799
   spare_area_um2 29907
   cell_area_without_spares_um2 1674893
   port_register_clock_ns slow 2.356 fast 1.000 (215 registers)

The recovery stage's route moved the port registers' mean 1.6 ps this time (2.3544 to 2.356 ns).

Sign-off
--------

When this was first written the base's sign-off had passed every check up to its DRC (27 checks, among
them bench, coverage, mutants, electrical, slack, corners, clocks, power, equivalence, routing, IR drop and
LVS); its DRC, goals and faults were still running, and so was the ECO level's. The strict antenna check
passed on the base's GDS (no gate over 220, four from 200.3 to 200.5, none on an SRAM net).

Run from an empty build folder
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of f69d8e9 (the flow of a475e7b; f69d8e9
changes only a comment of ``flow/trunk.tcl``) with an empty build folder at the default thread counts
(``THREADS=8``, ``ROUTE_THREADS=12``), from 23:59 on. Nothing in the clone was changed while it ran. The
base took 2 h 6 min from the empty folder to its GDS: synthesis to placement 13 minutes, the clock tree and
global route 7, the detailed route 30, the hold stage 16, the trunk stage 6, the closure stage 8, the
recovery stage 43 and the final stage and GDS 3.

The hold stage's check read setup +0.366 ns and hold +0.040 ns. From there on every figure repeats the
run above: the trunk stage's 2.3544 / 0.9977 ns without loads, left without loads, the closure stage's 0
endpoints under 0.30 ns, the recovery stage's rounds, cells touched (8,531), nets rerouted (12,380) and
antenna rounds (9, 1, 0), and the final stage's report::

   setup_wns_ns 0.378
   hold_wns_ns 0.081
   cell_area_um2 1704799
   spare_area_um2 29907
   cell_area_without_spares_um2 1674893
   port_register_clock_ns slow 2.356 fast 1.000 (215 registers)

While the sign-off runs went on, the strict antenna checks and the ECO level's sign-off ran at a lower
scheduling priority (``renice 15``) than the base's and A1's, which the make target starts one after the
other; the priority changes no result.

The base's sign-off read::

   PASS  drc          3 of 3 items passed, 4777 s
   FAIL  goals        7 of 9 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row ebcot:goals:cell_area_um2: remove the row
           fail pending/clock_latency_ns/max: nothing fails under the pending row ebcot:goals:clock_latency_ns/max: remove the row
   SIGNOFF FAIL ebcot (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, record

Every goal was met: 1,704,799 um2 of standard cells, a clock latency of 2.3506 ns, 107.42 mW and setup
+0.378 ns; the check failed on the two pending rows of f69d8e9 under which nothing failed. The lock check
was not applicable, since the clone lay where sign-off finds no locked limits to compare with; run in the
project's own checkout, ``signoff run signoff/ebcot.toml --only lock`` passes. The other figures: hold
+0.237 / +0.155 / +0.081 ns and setup +0.378 / +3.052 / +3.731 ns at the slow, typical and fast corners,
clock skew 0.544 ns, port-register skew 0.150 ns, clock slew 63 ps, IR drop 0.49% (VDD) and 0.31% (VSS),
DRC 0 and LVS clean, mutants 27 of 30 and 19 of 20 control ones. The base's sign-off took from 02:05 to
03:33, its DRC 4,777 s.

Every own check of the base passed: scan shift through all nine chains, the four-state reset run, the
clock tree (2.051-2.595 ns at the slow corner, spread 0.544 ns; 0.872-1.147 ns at the fast one), the
utilization (52.50%), the spares (1,744 cells in 109 islands, 29,907 um2, other cells 1,674,893 um2,
farthest flip-flop 189.2 um), the views' read-back and the strict antenna check (no gate over 220, four
from 200.3 to 200.5). The mutation check's 56 proofs hold ``prlimit --cpu=20`` and its 16 analyses
``prlimit --cpu=43`` at ``patience = 3``, with signoff 1.6d, so the pending row ``mutants_release`` keeps
its reason.

A1's patch routed in the A1 stage's third attempt, with the same eight spares set aside as in the run
above.

The ECO level's sign-off read ``SIGNOFF PASS ebcot_eco: 29 passed; not applicable: lock, rebuilt, levels,
faults, record``, with 107.49 mW, 1,709,012 um2 of standard cells, setup +0.338 / +2.059 / +2.784 ns and
hold +0.247 / +0.162 / +0.081 ns at the slow, typical and fast corners, a clock latency of 2.3508 ns and
DRC 0 in 4,460 s. Its own checks all passed: scan shift through all nine chains, the clock tree
(2.049-2.595 ns at the slow corner), the clock tree against the base (spread 0.545 against 0.544 ns), the
disturbance (378 added, 89 moved, 0.52%), the spares (29,907 um2, other cells 1,679,106 um2 against
1,680,000), the views' read-back and the strict antenna check (no gate over 220, four from 200 to 220).
A1's sign-off read ``SIGNOFF PASS ebcot_a1: 29 passed; not applicable: lock, rebuilt, levels, faults,
record``, with 107.49 mW, setup +0.338 ns, hold +0.081 ns, a clock latency of 2.3509 ns, DRC 0 in 4,168 s
and no change from Via4 up, to the base layers, pins, outline or clock tree. Its own checks all passed:
scan shift, the clock tree, every ``clk_core`` sink within 2.4 ps of the ECO level's at the slow corner and
0.8 ps at the fast one, the spares (1,740 cells, 29,653 um2, other cells 1,679,360 um2), the views'
read-back and the strict antenna check (no gate over 220).

``make signoff`` ended at 04:58 with exit status 2, 4 h 59 min after it started, on the base's failure.
The ECO level's and A1's lock checks were not applicable for the same reason as the base's.

``signoff run signoff/ebcot.toml --out`` a folder of its own then ran in the project's checkout at d807709,
which removes the two pending rows, on the build folder of this run, from 04:44 to 05:56. While it ran the
checkout's ``runs/signoff.csv`` took the ECO level's rows of this run and its pending list lost the row
``spares``, which names no sign-off item; the base's rows and every file that the base's checks read were
those of d807709. It read::

   PASS  drc          3 of 3 items passed, 4282 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 40 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS ebcot: 31 passed; not applicable: frozen, rebuilt, levels

