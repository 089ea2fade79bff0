First clean detailed route
==========================

The flow of 36a2987 (``closure_cells_grid.rst``) was routed by ``make route ROUTE_THREADS=11
ROUTE_ITERATIONS=30`` from its global route without overflow. The router converged in fourteen rounds and
96 minutes, where both earlier routes stayed above 250,000 violations after two rounds::

   round   violations   minutes
   0       113,580      14.3
   1        59,286      13.0
   2        57,412      12.8
   3         7,658      11.2
   4         2,154       5.0
   5           642      10.6
   6           381       3.4
   7           313       3.7
   8           233       6.5
   9           203       4.9
   10-12   28, 20, 20     2
   13            0       3.6
   Total wire length 12,575,000 um (Metal2 3.14 m, Metal3 3.72 m, Metal4 4.32 m, Metal5 1.40 m)

The first round left as many violations as the trial round on the grid of 2b0af4e (114,534), so the first
round alone says little. What differs is the trend: the third round, where the router raises the cost of
a marker, fell from 57,412 to 7,658. The global route without overflow, the Metal2 room that the 0.40
adjustment keeps, the 25,000 track edges that the sparser grid returned and the 13% fewer cells all
feed it, and this run does not separate them.

Antennas
--------

The clean route still broke the antenna rule on 1,348 nets (1,366 pins). The routed stage then removed the
fill, placed 1,481 diodes, filled again and routed again. That second route was not incremental: its
first round found 72,363 violations, and it converged in a further series of rounds (15,665, 13,182,
3,493 and so on) to none, 12.57 m of wire. Its check found 123 nets over the ratio; the second round placed
161 diodes and routed again (11,621, 1,484, 1,104, 128, 39, 36, 36, 0), the third found 7 nets, placed 14
diodes and routed again (829, 88, 70, 8, 8, 0). After it, ``check_antennas`` found no net over the ratio.
The stage ended at 11:42 after 3 hours 4 minutes from the global route: 96 minutes of first route, about
50, 25 and 10 minutes of antenna rounds. Total wire length 12,628,189 um, 960,217 vias.

Sign-off of this route
----------------------

``signoff run signoff/ebcot.toml --record`` on this database (final stage of the same flow) passed the
layout checks: routing (0 of 89,819 nets open, 0 violations), antenna (0 nets), DRC (0, no waiver) and
LVS, IR 0.53% (VDD) and 0.32% (VSS). It failed on timing and electrical rules with extracted parasitics::

   setup, func, slow        -4.540 ns, 4,182 of 28,598 endpoints
   hold, slow / typ / fast  -0.367 / -0.300 / -0.260 ns, 31 / 240 / 626 endpoints
   capacitance, slow        1,600 pins over 300 fF, worst 1,265 fF
   slew, slow               4,623 pins over 2.507 ns, worst 9.42 ns
   clock port skew, slow    0.513 ns against 0.5, 4 of 213 port registers
   clock slew, typ          206 ps against 150, 1 pin (_062992_/CLK)

The flow's own report at global route had said +0.037 ns, with placement parasitics. 1,571 of the 1,600
pins over the capacitance limit drive a net on which a register output also feeds a scan input more than
200 um away. Net ``u_coder[2].u_planes.hold_samples[15]`` spans 1,110 um and was routed 5,205 um long
(2,862 um of it on Metal5) around the SRAMs, 1,265 fF extracted against 0.19 pF estimated at placement.
The scan order was the cause: the placement stage's serpentine sorted its keys by the position along the
band last, so each chain ran up and down the height of its strip. On this database the median scan hop was
328 um, 11,399 of 13,909 hops were longer than 100 um, and the hops added up to 5.56 m of pin span. The
post-route repair stage (``flow/postroute.tcl``) puts each chain back in serpentine order on this route.
