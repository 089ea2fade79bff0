Runs
====

Each row is a run of the flow on the full RTL with four coders, or an earlier form of it, up to the stage
it names. Setup is at the slow corner and hold at the worst of both corners, with ideal clocks before the
tree and propagated clocks after it, and with placement parasitics. Area is the standard-cell area at that
stage. The DRC column is the detailed router's own count.

.. table:: Flow runs

   ====================== =============== ======== ========== ================ ========= ========= ===============
   run                    stage reached   WNS (ns) TNS (ns)   hold (ns)        overflow  DRC       area (um2)
   ====================== =============== ======== ========== ================ ========= ========= ===============
   place_case_analysis    detailed place  -17.02   -43,344    -0.47 (both)     not run   n/a       1,613,963
   place_scan_free        detailed place  -6.61    -4,398     -0.50 (both)     not run   n/a       1,610,672
   place_rtl_update       detailed place  -5.24    -3,301     -0.53 (both)     not run   n/a       1,610,871
   place_no_weak_buffer   detailed place  -2.48    -1,173     -0.17 fast       not run   n/a       1,649,836
   place_rate_registered  detailed place  -1.65    -1,063     -0.40 (both)     not run   n/a       1,638,401
   place_timing_driven    detailed place  -0.046   -0.07      -0.43 (both)     not run   n/a       1,620,785
   east_column_macros     detailed place  -0.023   -0.04      -0.36 (both)     35,232 *  n/a       1,609,788
   east_column_macros     clock tree      -0.044   -0.04      -0.013           not run   n/a       1,771,277
   grt_antenna_stall      global route    n/a      n/a        n/a              21,115    n/a       n/a
   flags_beside_samples   detailed place  -0.024   -0.06      -0.48 (both)     4,409 *   n/a       1,601,937
   flags_beside_samples   clock tree      -0.013   -0.01      +0.031           not run   n/a       1,765,313
   flags_beside_samples   global route    -0.014   -0.01      +0.031           2         n/a       1,765,313 +
   flags_beside_samples   detailed route  not run  not run    not run          n/a       250,699 # n/a
   clock_gate_clones      clock tree      +0.007   0.00       +0.052           not run   n/a       1,785,112
   clock_gate_clones      global route    +0.005   0.00       +0.052           2         n/a       1,785,112 +
   clock_gate_clones      detailed route  -3.896   -2,172     -0.838           n/a       254,857 # 1,785,112 +
   cells_grid             clock tree      +0.038   0.00       +0.100           not run   n/a       1,743,435
   cells_grid_m2_050      global route    not run  not run    not run          49,601 %  n/a       1,743,435 +
   cells_grid             global route    +0.037   0.00       +0.098           0         n/a       1,743,435 +
   eco_trial              ECO route       -4.62 x  not run    -0.09 x          n/a       263,946 # not run
   cells_grid             detailed route  -4.540 e not run    -0.367 e         n/a       0         1,759,883
   post_route_repair      final           +0.606 e 0.00       -0.260 e         n/a       0         1,749,693
   frontend_trial         detailed place  +0.646   0.00       -0.400           not run   n/a       1,612,350
   frontend_trial         clock tree      +0.457   0.00       +0.100           not run   n/a       1,741,485
   frontend_base_routes   global route    -3.321 r -4,414     -0.836 r         0         n/a       1,750,869 -
   frontend_trial         global route    +0.068 r 0.00       +0.100 r         0         n/a       1,746,059 -
   closure_flow           detailed route  +1.08 e  0.00       -0.10 e          0         0         not run
   closure_flow           final           +1.077 e 0.00       +0.065 e         0         0         1,749,666
   recovery_flow          clock tree      +0.425   0.00       +0.100           not run   n/a       1,664,717
   recovery_flow          global route    +0.545 g 0.00       +0.052 g         0         n/a       n/a
   recovery_flow          detailed route  +0.24 c  0.00       -0.02 c          0         0         n/a
   recovery_trial_b       hold check      +0.104 c 0.00       +0.047 c         n/a       0         n/a
   recovery_trial_c       hold check      +0.175 c 0.00       +0.047 c         n/a       0         n/a
   recovery_trial_d       hold check      +0.173 c 0.00       +0.047 c         n/a       0         n/a
   recovery_trial_e       hold check      +0.298 c 0.00       +0.047 c         n/a       0         n/a
   recovery_trial_f       hold check      +0.298 c 0.00       +0.047 c         n/a       0         n/a
   recovery_trial_f       final           +0.379 s 0.00       +0.076 s         0         0         1,671,030
   recovery_release       hold check      +0.321 c 0.00       +0.047 c         n/a       0         n/a
   recovery_release       final           +0.400 s 0.00       +0.076 s         0         0         1,671,064
   recovery_release2      hold check      +0.343 c 0.00       +0.042 c         n/a       0         n/a
   recovery_release2      final           +0.343 s 0.00       +0.081 s         0         0         1,672,597
   spares_root_net        clock tree      +0.317   0.00       +0.084           not run   n/a       1,699,351
   spares_root_net        global route    +0.453 g 0.00       +0.053 g         0         n/a       1,702,506 +
   release12_dev          clock tree      +0.316   0.00       +0.099           not run   n/a       1,697,994
   release12_dev          global route    +0.386 g 0.00       +0.050 g         0         n/a       1,701,154 +
   release12_dev          hold check      +0.170 c 0.00       +0.031 c         n/a       0         n/a
   release12_dev          final           +0.170 s 0.00       +0.075 s         0         0         1,705,311
   release12_closure      final           +0.367 s 0.00       +0.075 s         0         0         1,705,398
   mends_flow             global route    +0.537 g 0.00       +0.027 g         0         n/a       n/a
   mends_flow             hold check      +0.316 c 0.00       +0.030 c         n/a       0         n/a
   mends_flow             final           +0.316 e 0.00       +0.066 e         0         0         1,718,340
   tree_area_flow         global route    +0.537 g 0.00       +0.051 g         0         n/a       n/a
   tree_area_flow         hold check      +0.315 c 0.00       +0.036 c         n/a       0         n/a
   tree_area_flow         final           +0.315 s 0.00       +0.054 s         0         0         1,715,958
   recover_first          final           +0.225 e 0.00       +0.054 e         0         0 p       1,700,165
   recover_flow           final           +0.304 s 0.00       +0.055 s         0         0         1,705,139
   diodes_empty_build     hold check      +0.366 c 0.00       +0.040 c         n/a       0         n/a
   diodes_empty_build     final           +0.378 s 0.00       +0.081 s         0         0         1,704,799
   ====================== =============== ======== ========== ================ ========= ========= ===============

