ECO trial on the unfinished base
================================

The ECO stage (``flow/eco.tcl``) was tried on the final database of the first full run (commit 508dd36),
whose detailed route was stopped after two rounds with 254,857 violations. That database is good for
trying the script, not for sign-off figures: the ECO's detailed route spends its round on the base's own
violations, and timing on the extracted wires of that route says little about the ECO's paths. Each trial
ran with ``THREADS=4 ROUTE_THREADS=4 ECO_ROUTE_ITERATIONS=0``, so the detailed router ran its first round
only. Four trials were run. The last one used the script as committed with this record, and its database is
the one that the checks below read.

What the trials found
---------------------

Trial 1 ran the first form of the script through ``make eco``. Repair before routing worked as planned,
but two faults showed after routing. The kit's ``repair_antennas`` took every net over the ratio, the
base's 2,485 among them, and stopped on the first held net::

   [INFO GRT-0012] Found 2539 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net _000019_

The second fault came once that step was replaced by diodes on the rerouted nets only. The router had
dropped the Metal3 stub between the ``clk_core`` pin and its first via, a net that it was not asked to
route, so the clock input was open. The extracted SPEF then held ``clk_core`` with no connections, and
reading it back failed::

   [ERROR STA-1670] .../ebcot_eco/final/ebcot.spef line 2592889, syntax error

Trials 2 and 3 placed diodes before routing, beside each gate pin of a rerouted net with a span of more than
200 um (325 diodes), which left two pins over the ratio instead of 59. Trial 4 lowered the span to 100 um;
that added no diode, and the same two pins remained. The router changed ``clk_core``
again. Trial 3 kept a copy of each clock net's wire on a net of its own during routing; the router's count
doubled to 513,933, most likely from the copies overlapping their originals, and the second routing pass crashed in
``drt::FlexDR::main``. In trial 4 the copies are wires detached from any net, out of the router's sight. A
second ``detailed_route`` in one session reports about twice the count of the first (263,946, then
524,009 in trial 4; 263,013, then 522,634 in trial 1), which looks like the router counting the first
run's markers again. That figure is not a measure of the layout.

Trial 4
-------

``flow/eco.tcl`` as committed, 29 minutes in all: 1.5 minutes to the placed reports, 12.5 to the end of
the first detailed route (pin access included), 12 for the antenna diodes and the second route, and 3 for
fill, output and the extracted reports. The pins were placed as the design specification gives them (Floorplan,
ECO revision), the tier-2 link from x = 1,622.88 to 1,699.20 um and the truncation link from 2,579.52 to
2,612.16 um, on Metal4.

.. table:: Stage figures

   ======================================== ===============================================================
   step                                     result
   ======================================== ===============================================================
   ``repair_design``, held to the moved     61 buffers in 53 nets (50 slew and 53 capacitance violations)
   nets
   ``repair_timing``, margin 0.3 ns         ``t2_ready`` paths from -0.361 to +0.44 ns: ``_136034_``
                                            from ``nor2b_1`` to ``nor2b_2`` and one buffer
   legalization, others locked              152 cells, largest move 19.4 um
   diodes before routing                    325 on the rerouted nets
   nets rerouted                            241
   detailed route, round 0                  263,946 violations (base: 254,857 after two rounds), 39 of
                                            them in the two north gaps, where only the ECO's wires are new
   clock nets put back after routing        ``clk_core`` and ``net38261`` of 3,672, in both passes
   antenna pins over the ratio, rerouted    2 after the first pass, 0 after their diodes and the second
   nets                                     pass (``output35357/A`` at 200.15 on Metal2)
   instances added, moved, resized          389 (62 buffers, 327 diodes), 90 (89 port buffers and
                                            ``_136034_``), 1; fill left out
   ======================================== ===============================================================

.. table:: Moved paths, worst slack (ns)

   ===================================== ========================= ===========================
   path                                  placed, before routing    extracted, after routing
   ===================================== ========================= ===========================
   tier-2 and truncation outputs, setup  +2.06 (``t2_data[1]``)    -4.62 (``t2_data[18]``)
   ``t2_ready`` to its registers, setup  +0.44                     -2.26
   ``tr_ready`` to its registers, setup  +1.21                     +0.64
   outputs, hold                         +0.38 (``tr_data[1]``)    -0.09 (``tr_data[1]``)
   ready inputs, hold                    +0.31                     +0.54
   ===================================== ========================= ===========================

Setup is at the slow corner. Hold before routing is the worst of both corners, after routing the fast
corner's.

Before routing the moved paths close at the 50% budgets, the ``t2_ready`` path with 0.44 ns left. After
the round on the unfinished base they do not. The input buffer of ``t2_ready`` drives 0.925 pF of routed
wire, against 0.30 pF estimated, so the wire took a long detour through the base's congestion, and its gate
(``_136034_``) takes 2.23 ns instead of 0.69. The extracted clock arrivals of the unfinished base are also
0.8 ns later than with placement parasitics. These figures will be taken again on the clean base.

``make eco`` with the same settings at commit eb06f13 (comments and one report name changed since trial 4)
ran again in 29 minutes and gave the same pins, the same ``touched_cells.tsv`` and the same router and
antenna counts. Its incremental global route of the antenna pass still wrote its congestion report to a
file with an unprintable name in the working directory, because the route takes the report's name at its
start, not at its end; the commit after it names the file at the start (checked in a short session on the
base database, where the report then went to the named file).

Checks on the trial-4 database
------------------------------

