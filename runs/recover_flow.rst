Area recovery after the route
=============================

The base of the clock-tree and area run (``tree_area_flow.rst``) missed the area goal, 1,715,958 um2 of
standard cells against 1,710,000, and the spares' check failed on the other cells of all three levels
(1,686,051 um2 on the base against 1,680,000). The marker bits of the length mend added about 15,500 um2 in
synthesis. This run adds a recovery stage after the closure stage (design plan, section Area recovery) and
builds the base again from that stage on, then the ECO level and A1 on it, and signs all three off with
one ``make signoff``.

Where the area is
-----------------

On the base's final database the repairs had left 1,067 hold buffers (486, 211 and 370 from the clock-tree,
global-route and hold stages), 1,047 of them ``sg13g2_dlygate4sd3_1`` (17,097 um2), 12,560 ``sg13g2_buf_2`` (113,944 um2)
from the fanout repair of placement, and 543 data buffers of ``sg13g2_buf_4`` and up outside the clock
tree. The hold stage's 370 delay cells alone were 6,040 um2. Timed on the final extraction, 81 delay cells
had at least 0.1 ns of fast-corner hold to spare beyond their own delay, and 779 others would keep 0.1 ns
at both corners one size down, by the library's step of about 0.13 ns (fast) and 0.30 ns (slow) between
the two sizes.

``repair_timing -recover_power 100`` on that database, with its setup margin at 0.30 ns and also with
``-slack_margin 0.40``, resized the same 631 cells each time: 495 buffers became delay cells (252
``sg13g2_buf_4`` to ``sg13g2_dlygate4sd2_1``, 243 ``sg13g2_buf_8`` and ``sg13g2_buf_16`` to
``sg13g2_dlygate4sd3_1``), and the worst setup slack went from +0.315 to +0.229 ns and hold from +0.054 to
+0.035 ns on the estimate, for 4,966 um2. With the delay cells barred it took 112 ``sg13g2_buf_16`` and 134
``sg13g2_buf_8`` straight to ``sg13g2_buf_2``, again to +0.229 ns, for 6,882 um2. The stage therefore sizes
cells itself.

First build (flow of 5ef0651)
-----------------------------

The first stage took every cell whose paths kept 0.40 ns of setup and whose net kept its slew under
0.30 ns, largest saving first, and held every clock net's wire while the changed nets were routed, as the
closure stage does. It removed 60 delay cells, took 631 to ``sg13g2_dlygate4sd2_1`` and 6,217 cells one
size down (5,765 of them ``sg13g2_buf_2`` to ``sg13g2_buf_1``), and routed 10,495 nets again::

   recover: delay cells removed 60, one size down 631
   recover: round 1, 6217 of 12974 candidates one size down, 1699998 um2
   recover: cells touched: 6849, nets to reroute: 10495
   clock nets restored after routing: 363 of 3945

The final report read 1,700,165 um2, but setup at +0.225 ns against the 0.40 ns that the stage had kept on
the estimate. The worst path, in coder 1's packer, runs through ``_085455_`` (``sg13g2_mux2_1``), whose net
``_018235_`` has two loads 0.8 mm apart. One of them went from ``sg13g2_buf_2`` to ``sg13g2_buf_1``, the
net was routed again with the buffer's new pins and came back about 30% longer::

      Cap     Slew    Delay     Time   Description
    0.205    1.294    1.142    9.280 ^ _085455_/X (sg13g2_mux2_1)

A detailed route of the stage's database, run only to check it (``detailed_route -droute_end_iter 1``),
found 1,009 violations, 902 of them Metal2 shorts, nearly all between one of the 363 restored clock nets and
a new signal wire; the same check on the signed-off base's database found 6. The router had moved those
clock wires for the new neighbours, and putting them back laid them over the neighbours.

Second build (flow of 47bf5c1)
------------------------------