The rows east_column_macros are commit 43835cb. The overflow of the first of them (*) comes from a
three-round global route of its placed database, and the clock-tree row's hold is after hold repair at both
corners. The row grt_antenna_stall is commit 0e1cd7f on the RTL of 4889884, and was stopped in antenna
repair. The rows flags_beside_samples are commit 279fe3d, with overflow (*) again from a three-round
global route of the placed database. The global-route row (aaa8243) times with placement parasitics, and
its area (+) is that of the clock-tree stage, without the diodes and fill cells. The row place_rate_registered is commit de6e559. The row place_timing_driven is the flow of commit
19be6b4 on the RTL of de6e559. The row place_no_weak_buffer is the flow of commit 2d6e37c on the RTL of
commit 5cee158. The earlier rows ran on the RTL and flow as they stood between commits c59150d and
5cee158, before those changes were committed.

The rows clock_gate_clones are the flow of commit bc3e50e (clock gates cloned before the tree), with the
detailed route of commit 27d0918 run with ``ROUTE_ITERATIONS=1`` (two rounds) and timed by the final
stage's report with extracted parasitics of that unfinished route. Its DRC count (#) is the router's own
after its last round, as is that of the stopped route of flags_beside_samples (#, after two of thirty
rounds). The first full sign-off run read the clock_gate_clones layout (``signoff_first.rst``).

The rows cells_grid are the flow of 36a2987 (speed-script synthesis, 150 um strap pitch, sized clock
buffers, padded dense gates; ``closure_cells_grid.rst``). The row cells_grid_m2_050 is the same clock-tree
database routed globally by the flow of b39824b (Metal2 0.50, Metal3 0.20, Metal4 0.10, Metal5 0.20),
stopped after forty rounds (%) before antenna repair.

The row eco_trial is the ECO stage (``flow/eco.tcl``) on the final database of clock_gate_clones, with
``ECO_ROUTE_ITERATIONS=0`` (one round). Its setup and hold (x) are the worst of the moved tier-2 and
truncation paths only, with extracted parasitics of that unfinished route; before routing they were
+0.44 ns and +0.31 ns. Its record is ``eco_trial.rst``.

The row cells_grid at the detailed route is the clean route of 36a2987 (``route_clean.rst``), timed by the
sign-off with extracted parasitics (e). The row post_route_repair is the final database of the flow of
9be1290 on that route (post-route repair and trunk stage), timed by its sign-off (``signoff_closure.rst``).

