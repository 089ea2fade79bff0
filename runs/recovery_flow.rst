Release 1.1 flow: power and area recovery
=========================================

Release 1.1 keeps the RTL, the synthesis, the floorplan and the placement of release 1.0 and changes the
stages after them: the clock-tree stage resizes the leaves and shares tie cells, the global-route stage
times with a scale measured on the 1.0 route, and the repair after the route reads the extraction once
for each corner and keeps a 0.20 ns setup margin (design specification, sections Clock tree, Global route,
Repair on extracted wires, and Power and area). The trial runs below started from the synthesis,
floorplan and placement databases of the 1.0 release run, which the 1.1 flow leaves as they are, with
``THREADS=10 ROUTE_THREADS=11`` as in 1.0.

Clock-tree stage
----------------

The stage ran in 3 minutes::

   clock buffers split for fanout: 146
   clock leaves at sg13g2_buf_4: 2933, branches at sg13g2_buf_8: 59, dummy loads removed: 1396
   sg13g2_tiehi: 3198 of 3707 merged into a neighbour
   sg13g2_tielo: 1194 of 1370 merged into a neighbour

Hold repair at the stage then inserted 713 buffers (725 in 1.0), and the stage report gave a cell area
of 1,664,717 um2 and setup of +0.425 ns on placement parasitics. ``scripts/clock_tree.tcl`` on the stage's
database and on 1.0's, both with placement parasitics:

.. table:: Clock tree after the clock-tree stage, placement parasitics

   ============ =========================== ===========================
   corner       release 1.0                 release 1.1
   ============ =========================== ===========================
   slow         2.276 to 2.672 ns, 0.396 ns 2.276 to 2.674 ns, 0.397 ns
   fast         1.143 to 1.388 ns, 0.245 ns 1.143 to 1.385 ns, 0.242 ns
   ============ =========================== ===========================

Global-route stage
------------------

On the global routes with the new scale (0.89 at the slow corner, 0.70 at the fast one), before repair::

   worst slack max 0.170
   worst slack min -0.097

Setup repair to 0.52 ns worked on 46 endpoints, with 10 buffers, one cell sized up and six pin swaps,
and left +0.545 ns; hold repair to 0.05 ns inserted 85 buffers and left +0.052 ns. The same stage of 1.0,
at a scale of 1.25, started from -1.251 ns and used 63 buffers, 22 sizes up, 33 pin swaps and 113 hold
buffers. Antenna repair inserted 46 diodes in both.

Detailed route
--------------

The route was clean after eight rounds (33,896, 8,733, 7,468, 92, 8, 1, 1, 0 violations; 1.0 needed six)
and three antenna rounds (67, 3 and 1 diodes, each routed clean). Extracted with the capacitance of each
corner, the route read +0.24 ns of setup at the slow corner and -0.02 ns of hold, with three SRAM pins
over their slew limit and eleven nets over the fanout limit.

Repair after the route
----------------------

Six runs of the hold stage decided its final form. Each was judged by the stage's third session, which
extracts the rerouted database again (``hold/check.txt``).

.. table:: Trials of the repair after the route

   ===== ================================ ========== ========= =============== =========== ==============
   trial repair                           resized or rerouted  setup at the    setup after pins over a
                                          added      nets      repair (ns)     reroute     limit
   ===== ================================ ========== ========= =============== =========== ==============
   A     margin 0.20, recovery            250        stopped   not run         not run     not run
   B     margin 0.20, recovery, delay     355        1,090     0.208           0.104       not reported
         cells barred
   C     margin 0.30, recovery            351        1,088     0.286           0.175       199
   D     as C, slew repaired again after  471        1,209     0.286           0.173       42
         the recovery
   E     margin 0.30, no recovery         192        384       0.40            0.298       3
   F     as E, slew drivers sized up      194        388       0.40            0.298       0
   ===== ================================ ========== ========= =============== =========== ==============

