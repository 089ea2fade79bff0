Closure run of the merged flow
==============================

The flow of df87fb1 merged the placement stage's path order of the scan chains and the repair on the
global routes (``frontend_trial.rst``) into the main flow, dropped the post-route stage that reordered the
chains on the routed database, and put the repair on extracted wires (``flow/hold.tcl``) into the chain
after the route: route, hold, trunk, final. This record is ``make signoff THREADS=10 ROUTE_THREADS=11``
from a fresh clone of df87fb1 with an empty build folder.

The hold stage of df87fb1 stopped in its repair session::

   [WARNING RSZ-0088] Corner: slow has no wire signal resistance value.
   [ERROR RSZ-0089] Could not find a resistance value for any corner. Cannot evaluate max wire length for buffer.

since the session read the SPEF and no layer values, and ``repair_design`` needs them for new wires. The
same error had shown in a trial of the stage on the older final database. b061772 sources the platform's
layer values in that session; the clone was pulled to b061772 and ``make signoff`` went on from the hold
stage. Every stage before it has the same inputs at both commits, so its results are those of a clean
build of b061772.

Stages
------

Times are wall clock of this run (stage stamps in the build folder).

========== ======== ==========================================================================================
stage      minutes  result
========== ======== ==========================================================================================
synth      2.2      as before
place      8.6      scan hops 203,666 um, longest 577.8 um, 20 over 100 um, 0 over a macro; HPWL 3,732,508 um
cts        2.1      725 hold buffers
grt        3.3      no overflow, 6,588,424 um; repair on the routes at 1.25: setup -1.251 to +0.068 ns, hold
                    -0.020 to +0.100 ns; 176 antenna violations, 269 jumpers and 46 diodes, 23 left
route      33.5     detailed route 18.8 minutes, 0 violations after five rounds (33,702, 8,672, 7,649, 121,
                    3); two antenna rounds (47 and 2 diodes), 0 violations each time, ``check_antennas`` 0;
                    4,715,840 um of wire
hold       19.4     on its own extraction: setup +1.08 ns, hold -0.10 ns before and +0.10 ns after repair, no
                    slew or capacitance violation, 8 fanout violations; 10 fanout buffers and 192 hold delay
                    cells, 399 nets routed again, 0 violations; antenna rounds 20, 1 and 0 pins
trunk      5.5      the clock trunk routed alone, 0 violations, ``check_antennas`` 0
final+gds  3.5      flow report on one extraction for both corners: setup +1.077 ns, hold +0.065 ns, no slew
                    or capacitance violation; 91,300 cells, 1,749,666 um2 of cell area
========== ======== ==========================================================================================

From the empty folder to the GDS took 81 minutes, against about 11 hours for the route of 36a2987 and its
post-route repair. The detailed route, at 4.72 m of wire against 12.63 m, converged in five rounds instead
of fourteen.

The final report lists two fanout violations, ``fanout39343/X`` (10 loads against 8) and ``fanout39339/X``
(9). The hold stage's ``repair_design`` had brought them to eight, and its antenna rounds then put diodes
on the same nets (three on ``net39334``): OpenSTA counts a diode as a load, sign-off sets antenna diodes
aside.

Clock tree
----------

``scripts/clock_tree.tcl`` on the final database (run beside the sign-off, build folder of its own)::

   PASS clock_tree slow insertion 1.988-2.399 ns spread 0.411 ns, fast insertion 0.919-1.103 ns spread
     0.184 ns (limits 3.0 and 0.6 ns)

against 2.130-2.989 ns and a spread of 0.859 ns on the final database of 9be1290, whose clock wires ran
beside the old scan hops.

SRAM read paths (finding R6)
----------------------------

Slow corner, from the final stage's report (``build/ebcot/final/sram_reads.txt``)::

   read port of u_hull.u_bank[0].u_sram.u_macro   1.283   slack (MET)
   read port of u_hull.u_bank[1].u_sram.u_macro   1.269   slack (MET)
   read port of u_merge.u_fifo.u_macro             1.129   slack (MET)

Sign-off of the base
--------------------

``make signoff`` began the base's sign-off at 23:36 with the pending rows of the older database, whose
antenna, slack and electrical rows then failed as stale rows ("nothing fails under the pending row") and
whose ``record`` check would have compared with the older figures. That run was stopped, the rows were
removed (e089a55), and ``signoff run signoff/ebcot.toml --record --out build/signoff/ebcot_record`` ran on
the same final database from 23:44 to 01:13. Verdict::

   SIGNOFF PASS ebcot: 30 passed; not applicable: frozen, rebuilt, levels, record