A cell now keeps its size where any of its nets' pins span more than 150 um, the stage holds only the clock
port nets' wires, as the hold stage does, and routes the trunk again alone where the router moved it::

   recover: delay cells removed 61, one size down 523
   recover: round 1, 4724 of 8145 candidates one size down, 1705135 um2
   recover: round 2, 14 of 3428 candidates one size down, 1705102 um2
   recover: round 3, 3 of 3417 candidates one size down, 1705097 um2
   recover: cells touched: 5256, nets to reroute: 8507

The route took seven rounds to no violations, and the antenna rounds added diodes on three, two and one
pins. The router had moved the trunk net ``net38930``, which the stage then routed again alone on Metal4
and Metal5 (16 guides). The same check by detailed route found 9 violations, all of the kind that it found
on the signed-off base (6): spacing between the wide wires of ``clk_core`` and ``net38930`` and the supply
rails or themselves, which KLayout's deck passes.

.. table:: Base, final stage's report, slow corner

   ================================ ======================= ======================= =======================
   figure                           clock-tree and area run first build (5ef0651)   second build (47bf5c1)
   ================================ ======================= ======================= =======================
   setup WNS (ns)                   +0.315                  +0.225                  +0.304
   hold WNS (ns)                    +0.054                  +0.054                  +0.055
   port-register arrival (ns)       2.347 / 1.004           2.353 / 1.006           2.352 / 1.008
   delay cells removed / smaller    n/a                     60 / 631                61 / 523
   cells one size down              n/a                     6,217                   4,724
   nets routed again                n/a                     10,495                  8,507
   standard-cell area (um2)         1,715,958               1,700,165               1,705,139
   other standard cells (um2)       1,686,051               1,670,258               1,675,232
   ================================ ======================= ======================= =======================

Of the second build's 4,724 cells, 4,618 went from ``sg13g2_buf_2`` to ``sg13g2_buf_1``, 38
``sg13g2_a21oi_2`` and 68 other logic cells of size 2 to size 1, four ``sg13g2_buf_4`` to ``sg13g2_buf_2``
and one ``sg13g2_buf_8`` to ``sg13g2_buf_4``. The span bar kept the large buffers ahead of the SRAM pins,
which lie on long nets. The clock arrival at the port registers came 5 ps later at the slow corner than on
the clock-tree and area run, since the clock nets that the router moved keep its wires; the trunk stage's
loads were not trimmed again.

Views against the database
--------------------------

``scripts/views_arcs.tcl`` read the base's ``func`` models of this build, each against its own corner's
SPEF, at 15 fF::

   views_arcs ebcot func slow: ebcot_func_slow.lib against ebcot_slow.spef, outputs at 15 fF
   clock to output, ns      model rise/fall   as modelled max/min   as signed off max/min
   t2_valid                 3.4515   3.2937       3.4342   3.2793         3.7280   3.2258
   tr_valid                 3.1812   3.0799       3.1716   3.0716         3.4523   3.0286
   clock tree, ns             model min/max   as modelled min/max   as signed off min/max
   clk_core                 1.9252   2.4695       1.9252   2.4695         1.9394   2.7165
   ring_clk                 0.5990   0.7767       0.5990   0.7767         0.6382   0.8919
   views_arcs ebcot func fast: ebcot_func_fast.lib against ebcot_fast.spef, outputs at 15 fF
   t2_valid                 1.4201   1.3592       1.4127   1.3529         1.5157   1.3146
   tr_valid                 1.3307   1.2907       1.3257   1.2864         1.4244   1.2514
   clk_core                 0.8470   1.1078       0.8470   1.1078         0.8340   1.1960
   ring_clk                 0.2675   0.3386       0.2675   0.3386         0.2754   0.3791

The "as signed off" columns are the script's timing of the database with the constraints' drivers and
the 5% derates, as sign-off times it; the models leave out both, and the chip applies them with its own
clock and drivers (``views_corners.rst``).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran at 3280a73 with the default thread counts in the build folder
of the clock-tree and area run, from 02:11: the stages up to the closure stage were current by content
hash and did not run, so the base's synthesis, floorplan and placement are those of the build after the
mends (``THREADS=10``) and its later stages up to the closure stage those of the clock-tree and area run.
The base's run read::

   PASS  drc          3 of 3 items passed, 3653 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ebcot: 30 passed; not applicable: frozen, rebuilt, levels, record

