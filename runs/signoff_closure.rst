Sign-off of the repaired base
=============================

``signoff run signoff/ebcot.toml --out build/signoff/ebcot2 --record``, started 18:40, on the final database
built by the flow of 9be1290: the route of 36a2987 (``route_clean.rst``), the post-route repair and the trunk
stage (``postroute_trial.rst``). Verdict ``SIGNOFF FAIL``, 23 checks passed. The run read the pending list
as it stood before this record, whose rows for routing, DRC, LVS and clocks described the unfinished route
of the first full run; those four checks failed only on "nothing fails under the pending row", and the rows
are removed. runs/signoff.csv is this run's record.

Checks, with the items that did not pass (first three each, shortened)::

   PASS  lock         2 of 2 
   PASS  design       14 of 14 
   PASS  bench        16 of 16 
   PASS  coverage     7 of 7 
   PASS  mutants      2 of 2 
   PASS  gatesim      24 of 24 
   PASS  size         2 of 2 
   PASS  equiv        6 of 6 
   PASS  rtl          6 of 6 
   PASS  structure    6 of 6 
   PASS  crossings    5 of 5 
   N/A   frozen       0 of 0 
   PASS  placement    3 of 3 
   PASS  macros       19 of 19 
   PASS  grid         7 of 7 
   FAIL  routing      6 of 7 pending/*: nothing fails under the pending row ebcot:routing: remove the row
   OPEN  antenna      0 of 1 nets: 4 nets break an antenna rule: net30281 on Metal3 at u_coder[3].u_samples.u_macro/A_DIN[54] (ratio 811.14, at most 200.00), net30334 on Metal
   PASS  power        4 of 4 
   PASS  ir           2 of 2 
   FAIL  drc          3 of 4 pending/*: nothing fails under the pending row ebcot:drc: remove the row
   FAIL  lvs          13 of 14 pending/*: nothing fails under the pending row ebcot:lvs: remove the row
   PASS  corners      12 of 12 
   PASS  parasitics   3 of 3 
   OPEN  slack        33 of 39 hold/func/slow_1p08V_125C: -0.25961 ns (at least 0), _062992_/Q to u_loader.side_weight[15]_reg/SCD; 5 of 28592 endpoints miss, by 0.3947 ns in all; hold/func/typ_1p20V_25C: -0.22785 ns (at least 0), _062992_/Q to u_loader.side_weight[15]_reg/SCD; 9 of 28592 endpoints miss, by 0.5794 ns in all; hold/func/fast_1p32V_m40C: -0.19383 ns (at least 0), _062992_/Q to u_loader.side_weight[15]_reg/SCD; 68 of 28592 endpoints miss, by 1.668 ns in all
   FAIL  clocks       16 of 17 pending/*: nothing fails under the pending row ebcot:clocks: remove the row
   OPEN  electrical   7 of 19 slew/func/slow_1p08V_125C: 4 pins over; worst u_coder[2].u_samples.u_macro/A_DIN[59] 0.8073 ns (at most 0.5952), u_coder[2].u_samples.u_macro/A_DIN[56] 0.7171 ns (at m; capacitance/func/slow_1p08V_125C: 3 pins over; worst u_loader.start_msb[2]_reg/Q 398 fF (at most 300), _118682_/Y 309.7 fF (at most 300); slew/func/typ_1p20V_25C: 2 pins over; worst u_coder[2].u_samples.u_macro/A_DIN[59] 0.6705 ns (at most 0.476), u_coder[2].u_samples.u_macro/A_DIN[56] 0.6004 ns (at mo
   PASS  sdc          23 of 23 
   PASS  constrained  19 of 19 
   PASS  exceptions   3 of 3 
   N/A   rebuilt      0 of 0 
   N/A   levels       0 of 0 
   PASS  goals        2 of 2 
   PASS  faults       2 of 2 
   N/A   record       0 of 0 

Worst slack by mode and corner, from the run's timing reports (ns)::

   mode   corner           setup    hold
   func   slow_1p08V_125C  +0.606   -0.260   _062992_/Q to u_loader.side_weight[15]_reg/SCD
   func   typ_1p20V_25C    +3.001   -0.228
   func   fast_1p32V_m40C  +3.698   -0.194   68 endpoints miss hold
   shift  slow_1p08V_125C  +4.188   -0.260
   shift  typ_1p20V_25C    +5.876   -0.228
   shift  fast_1p32V_m40C  +6.832   -0.194

The first setup figure of each report is the recovery group's; the table takes the worst of all groups.

Layout: router violations 0, open nets 0 of 90,277, DRC 0 (IHP deck, no waiver; density not checked),
LVS clean (the kit's SRAMs as black boxes), antenna 4 nets (net30281 at u_coder[3].u_samples.u_macro/A_DIN[54],
ratio 811 against 200, and three more). Static IR drop 0.52% (VDD, 6.24 mV) and 0.31% (VSS, 3.71 mV).
Power on the workload at the typical corner 121.9 mW (clock 50.2 mW, macros 13.4 mW). Wire length 4.98 m,
746,420 vias. Mean clk_core arrival at the port registers 2.746 / 1.796 / 1.243 ns (slow, typical, fast),
port skew 0.381 ns against 0.5, clock-pin slew 97 ps at the typical corner against 150.

SRAM read paths (finding R6), slow corner, from the final stage's report (``build/ebcot/final/sram_reads.txt``,
single extraction model)::

   u_hull.u_bank[0].u_sram.u_macro  (RM_IHPSG13_1P_512x32)  slack +1.292 ns
   u_hull.u_bank[1].u_sram.u_macro  (RM_IHPSG13_1P_512x32)  slack +1.280 ns
   u_merge.u_fifo.u_macro           (RM_IHPSG13_2P_512x32)  slack +1.119 ns

Clock insertion and skew over all 13,663 clk_core sinks (``make own-checks``, ``scripts/clock_tree.tcl`` on
the final database's SPEF): slow 2.130 to 2.989 ns, spread 0.859 ns (FAIL against 0.6; latest
u_coder[2].u_planes.open[163]_reg, earliest in coder 3); fast 0.990 to 1.514 ns, spread 0.524 ns. Scan shift
through all nine chains, the four-state reset run and utilization (52.25%) passed.