runs/signoff.csv holds its figures. Worst slack by mode and corner (ns)::

   mode   corner           setup    hold
   func   slow_1p08V_125C  +0.808   +0.270   setup _062993_/Q to u_hull.port_data[37]_reg/D
   func   typ_1p20V_25C    +3.052   +0.141
   func   fast_1p32V_m40C  +3.724   +0.047   hold u_loader.load_data[2]_reg/Q to u_coder[2].u_samples.u_macro/A_DIN[2]
   shift  slow_1p08V_125C  +4.523   +0.269
   shift  typ_1p20V_25C    +6.099   +0.141
   shift  fast_1p32V_m40C  +7.026   +0.047

Removal is +0.299 ns at the fast corner (ring reset synchronizer to ``ring_out_first``) and output hold
+0.103 ns (``t2_data[22]``). Other lines of the run::

   routing | opens | 0 of 90363 signal nets open; rules 0 violations; 0 nets above Metal5
   antenna | nets | 0 nets break an antenna rule
   drc | deck | ran 862 KLayout rules; 0 violations
   lvs | top/ebcot | compared 286827 instances, 91835 nets and 255 ports; 0 opens, 0 shorts
   ir | drop/VDD | 0.62758 % (at most 3), 7.53 mV at delaybuf_74_clk_core (396.72, 1428.33)
   ir | drop/VSS | 0.312 % (at most 3), 3.74 mV at _083581_ (1398.28, 1576.41)
   clocks | port_skew/func/slow_1p08V_125C/clk_core | 0.16583 ns (at most 0.5); 0 of 215 port registers over
   clocks | slew/func/typ_1p20V_25C | 71.605 ps (at most 150); 0 of 13918 pins over
   electrical | slew/func/slow_1p08V_125C | 0 pins over; worst u_coder[3].u_flags.u_macro/B_ADDR[5] 0.4876 ns (at most 0.5952)
   electrical | fanout/func/slow_1p08V_125C | 0 pins over; worst fanout39343/X 8 (at most 8)
   power | total | 121.7 mW on the run test=workload, mode func, corner typ_1p20V_25C

The mean ``clk_core`` arrival at the port registers is 2.333 ns (slow), 1.479 ns (typical) and 0.989 ns
(fast). Extracted wire capacitance is 884 pF at the slow corner for 4.72 m of wire.

The project's own checks ran in ``make signoff`` on the same database::

   PASS scan_shift 1706/1706/1706/1706/1706/1706/1706/1705/271 flops shifted through 9 chains of
     build/ebcot/final/ebcot.odb, twice, each from the first edge after both resets were released in scan mode
   PASS xprop no unknown control output in 7557 core and 1314 ring samples after resets of 24 clk_core and
     4 ring_clk cycles (netlist build/ebcot/synth/ebcot.v)
   PASS clock_tree slow insertion 1.988-2.399 ns spread 0.411 ns, fast insertion 0.919-1.103 ns spread
     0.184 ns (limits 3.0 and 0.6 ns)
   PASS utilization 52.25% of the core, outline 52% +- 1

Not run here: the release bars (``--release``), whose mutation bar counts the design's own bench alone
(``signoff/pending``, mutants_release), and a ``make signoff`` from a clean checkout of a commit whose
pending list and record match this run.

Capacitance scale at the global route
-------------------------------------

The sign-off's 883.9 pF of wire at the slow corner against the layer values of the routed lengths
(Metal2 1,816,567 um, Metal3 2,449,922 um, Metal4 291,041 um, Metal5 167,004 um, at the platform's
capacitance per um: 817.9 pF) is 1.08; the global route's 6,588,424 um is 1.39 times the detailed route's
4,724,534 um. Before the scale, the estimate on the global routes is therefore 1.39 / 1.08 = 1.29 times
extraction, where on the route of 36a2987, whose congested wires coupled far more, it was 1 / 1.23 = 0.81
times. The flow keeps 1.25 (design plan, Global route); no run with another scale was made.

Hand-off views
--------------