``signoff run signoff/ebcot_eco.toml --only frozen,equiv,placement,macros,grid --out build/signoff_eco_try``
gave ``SIGNOFF PARTIAL``, with all five checks passing::

   PASS  equiv        6 of 6 items passed, 119 s
        pass registers: 13951 of 13951 registers' next states proved equal to the synthesised netlist
   PASS  frozen       3 of 3 items passed, 152 s
        pass logic: 0 changes
        pass clock_tree: 0 changes
        pass outline: 0 changes
   figures: cells_added=62 cells_removed=0 cells_resized=1 cells_moved=90 nets_rerouted=241

The sign-off's ``cells_added`` leaves out the antenna diodes, which the project's count includes. A second
run, ``--only sdc,antenna``, failed antenna on 2,480 nets (the base has 2,485, worst 661 against 200 on
``_000019_``), none of them rerouted by the ECO by its own ``check_antennas``. The result of its check
``sdc`` passed 23 of 23 items on the ECO database. ``scripts/scan_shift.sh`` passed on the ECO database (1,706 flops on
each of seven core chains, 1,705 on the eighth and 271 on the ring chain).

The project's own checks against the base::

   PASS eco_disturbance added 389, moved 90, together 479 of 104364 base instances (0.46%, limit 3.0%);
   resized 1, removed 0
   PASS eco_clock_tree slow insertion 2.165-3.772 ns against 2.162-3.765, spread 1.608 against 1.603 ns,
   13663 sinks, extracted; fast insertion 1.058-2.260 ns against 1.055-2.255, spread 1.202 against
   1.200 ns, 13663 sinks, extracted (tolerance 20.0 ps)

Both checks were seen to fail on bad inputs. ``eco_disturbance.tcl`` with its limit set to 0% on a copy of
the script failed (``FAIL eco_disturbance added 62, moved 90, together 152 of 104364 base instances
(0.15%, limit 0.0%)``, on the database before routing), as it did on a missing database.
``eco_clock_tree.tcl`` on a copy of the trial-4 database with ``clkbuf_0_clk_core`` resized from
``sg13g2_buf_16`` to ``sg13g2_buf_2`` failed (exit 1)::

   FAIL eco_clock_tree slow latest arrival moved +0.680 ns, slow earliest arrival moved +0.122 ns, slow
   spread moved +0.558 ns, fast latest arrival moved +0.239 ns, fast spread moved +0.239 ns; ...

Port budgets in sign-off
------------------------

``signoff run --only sdc`` on the base database with the ECO's constraints passed 23 of 23 items, and the
effective constraints give ``t2_ready`` and ``wv_valid`` a maximum input delay of 4.3475 ns. With the
function constraints changed to 45% in a scratch copy, the check passed again, both with the 50% port
entries in ``signoff/ebcot_eco.toml`` and with them in an included file listed ahead of the locked limits.
The locked 40% entries for the same ports therefore bind first, and the 50% entries bind nothing. The ECO's
50% budgets rest on its constraints file alone.

Not done
--------

The full sign-off of the ECO was not run: routing, antennas, DRC, LVS and timing fail on the unfinished
base's wires, as they do for the base. The GDS of trial 4 was streamed by ``make eco`` but not checked by
the DRC deck. The ECO has not run on a clean base, and the moved paths' timing after routing, the clock
figures after a full route and the router's treatment of clock nets over 30 rounds are still to be seen
there.

ECO on the repaired base
------------------------

``make eco THREADS=4 ROUTE_THREADS=4`` on the final database of the base built by the flow of 9be1290
(post-route repair and trunk stage on the route of 36a2987) ran in 33 minutes. The base's hold repair had
put a delay cell between ``tr_ready`` and its port buffer, which the stage's check of a port's first cell
now accepts. It rerouted 238 nets with 320 diodes before routing; the router ended without a violation,
one pin was over the antenna ratio after routing and none after its diode. The router rewired ``clk_core``
and the clock trunk ``net38497``, whose base wires the stage put back. The moved paths on the stage's own
extraction (single model; the stage's reports)::

   outputs, setup (slow)    worst +1.96 ns   t2_tag[13]
   inputs to load enables   worst +1.48 ns   u_rate.tr_data[19]_reg/D
   outputs, hold (fast)     worst +0.45 ns   t2_data[17]
   inputs, hold (fast)      worst +0.05 ns   u_rate.group_sent_reg/D

``make own-checks-eco``: scan shift through all nine chains PASS; ``scripts/eco_disturbance.tcl`` PASS,
381 added and 89 moved, 470 of 91,456 base instances (0.51%, limit 3%), 1 resized, none removed;
``scripts/eco_clock_tree.tcl`` PASS, slow insertion 2.130 to 2.989 ns and spread 0.859 ns against the
same figures of the base, fast 0.990 to 1.514 ns and 0.524 ns against the same, within 20 ps;
``scripts/clock_tree.tcl`` FAIL on the ECO as on the base (slow spread 0.859 ns against 0.6). 
``signoff run signoff/ebcot_eco.toml --out build/signoff/ebcot_eco --record`` on this ECO database (paused for
about 25 minutes while the base's sign-off finished its DRC) gave ``SIGNOFF FAIL`` with 22 checks passed,
among them equiv, frozen (logic, clock tree and outline kept against the base's final database), sdc and
goals. Routing (no violation, no open), DRC (0, no waiver), LVS and clocks (port skew 0.377 ns, clock slew
98 ps) failed only on their pending rows, which are removed. Open: antenna (the base's 4 nets), slack (hold
-0.259 ns slow, -0.194 ns fast on 80 endpoints, the base's scan hops; setup +0.610 / +2.237 / +2.900 ns func
slow / typical / fast), electrical (the base's 7 pins) and mutants, 25 of 30: the ECO's configuration had no
extra bench. With the base's extra bench added to it, ``signoff run signoff/ebcot_eco.toml --only mutants``
caught 27 of 30 (90%) and 19 of 20 control mutants. IR drop 0.52%, power 121.9 mW on the workload.