``repair_timing -recover_power`` took 250 buffers to delay cells in trial A, which would have driven fanout
nets with slow edges, so delay cells were barred during recovery. In trial B it sized 360 cells down,
248 of them buffers to ``sg13g2_buf_2``, and took the worst slack from 0.24 to 0.145 ns, which the setup
repair brought back to 0.208 ns; after the reroute the worst endpoint (``u_coder[1].u_planes.late_sum[9]``,
on which the recovery had taken an ``sg13g2_inv_4`` and an ``sg13g2_or2_2`` down) read 0.104 ns. With a
0.30 ns margin (trial C) the worst slack after the reroute was 0.175 ns, and 192 SRAM data pins were over
their 0.6 ns slew limit, each behind a buffer that the recovery had sized down: the recovery does not hold
that limit. Slew repair after the recovery (trial D) put 120 buffers in front of those pins, of which 42
were still over the limit once routed, and two endpoints stayed under 0.20 ns. The 332 cells of trial D
that release 1.0 also had drew 0.14 mW together in 1.0's power table, which bounds the recovery's saving,
so the recovery was left out (trial E). Its script is not kept in the flow.

Trial E left three SRAM pins of ``u_coder[2]`` over the slew limit, two address pins at 0.72 ns and an
enable at 0.60 ns, each on a net of about 0.15 pF of wire behind an ``sg13g2_buf_2``. ``repair_design``
reported them and left them: once the extraction is read it times the nets that it changes with wire-load
models. The stage therefore sizes up the driver of every pin over its slew limit after ``repair_design``
(``size_up_slew_drivers``). On trial E's database it took both drivers to ``sg13g2_buf_4`` and left no pin
over the limit. In trial F the third session found no pin over a slew or capacitance limit.

The nets over the fanout limit in the check are nets with antenna diodes, which the timer counts as loads
and sign-off does not.

Sign-off of trial F
-------------------

``signoff run signoff/ebcot.toml`` on trial F's final database (trunk, final and GDS stages as in 1.0)
passed every check but one::

   FAIL  electrical   17 of 19 items passed, 340 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_coder[3].u_flags.u_macro/A_DOUT[0] 64.13 fF (at most 64)

The net is a flag SRAM's data output to a flip-flop 234 um away, and the route's extraction already had it
at 64.07 to 64.13 fF. ``repair_design`` in the hold stage counted it among two capacitance violations
(against its 10% margin) and left both, as it leaves the slew violations, and the timer's report of
violators in the stage's third session did not list it, although its own slack was below zero. The hold
stage now buffers every SRAM output above 51 fF, 80% of the 64 fF at which the SRAM's output tables end
(``buffer_macro_outputs``); on the route that is the two flag SRAM data outputs that ``repair_design`` had
counted, at 58.6 and 64.1 fF. The same run gave 104.94 mW on the
workload, 1,671,030 um2 of standard cells, +0.379 ns of setup at the slow corner and +0.076 ns of hold at
the fast corner.

Release run
-----------

``make signoff THREADS=10 ROUTE_THREADS=11`` ran in a fresh clone of d372266 with an empty build folder,
from 14:55. Synthesis, floorplan and placement gave the same databases as release 1.0, byte for byte, and
the clock-tree, global-route and detailed-route databases were byte for byte those of the trials above.
While the detailed route ran, sign-off of trial F found the SRAM output at 64.13 fF; ``make`` was held
(``kill -STOP``) before it reached the hold stage, the clone was fast-forwarded to e726394, which adds the
SRAM output buffers to the hold stage and changes no earlier stage's inputs, and ``make`` went on. The clone
was later fast-forwarded to the commits that record the figures and list the open items (bcea6a7 and
48d6236) before sign-off read them; those also carry 7ea8407, the port-register name fix of the clock-tree
stage, which this run did not use. Every stage of the run therefore ran the flow of e726394.

The hold stage sized up the two slew drivers, buffered the flag SRAM outputs of coders 2 and 3, inserted
174 hold buffers and rerouted 392 nets; its third session read +0.321 ns of setup and +0.047 ns of hold. The
final stage's report gave +0.400 ns and 1,671,064 um2, and the base reached its GDS at 16:17.

