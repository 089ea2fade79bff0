Scan order and repair on the global routes
==========================================

The full sign-off run on the routed database of 36a2987 missed setup by 4.54 ns, where the flow's own
reports had met it by 0.037 ns at the global route::

   fail setup/func/slow_1p08V_125C: -4.5399 ns (at least 0), u_coder[2].u_mq.q_valid_reg/Q to
     u_coder[2].u_planes.q_context[20]_reg/D; 4182 of 28598 endpoints miss, by 6085 ns in all
   fail capacitance/func/slow_1p08V_125C: 1600 pins over; worst u_coder[2].u_planes.hold_samples[15]_reg/Q
     1265 fF (at most 300), u_coder[1].u_planes.top_sig[240]_reg/Q 1161 fF (at most 300)
   fail hold/func/fast_1p32V_m40C: -0.26008 ns (at least 0), u_coder[3].u_planes.capture_flags[1]_reg/Q to
     u_coder[3].u_planes.rewind_position[4]_reg/SCD; 626 of 28592 endpoints miss, by 42.45 ns in all

A count on that routed database, not repeated for this record, found 1,571 of the 1,600 pins over 300 fF
driving a net on which a register output also feeds a scan input more than 200 um away. By the same
count the net of ``hold_samples[15]`` spans 1,110 um between its pins and was routed 5.2 mm long (2.86 mm
of it on Metal5, since no vertical signal layer crosses an SRAM), with 1,265 fF extracted against
0.19 pF estimated at placement. Every stage up to the global route timed with the
placement estimate, and the global-route stage did no repair, so nothing before extraction saw these wires.
This record covers the two changes that followed, judged at placement, clock tree and global route.

Scan order
----------

``flow/scan.tcl`` cut the ``clk_core`` flops into eight vertical strips and ordered each strip in 30 um
bands. The order was sorted by band first and by x second, and the second sort, being the one that
decides, put each strip in x order with y at random. A chain therefore ran up and down its strip at every
hop. On the placed database of 33c735d (``make place``), traced from scan input to scan output:

=============================== ============= ============ ================ ===================
order                           hop wire (m)  longest hop  hops over 100 um hops across a macro
=============================== ============= ============ ================ ===================
strips, 33c735d                 5.563         1,467 um     11,400           575
nearest neighbour, 2-opt, final 0.204         578 um       20               0
=============================== ============= ============ ================ ===================

Hops are measured between flop centres, 13,909 of them over nine chains, without the hops from and to the
ports. The strips are traced on their placed database (trial script), the final order is the placement
stage's own count at the positions of global placement. The new order is one nearest-neighbour path through the ``clk_core`` flops from the southwest
corner, in which a hop across a macro costs 1,000 um more than its length, shortened by 2-opt and cut into
eight chains of 1,706 flops (the last 1,705). The ring chain is ordered the same way. The placement
stage reports the figures on each line of ``scan_chains.txt`` and in its log::

   scan order: 3061 2-opt moves in 6 passes
   scan order: 49 2-opt moves in 2 passes
   scan hops: wire 203666 um, longest 577.8 um, 20 over 100 um, 0 over a macro

The legalized placement wire fell from 9,057,579 um to 3,732,508 um (HPWL of the detailed placer), and
placement repair now finds no setup violation. The ordering takes about three minutes, and the placement
stage 8.3 minutes instead of 5.6.

Two earlier forms failed to remove every long hop. 2-opt on the eight nearest flops alone (run 1) left a
hop of 2,147 um from the hull to the loader's input registers, a group that the path reached last. Moving
any stretch bounded by hops over 100 um to a better place (run 2) moved none, and the same hop came back
at 2,937 um, since a dead end needs the path to be reordered, not a stretch to be moved. Trying the two
free ends of the path as 2-opt partners of every flop removed it (final, longest hop 578 um), and the
stretch move was dropped.

Repair on the global routes
---------------------------