with setup +0.304 ns and hold +0.055 ns, 107.45 mW on the workload (107.69 mW before),
1,705,139 um2 of standard cells, a mean ``clk_core`` arrival of 2.3463 ns at the port
registers (2.3426 ns before), clock skew 0.546 ns, port-register skew 0.162 ns and IR drop 0.47% on VDD and
0.31% on VSS. The mutation check's 56 proofs again held ``prlimit --cpu=20`` and its 16 analyses
``prlimit --cpu=43``. The project's own checks passed on the base, the spares' check among them::

   PASS clock_tree slow insertion 2.042-2.587 ns spread 0.546 ns, fast insertion 0.878-1.139 ns spread 0.261 ns (limits 3.0 and 0.6 ns)
   PASS spares 1744 cells in 109 islands, 29907 um2, farthest flop 189.2 um
   spare area 29907 um2 (limit 30000), other standard cells 1675232 um2 (limit 1680000)

The ECO level was built beside the base's sign-off and its sign-off ran beside the base's and then beside
A1's. It read ``SIGNOFF PASS ebcot_eco: 30 passed``, with setup +0.304 ns, hold +0.055 ns, 107.52 mW and
DRC 0 in 3,554 s. Its own checks all passed::

   PASS eco_clock_tree slow insertion 2.045-2.588 ns against 2.042-2.587, spread 0.543 against 0.546 ns, 13901 sinks, extracted; fast insertion 0.880-1.140 ns against 0.878-1.139, spread 0.259 against 0.261 ns, 13901 sinks, extracted (tolerance 20.0 ps)
   PASS eco_disturbance added 384, moved 89, together 473 of 88405 base instances (0.54%, limit 3.0%); resized 0, removed 0
   spare area 29907 um2 (limit 30000), other standard cells 1679478 um2 (limit 1680000)

A1's stage ran on the ECO level's database beside the base's sign-off. As on the clock-tree and area run,
its first two attempts left five and three violations of the branch route, and the third passed with the
same eight spares set aside, adding shapes on Via1 to Via3 and Metal2 to Metal4 only. A1's sign-off started
once the base's own checks had ended and read ``SIGNOFF PASS ebcot_a1: 30 passed``, with DRC 0 in 3,575 s and
every frozen item unchanged. Its own checks all passed::

   PASS a1_clock_tree slow 13901 sinks, largest change +0.0034 ns at u_merge.stage_data[860]_reg/CLK; fast 13901 sinks, largest change +0.0010 ns at u_merge.stage_data[799]_reg/CLK (tolerance 20.0 ps)
   spare area 29653 um2 (limit 30000), other standard cells 1679732 um2 (limit 1680000)

``make signoff`` ended at 04:30 with exit status 0, 2 h 19 min after it started; the recovery stage, the
final stage and the GDS had taken 38 minutes before it. In the few readings of memory taken while two
sign-off runs were in their DRC, at least 11 GB of the machine's 47 GB stayed available.

.. table:: Sign-off verdicts of the area recovery run

   ========== ================= ========= ========== ========= ================== =============================
   level      verdict           power     setup      hold      standard cells     own checks
   ========== ================= ========= ========== ========= ================== =============================
   base       PASS, 30 passed   107.45 mW +0.304 ns  +0.055 ns 1,705,139 um2      all pass
   ECO level  PASS, 30 passed   107.52 mW +0.304 ns  +0.055 ns 1,709,384 um2      all pass
   A1         PASS, 30 passed   107.53 mW +0.304 ns  +0.055 ns 1,709,384 um2      all pass
   ========== ================= ========= ========== ========= ================== =============================

The margins are thin in three places: the ECO level's and A1's other cells lie 522 and 268 um2 under the
spares' check's 1,680,000 um2, and the base's mean port-register arrival 7 ps under the goal's 2.353 ns.

Not run: a ``make signoff`` of one thread count from an empty build folder, the release bars, and a
timing of the delay cells' slow-corner delay in the recovery stage, which takes 2.2 times the fast corner's.