``signoff run --record`` with the checks that give the recorded figures renewed ``runs/signoff.csv`` on the
run's own databases (base: 104.94 mW, 1,671,060 um2, +0.400 ns setup, +0.076 ns hold; ECO: 105.01 mW,
1,675,288 um2, +0.315 ns setup, +0.076 ns hold). The record run of the ECO database found one short::

   fail shorts: 1 shorts: clknet_4_6_0_merge_clk_clone32 to net35265 on Metal2 at 2584.320 926.940 um

The ECO stage sets every clock net's wire aside while the router works and puts it back where the router
changed it (``route_holding_clocks``). On this base the router rewired the merge leaf net beside the moved
output paths, and its wire, put back, crosses the new route of ``net35265``. On the 1.0 base only the
``clk_core`` port net and the trunk were put back.

The base's sign-off gave a mean ``clk_core`` arrival at the port registers of 2.369 ns at the slow corner
(1.0: 2.333 ns), outside the goal of 2.313 to 2.353 ns. A comparison of every port register's arrival on
the two final databases, without derates, put the mean 30 ps later: 10 ps above the leaf buffers and 23 ps
across the leaves of the 197 port registers whose leaves had been resized (18 registers on unchanged
leaves moved 13 ps earlier there). The leaf resizing was meant to skip them, but it compared the timer's
names, without escapes, with the database's escaped names, so only registers without a bus index were
skipped. With the names matched (7ea8407) the stage resizes 2,847 leaves on the same placement and keeps
86 leaves of port registers; the trial below shows that this alone does not bring the arrival back.