The rows frontend_trial are the flow of c0db2a4 on the branch ``frontend`` (scan chains stitched to near
neighbours at placement, repair on the global routes; ``frontend_trial.rst``), which is not yet part of the
main flow. The row frontend_base_routes is the flow of 36a2987 rerun up to the global route. Both
global-route rows time on the global routes with the layer capacitance scaled by 1.25 (r), and only the
frontend_trial stage repairs on them. Their areas (-) exclude the fill cells.

The rows closure_flow are ``make signoff`` of the merged flow (df87fb1, hold stage from b061772) from a
fresh clone, timed by the hold stage's and the final stage's own extraction (e), one extraction model for
both corners; its sign-off figures are in ``closure_flow.rst``.

Records of the runs that decided something are ``place_first.rst``, ``place_rate_registered.rst``,
``place_timing_driven.rst``, ``grt_middle_band.rst`` (floorplan trials in global routing) and
``grt_antenna_stall.rst``, ``grt_flags_beside_samples.rst``, ``cts_clock_gate_clones.rst``,
``route_first.rst``, ``grt_vertical_capacity.rst``, ``signoff_first.rst``, ``closure_cells_grid.rst``, ``route_clean.rst``, ``postroute_trial.rst``, ``frontend_trial.rst``, ``closure_flow.rst``, ``power_breakdown.rst``, ``recovery_flow.rst``, ``mutants_patience.rst``, ``mutants_proofs.rst``, ``spares.rst``,
``release12_flow.rst``, ``a1_patch.rst``, ``mends_flow.rst``, ``tree_area_flow.rst``, ``recover_flow.rst``, ``antenna_flow.rst`` and ``area_arrival_flow.rst``. The per-unit cell count and the choice of ``NUM_CODERS`` are in ``cells.rst``. The first hand-off views, written from
the final database of 508dd36, are checked in ``views_trial.rst``.
The views of the closure run's base are read back by ``scripts/views_readback.tcl`` in
``views_readback.rst``, which also records why the netlist view keeps the antenna diodes since 37ec71b. The views on each
corner's own extraction, and the arcs of their models against the database, are in ``views_corners.rst``.

The rows recovery_flow and recovery_trial are the 1.1 flow (``recovery_flow.rst``), from the synthesis,
floorplan and placement databases of the 1.0 release run. The global-route row times on the global routes
with the 0.79 scale and its corner factors (g); rows marked c are timed on the extraction with each
corner's capacitance factor, as sign-off times it, and the trial rows are the hold stage's third session.
The final rows of trial F and of the two 1.1 release runs (recovery_release, flow of e726394, and
recovery_release2, flow of ce275b8, tag ``v1.1``) read the setup and the fast-corner hold of their sign-off
runs (s).

The rows spares_root_net and release12_dev are the flow of release 1.2 with its spare cells, from the
synthesis of the RTL of 616c9a2: spares_root_net with the spare flip-flops on the ``clk_core`` port net
(``spares.rst``), release12_dev the development build of 5816583's flow with them behind their own clock
gates (``release12_flow.rst``). Their areas include the spares, 26,454 um2 of islands on the port net and
29,974 um2 with the gates and their clock buffers, and their final row reads the sign-off run (s).
The row release12_closure is the second
development build, the flow of 622e0d6 with the closure stage on release12_dev's trunk database
(``release12_flow.rst``, section Second build); its final row reads the sign-off run (s). Both release
runs of 1.2 rebuilt that base and its ECO level with the same DEFs, byte for byte, so their rows stand for
them too, and made revision A1 with the A1 stage of c5a1f47, which is recorded in ``a1_patch.rst`` and
signed off (``release12_flow.rst``, sections First release run and Release run).

The rows tree_area_flow are the base of the clock-tree and area run (``tree_area_flow.rst``), the flow of
bc80274 from the clock-tree stage on the placement of the build after the mends; its final row reads the
sign-off run (s).

The rows recover_first and recover_flow are the recovery stage on the closure database of tree_area_flow
(``recover_flow.rst``): recover_first the flow of 5ef0651, timed by the final stage's report on its own
extraction (e), whose route the router called clean but a later detailed route of it found 1,009
violations (p); recover_flow the flow of 47bf5c1 in ``make signoff``, whose final row reads the sign-off
run (s).

The rows diodes_empty_build are the base of the flow of a475e7b with the diodes beside the SRAM pins,
built by ``make signoff`` from a fresh clone of f69d8e9 with an empty build folder
(``area_arrival_flow.rst``, section Run from an empty build folder); its final row reads the sign-off run
(s).

The release run (``make signoff`` from a fresh clone of 37ec71b, tag ``v1.0``) rebuilt the closure_flow rows
byte for byte at the global and detailed route and gave the same sign-off figures; it is recorded in
``closure_flow.rst``, section Release run.