``flow/grt.tcl`` now estimates parasitics on the global routes after routing, repairs slew and
capacitance (20% margin), lets the detailed placer legalize between ``global_route -start_incremental``
and ``-end_incremental``, then repairs setup (0.10 ns margin) and hold (0.10 ns) the same way, before
antenna repair. The resizer routes the nets that it changes itself, since its parasitics come from the
global routes. This is the order of the global-route stage of OpenROAD-flow-scripts. The guides are written
after the repairs, for the detailed route.

The layer capacitance is scaled by 1.25 wherever timing uses the global routes (``flow/wire_rc.tcl``).
The figures come from the sign-off run above: 2,884 pF of extracted wire capacitance at the slow corner
for 12.63 m of detailed route, about 2,053 pF by the platform's layer values for the same lengths (1.40
times), and a global route of 14.37 m, 1.14 times the detailed one. The estimate on the global routes
therefore falls 1.40 / 1.14 = 1.23 times short of extraction, rounded up to 1.25 (Beverley-EBCOT plan, Global
route). The script reads each layer value back and stops if it is not the platform's value times the
scale; with the resistance unit off by ten it stopped with ``Metal1 at slow: resistance scaled by 10.0
and capacitance by 1.249999983456388``.

The stage report at the global route now times on the routes with the same scale and names them in
``metrics.txt`` (``parasitics global_routing capacitance_x1.25``). Given the clock-tree database in place
of the global-route one, it stopped with ``[ERROR EST-0005] Run global_route before estimating parasitics
for global routing.`` and exit status 1. On the final run's global-route database, a trial script timed
the same routes at both scales::

   scale   setup WNS   setup TNS   hold WNS   pins over slew / capacitance
   1.00    +0.612      0.000       +0.042     0 / 0
   1.25    +0.068      0.000       +0.100     0 / 0

Before repair, the same stage had::

   worst slack max -1.251
   worst slack min -0.020
   tns max -267.669
   [INFO RSZ-0034] Found 64 slew violations.
   [INFO RSZ-0094] Found 612 endpoints with setup violations.
   [INFO RSZ-0046] Found 119 endpoints with hold violations.

The report before repair listed 78 pins over slew, all of them address, enable and data inputs of the
coders' sample and flag buffers (limit 0.60 ns), and none over capacitance. Repair inserted 65 buffers for slew, 63 buffers with 22 resized
cells and 33 pin swaps for setup, and 113 hold buffers.

Results
-------

The final figures are ``make grt THREADS=4``, ``make place`` and ``make cts`` of commit c0db2a4 from the
floorplan of 33c735d. Its placement and clock-tree databases were built at 7e299f1, whose inputs to those
stages are the same, and the global-route stage and every report ran at c0db2a4. The global-route stage
gave the same figures at both commits. Setup is at the slow corner and hold the worst
of both corners. The base rows at placement are ``make place`` of 33c735d, and those at the clock tree and
global route are the flow of 36a2987 (``closure_cells_grid.rst``), whose global-route report timed with
placement parasitics.

================================ ============ =========== ========== =========== ============ ===========
stage, parasitics                setup WNS    setup TNS   hold WNS   slew / cap  cells        area (um2)
================================ ============ =========== ========== =========== ============ ===========
place, base                      -0.175       -0.743      -0.345     0 / 0       84,719       1,618,087
place, final                     +0.646       0.000       -0.400     0 / 0       84,585       1,612,350
clock tree, base                 +0.038       0.00        +0.100     n/a         n/a          1,743,435
clock tree, final                +0.457       0.000       +0.100     0 / 0       90,741       1,741,485
global route, base, placement    +0.037       0.00        +0.098     n/a         n/a          1,743,435
global route, base, routes 1.25  -3.321       -4,414.2    -0.836     3502 / 1297 92,019       1,750,869
global route, final, routes 1.25 +0.068       0.000       +0.100     0 / 0       91,028       1,746,059
================================ ============ =========== ========== =========== ============ ===========