Verdicts::

   FAIL  goals        6 of 7 items passed, 0 s
           fail clock_latency_ns/max: 2.3689 (at most 2.353)
   PASS  faults       2 of 2 items passed, 43 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL ebcot (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

The base passed every other check, DRC and LVS among them (IR drop 0.62% on VDD and 0.26% on VSS), and
its own checks passed: scan shift through the nine chains, the four-state reset run, the clock tree
(slow 2.098 to 2.525 ns, spread 0.427 ns; fast 0.909 to 1.085 ns, spread 0.176 ns), utilization and the
views' read-back. The pending row of the arrival goal was committed after this run had read the pending
list, so the goal counts as failed rather than open.

The ECO revision's sign-off failed routing and LVS on the short and was then killed by the kernel out of
memory (``Killed`` in its log; the kernel's log names a python3 process of 10 GB), while trial runs
shared the machine, so its DRC and its verdict are missing. Its own checks passed: scan shift,
clock tree, clock tree against the base (within 3 ps), disturbance (352 added and 89 moved, 0.52%) and the
views' read-back.

Fixes tried after the run
-------------------------

ECO short (6c7464b). The ECO stage now holds only the clock port nets and the trunk while it routes, as the
hold stage does, and lets the router keep its rewiring of other clock nets. Run on the release base
(``THREADS=4``), it gave no short: ``signoff run signoff/ebcot_eco.toml --only routing`` failed only
because nothing failed under the pending row ``ebcot_eco:routing:*``. The clock tree was within 3 ps of the
base and 441 instances were added or moved (0.52%).

Port-register names (7ea8407). The flow of 747b3bb, which matches the names, ran from the release run's
placement to its final database (``THREADS=10 ROUTE_THREADS=11``): 2,847 leaves resized and 86 leaves of
port registers kept, setup +0.343 ns and hold +0.078 ns at sign-off, 1,672,579 um2. ``signoff run --only
clocks`` on it gave a mean port-register arrival of 2.366 / 1.505 / 1.010 ns at the slow, typical and fast
corners, 3 ps earlier than the release run and still 33 ps after 1.0's at the slow corner. Without derates,
against 1.0's final database, the port registers' leaves now add 6 ps less than in 1.0 and the tree above
them 27 ps more, where the release run had 20 ps more in the leaves and 10 ps more above them. The leaves
therefore do not explain the shift: the upper tree's delay on the extracted route moves from route to
route by more than the 20 ps that the target allows, and the arrival must be trimmed after the route.

Trunk on the upper layers
-------------------------

The arrival at the port registers was traced stage by stage, without derates, on the slow-corner extraction
of the release run, of the trial of 747b3bb and of release 1.0's final database. Against 1.0 the two 1.1
routes had the clock 30 and 35 ps later at the output of the tree's root buffer (``clkbuf_0_clk_core``), and
about 10 ps of that was made up again further down. The root buffer's input net, the trunk ``net38363``
(1,070 um from the ``clk_core`` input buffer), had the same placement, length and capacitance in all three
(0.125 pF), but its series resistance from driver to the root buffer was 694 ohm in 1.0 and 970 ohm in the
release run: 25 vias against 12, at 20 ohm a cut, and more jogs on Metal2. The trunk stage routes that net
again after the repair, among fixed neighbours, so its delay follows the neighbours.

Each trial below ran the trunk stage on a repaired database (``hold/ebcot.odb``) and then the final stage and
its report; ``port_register_clock_ns`` is the report's mean arrival without derates, and the last three
columns are ``signoff run --only clocks`` (mean ``clk_core`` arrival at the 215 port registers, slow /
typical / fast). Databases: e726394 is the release run's, 747b3bb the trial above with the port-register
names matched.

.. table:: Trunk stage trials

   ======== ============================================== ================ ========== ============================
   database trunk                                          vias             report, ns sign-off, ns
   ======== ============================================== ================ ========== ============================
   e726394  Metal2 and Metal3, global router (release run) 25               2.352      2.369 / 1.508 / 1.013
   747b3bb  Metal2 and Metal3, global router               23               2.343      2.366 / 1.505 / 1.010
   e726394  Metal4 and Metal5 guides                       12               2.286      2.307 / 1.456 / 0.969
   e726394  Metal4 and Metal5 guides, default width        12               2.286      not run
   e726394  Metal4 stubs, Metal3 spine guides              29               2.349      not run
   747b3bb  Metal4 stubs, Metal3 spine guides              25               2.331      not run
   747b3bb  Metal4 and Metal5, ``sg13g2_buf_16`` stage     12               2.376      not run
   747b3bb  Metal4 and Metal5 guides                       12               2.281      2.307 / 1.456 / 0.969
   747b3bb  Metal4 and Metal5, one ``sg13g2_inv_16`` load  15               2.326      2.350 / 1.495 / 1.006
   747b3bb  Metal4 and Metal5, two ``sg13g2_inv_16`` loads 17               2.373      not run
   747b3bb  Metal4 and Metal5, one ``sg13g2_inv_8`` load   14               2.311      2.336 / 1.482 / 0.993
   ======== ============================================== ================ ========== ============================

The rows of the release run and of 747b3bb are figures of the trunk stage as it was, from the same
sign-off runs as above (report figure: the trace's mean). On Metal4 and Metal5 the router kept to the
guides, with one via stack at each pin, and the trunk's capacitance fell to 0.093 pF: every sink came about
60 ps earlier than in the release run and 26 ps earlier than in 1.0, outside the 20 ps at the slow and
typical corners. The wire's width made no difference to the extraction's resistance. With a Metal3 spine
the router left the guides for Metal5 over about 300 um and took 25 to 29 vias, as unsteady as before. A
buffer stage between the input buffer and the trunk added 95 ps (the buffer alone 116 ps at the slow
corner), far more than the 26 ps needed. Sized at the timer without a new route, an ``sg13g2_buf_8`` in place
of the input buffer moved the slow corner by 46 ps and the fast one by only 9 ps, and ``sg13g2_buf_2``
leaves under the port registers moved them 6 ps earlier, since their lighter inputs speed up the branch
above. A dummy load beside the root buffer moves all three corners alike, as a longer wire would: one
``sg13g2_inv_16`` (41 fF) added 43 / 39 / 36 ps, and the stage takes one ``sg13g2_inv_8`` (21 fF), which
came 3 / 3 / 4 ps after 1.0's arrival (flow of 3d299cf, ``ROUTE_THREADS=4``). On the
database of 747b3bb sign-off's clock skew over every sink stayed at 0.425 ns and the port-register skew at
0.169 to 0.172 ns; over all trials the final report's setup lay between +0.342 and +0.401 ns and its hold
between +0.069 and +0.098 ns.

Release run of ce275b8
----------------------

``make signoff THREADS=10 ROUTE_THREADS=11`` ran in a fresh clone of ce275b8 with an empty build folder,
from 20:20. Synthesis, placement, clock tree, global route, detailed route and the hold stage gave the
databases of the trial of 747b3bb byte for byte, and the trunk stage gave the wire of the trial with one
``sg13g2_inv_8`` (Metal4 464 um, Metal5 601 um, 14 vias). The final report read +0.343 ns of setup, +0.087 ns
of hold and 2.311 / 0.983 ns of port-register arrival without derates, and the base reached its GDS at
21:27.

Verdict of the base::

   PASS  drc          3 of 3 items passed, 3542 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ebcot: 31 passed; not applicable: frozen, rebuilt, levels

Its goals: 105.15 mW on the workload (at most 112), 1,672,597 um2 (at most 1,680,000), +0.343 ns of setup at
the slow corner (at least +0.20) and a mean port-register arrival of 2.335 ns (2.313 to 2.353); at the
typical and fast corners the arrival was 1.482 and 0.993 ns against 1.0's 1.479 and 0.989. The record check
passed on the figures of ``runs/signoff.csv``, which are those of the release databases of e726394, within
2%. Hold was +0.254 / +0.158 / +0.081 ns, the clock skew 0.425 ns and the port-register skew 0.171 ns, IR drop
0.63% on VDD and 0.28% on VSS. Every own check of the base passed: scan shift through the nine chains, the
four-state reset run, the clock tree (slow 2.074 to 2.499 ns, spread 0.425 ns; fast 0.893 to 1.070 ns,
spread 0.177 ns), utilization and the views' read-back.

The ECO revision, built beside the base's sign-off with the flow of ce275b8, failed its routing check::

   fail rules/Metal_Spacing/Metal3: 2 in .../routing/violations.txt: net36837 and net38363 at 1299.338 889.820 um, ...

The ECO's router had rewired the trunk beside its dummy load, and the stage had put the trunk's held wire
back (``clock_wires.txt``: ``net38363 rewired by the router, wire restored``). Its sign-off was stopped
before its DRC, and the clone was moved to 79981a2, which holds only the clock port nets, as the hold stage
does; ``make signoff-eco`` built the ECO again. That ECO's parasitics check failed::

   fail slow_1p08V_125C: 1 of 85769 loaded nets have no or partial parasitics (unrouted or open?): net38363

so its sign-off was stopped too, and the clone was moved to 98f2026, which routes the trunk again alone at
the end of the ECO stage on the trunk stage's guides. Neither change touches an input of the base's stages,
so the base was not built again.

The ECO stage of 98f2026 routed the ECO with the clock port nets held (the router had rewired
``clk_core``, whose wire was put back), then the trunk alone on its guides (Metal4 466 um, Metal5 601 um,
15 vias, no violation). Verdict of the ECO revision::

   PASS  drc          3 of 3 items passed
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS ebcot_eco: 31 passed; not applicable: rebuilt, levels, faults

It read 105.23 mW and 1,676,480 um2, setup +0.342 / +2.267 / +2.918 ns and hold +0.254 / +0.158 / +0.081 ns at
the slow, typical and fast corners, and a mean port-register arrival of 2.335 / 1.481 / 0.993 ns. Its own
checks passed: scan shift through the nine chains, the clock tree (slow 2.073 to 2.498 ns, fast 0.892 to
1.069 ns), the clock tree against the base (within 1 ps at both corners, 13,663 sinks), the disturbance
(314 added and 89 moved, 403 of 85,489 base instances, 0.47%) and the views' read-back. Release 1.1 is
tagged ``v1.1``.

``signoff run --record`` with the checks that give the recorded figures (``--only
size,power,slack,routing,exceptions,sdc,bench,clocks``, then ``--only placement,constrained``) renewed
``runs/signoff.csv`` on this run's databases of both revisions: base 105.15 mW, 1,672,600 um2, +0.343 ns
setup, +0.081 ns hold; ECO 105.23 mW, 1,676,480 um2, +0.342 ns setup, +0.081 ns hold.