``make signoff`` wrote every view of the base, and ``make eco views-ebcot_eco`` every view of the ECO
revision, into each revision's ``views`` folder. A read-back in OpenROAD (trial script) read each LEF after
the kit's technology LEF (``ebcot``, 2,626.08 by 1,761.48 um, 255 pins, both revisions) and all six Liberty
models of each revision. The ``max_clock_tree_path`` of ``clk_core`` in the function models is 2.288,
1.517 and 1.067 ns (slow, typical, fast) for the base and 2.289, 1.518 and 1.068 ns for the ECO revision,
so each corner's model carries its own corner's delays. The fuller checks of ``views_trial.rst`` (netlist
link, SPEF annotation, SDC against the committed constraints) were not repeated on these views.

ECO revision
------------

The ECO stage of 5c53cfc (make signoff began it beside the base's sign-off) routed clean, but its sign-off
probe (``signoff run signoff/ebcot_eco.toml --only antenna,slack,electrical,clocks``) found::

   OPEN  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: _053861_ on Metal2 at _116817_/B1 (ratio 235.11, at most 200.00)

on a net that the ECO had not changed, while its stage had checked the rerouted nets only ("antenna
violations on rerouted nets after routing: 0" beside ``[INFO ANT-0002] Found 1 net violations``). Slack and
electrical passed in the same probe. 5c53cfc checks every net for up to three rounds; its first run stopped
with ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net _053861_``, since the base's nets were
still held from the repair, and d1cbcb8 releases the hold before the rounds. The ECO stage of d1cbcb8 then
ran (``make eco views-ebcot_eco``), with antenna rounds of 1 and 0 pins, and
``signoff run signoff/ebcot_eco.toml --record --out build/signoff/ebcot_eco_record`` from 00:46 to 02:05::

   SIGNOFF PASS ebcot_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are the ebcot_eco rows of runs/signoff.csv. Worst slack in ``func`` (ns)::

   corner           setup    hold
   slow_1p08V_125C  +0.806   +0.270   setup _062993_/Q to u_hull.port_data[37]_reg/D (as in the base)
   typ_1p20V_25C    +2.305   +0.141   setup tr_ready to u_rate.tr_data[19]_reg/D
   fast_1p32V_m40C  +2.951   +0.047   setup t2_ready to u_merge.t2_data[23]_reg/D

   slack | output_setup/func/slow_1p08V_125C | 1.9874 ns, u_merge.t2_data[25]_reg/Q to t2_data[25]
   slack | output_hold/func/fast_1p32V_m40C | 0.15359 ns, u_ring.ring_out_data[7]_reg/Q to ring_out_data[7]
   frozen | logic, clock_tree, outline | 0 changes
   equiv | registers | 13952 of 13952 registers' next states proved equal to the synthesised netlist
   antenna | nets | 0 nets break an antenna rule
   clocks | port_skew/func/slow_1p08V_125C/clk_core | 0.16558 ns (at most 0.5); 0 of 215 port registers over

DRC 0, router violations 0, LVS clean, IR 0.63% and 0.31%, 121.8 mW, 4.84 m of wire. The stage's own
extraction gave the moved paths +2.09 ns (outputs) and +1.22 ns (ready inputs) setup, +0.27 and +0.23 ns
hold. Own checks of the ECO (``make own-checks-eco``)::

   PASS scan_shift 1706/1706/1706/1706/1706/1706/1706/1705/271 flops shifted through 9 chains of
     build/ebcot_eco/final/ebcot.odb
   PASS clock_tree slow insertion 1.988-2.400 ns spread 0.412 ns, fast insertion 0.919-1.103 ns spread 0.185 ns
   PASS eco_clock_tree slow insertion 1.988-2.400 ns against 1.988-2.399, spread 0.412 against 0.411 ns,
     13663 sinks, extracted; fast insertion 0.919-1.103 ns against 0.919-1.103, spread 0.185 against 0.184 ns
     (tolerance 20.0 ps)
   PASS eco_disturbance added 379, moved 89, together 468 of 91311 base instances (0.51%, limit 3.0%);
     resized 1, removed 0

Repeat of the flow
------------------

``make gds THREADS=10 ROUTE_THREADS=11`` in a fresh clone of 7255e1a with an empty build folder, started
02:13, repeated the run above stage by stage as far as it was compared here: the same global route
(6,588,424 um, setup -1.251 to +0.068 ns and hold -0.020 to +0.100 ns on the routes) and the same detailed
route, with the same violation count in each of its thirteen rounds (33,702, 8,672, 7,649, 121, 3, 0; antenna
rounds 826, 106, 101, 1, 0 and 21, 0). Its hold stage gave the same figures (setup +1.08 ns, hold -0.10 to +0.10 ns on
its extraction, 202 cells touched, 399 nets routed again, antenna rounds 20, 1 and 0), and its list of
touched cells is the same file byte for byte. The trunk and final stages had not ended when this record
was written, and no sign-off ran on the repeat.

Release run
-----------

``make signoff THREADS=10 ROUTE_THREADS=11`` in a fresh clone of 37ec71b with an empty build folder (a
link to a new folder under ``/var/cache``), started 03:49 and ended 06:41 with exit status 0, 2 hours 52
minutes. A first start at 4a2ff78 was stopped in its placement stage when the netlist view was found to
leave out the antenna diodes that the SPEF names (``views_readback.rst``); 37ec71b changed only that view
and its note in the integration notes.

.. table:: Stages of the release run

   ====================================== ==========================================================
   stage                                  ended
   ====================================== ==========================================================
   synthesis, floorplan, placement        03:52, 03:52, 04:00
   clock tree, global route               04:02, 04:05
   detailed route                         04:36, clean in the same rounds as before (33,702, 8,672,
                                          7,649, 121, 3, 0; antenna rounds 826, 106, 101, 1, 0 and
                                          21, 0)
   hold, trunk, final, GDS                04:52, 04:57, 04:57, 05:00
   base views                             05:04
   ECO stage and its GDS, ECO views       05:23, 05:31
   base sign-off                          06:17, ``SIGNOFF PASS ebcot: 31 passed; not applicable:
                                          frozen, rebuilt, levels``
   ECO sign-off                           06:35, ``SIGNOFF PASS ebcot_eco: 31 passed; not
                                          applicable: rebuilt, levels, faults``
   ====================================== ==========================================================

The global route's database and the detailed route's database are the same files byte for byte as the
closure run's, and so are the hold stage's touched-cell list, the final DEF and netlist, the SRAM read
path report, and the ECO's final DEF and touched-cell list. The figures in the sign-off reports
(``report.json``: slack in each mode and corner, clock arrivals, skew, power, IR drop, wire length, cell
area) equal those of the closure run's ``--record`` runs for both revisions. The ``record`` check passed 24 of 24 items against ``runs/signoff.csv``.

Own checks, from the run's output::

   PASS scan_shift 1706/1706/1706/1706/1706/1706/1706/1705/271 flops shifted through 9 chains of
     build/ebcot/final/ebcot.odb, twice, each from the first edge after both resets were released in scan mode
   PASS xprop no unknown control output in 7557 core and 1314 ring samples after resets of 24 clk_core and
     4 ring_clk cycles (netlist build/ebcot/synth/ebcot.v)
   PASS clock_tree slow insertion 1.988-2.399 ns spread 0.411 ns, fast insertion 0.919-1.103 ns spread
     0.184 ns (limits 3.0 and 0.6 ns)
   PASS utilization 52.25% of the core, outline 52% +- 1
   PASS scan_shift ... 9 chains of build/ebcot_eco/final/ebcot.odb ...
   PASS clock_tree slow insertion 1.988-2.400 ns spread 0.412 ns, fast insertion 0.919-1.103 ns spread 0.185 ns
   PASS eco_clock_tree slow insertion 1.988-2.400 ns against 1.988-2.399, spread 0.412 against 0.411 ns,
     13663 sinks, extracted; fast ... (tolerance 20.0 ps)
   PASS eco_disturbance added 379, moved 89, together 468 of 91311 base instances (0.51%, limit 3.0%);
     resized 1, removed 0

The views' read-back was not part of the own checks at 37ec71b. ``scripts/views_readback.tcl`` of 0aeae2c
ran afterwards on the run's views of both revisions and passed (``views_readback.rst``). The tag ``v1.0``
is on 37ec71b.

Release bars
~~~~~~~~~~~~

``signoff run signoff/ebcot.toml --release --out build/signoff_release`` in the same clone after the run,
on its final database (25 minutes)::

   FAIL  mutants      1 of 2 items passed, 529 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 3 set aside)
   SIGNOFF FAIL ebcot (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The survivors are those of ``mutants_closure.rst`` (4, 16, 26, 30, 34; control survivor 95), and the
control draw passed. Coverage by the design's own bench alone passed (99.5% of lines and branches).

``signoff run signoff/ebcot_eco.toml --release --out build/signoff_release_eco`` on the ECO's final database
gave the same: ``SIGNOFF FAIL ebcot_eco (not signed off): 30 passed; failed: mutants; not applicable:
rebuilt, levels, faults``, with 25 of 30 caught (the RTL is the same).