The base row on the global routes is the flow of 36a2987 rerun here from placement to the global route
(trial script, same commands, 1,366 diodes), timed by the new stage report. It gives the same route as
before (14,373,216 um, no overflow, 2,111 antenna violations) and the same +0.037 ns and +0.098 ns with
placement parasitics. On its global routes it fails as the sign-off run failed on the extracted wires.
The rows at both scales come from the trial script, which frees ``scan_en`` as the flow's stages do, so its
TNS differs a little from the stage report's::

   scale                setup WNS   setup TNS    hold WNS   pins over slew / capacitance
   1.00                 -1.674      -870.3       -0.662     1602 / 742
   1.25                 -3.321      -4,414.8     -0.836     3502 / 1297
   extracted, sign-off  -4.540      -6,085       -0.367     4623 / 1600

so timing on the global routes, with the scale, finds most of what only extraction found before. Part of
the rest is the detailed route's detours around the SRAMs, such as the 5.2 mm of ``hold_samples[15]``,
which the global route did not take. The hold figures of the sign-off row are at the slow corner, where
it was worst.

Hold at placement is worse because the scan hops are short. The clock-tree stage repairs it with 725 hold
buffers (487 on the base). Cells and area exclude fill cells (195,685 at the final global route).

The global route itself, twenty rounds allowed, ended without overflow at less than half the wire::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          621722        242500           39.00%             0 /  0 /  0
   Metal3         1066807        337741           31.66%             0 /  0 /  0
   Metal4          975435         33617            3.45%             0 /  0 /  0
   Metal5         1138890         21997            1.93%             0 /  0 /  0
   Total          3802854        635855           16.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6588424 um

against 14,373,216 um and 423,667, 494,088, 587,489 and 135,782 track edges of demand on Metal2 to
Metal5 on the base. Antenna repair found 176 violations (2,111 on the base), inserted 269 jumpers and
46 diodes, and left 23 for the routed stage. The whole run from placement to the global-route report took
15 minutes on four threads, the global-route stage 4 minutes against 36 on the base.

The global route is clean, and timing on the global routes with the scaled capacitance meets setup by
0.068 ns and hold by 0.100 ns with no pin over its slew or capacitance limit. The design is ready for a
detailed route and extraction, which were not run here.

Open and not checked
--------------------

- With the scaled capacitance on the global routes the clock tree misses its insertion cap by 43 ps. A copy of
  ``scripts/clock_tree.tcl`` that times the global routes at 1.25 (trial script) gave::

     FAIL clock_tree slow insertion 3.043 ns over 3.0; slow insertion 2.521-3.043 ns spread 0.521 ns,
       fast insertion 1.245-1.541 ns spread 0.296 ns

  against 4.129 ns and a spread of 1.633 ns on the base's global routes. The script itself, with placement
  parasitics, passes on the same database (2.276 to 2.672 ns, spread 0.396 ns). The tree needs about
  50 ps less insertion before the route, or the scale proves pessimistic on the clock wires.
- The scale of 1.25 rests on the route of 36a2987, whose wires differed much from these. It is to be
  measured again on the first clean route of this flow, with the sign-off's extraction.
- Placement repair was left without ``-max_wire_length``. The global route found only SRAM input pins over
  their slew limit, and the repair there fixed them with 65 buffers, so the placement reports gave no
  reason for it.
- No detailed route, extraction or sign-off has run on this flow.

Checks run on the final databases of c0db2a4: ``make check-floorplan`` (620 checks, 0 failed, 13918 scan
flops in 9 chains), ``make early`` on the placed database (``SIGNOFF PARTIAL``, lock, constrained, sdc and
exceptions passed) and ``scripts/scan_shift.sh build/ebcot/grt/ebcot.odb``::

   PASS scan_shift 1706/1706/1706/1706/1706/1706/1706/1705/271 flops shifted through 9 chains of
     build/ebcot/grt/ebcot.odb, twice, each from the first edge after both resets were released in scan mode
