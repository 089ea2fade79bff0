Global-route trials on vertical capacity
========================================

The detailed routes of ``route_first.rst`` left about 195,000 of their 290,000 violations on Metal2, shorts
and spacing, against a global route that used 69% of Metal2 at an adjustment of 0.10. Each cell pin is
reached from Metal2, so at that adjustment the global route leaves Metal2 no room for pin access. These
trials ask how much the global route overflows when Metal2 is left room, and what would give the room
back. Each is ``global_route`` alone (``-allow_congestion``, 2 threads) with Metal3 at 0.10 and Metal4 and
Metal5 at 0.05; the overflow is the tool's total in track edges.

==================================================== ================ ========= ======== ==========
database, layers                                     Metal2 adjust.   rounds    overflow wire (m)
==================================================== ================ ========= ======== ==========
clock tree (bc3e50e), Metal2-Metal5, the flow's run  0.10             20        2        15.5
clock tree (bc3e50e), Metal2-Metal5                  0.40             3         44,938   16.1
clock tree (bc3e50e), Metal2-TopMetal1 (0.2)         0.40             3         15,023   15.5
clock tree (bc3e50e), Metal2-TopMetal1 (0.2)         0.55             15        51,949   19.0
placed (bc3e50e), density 0.60                       0.40             3         45,213   14.9
placed, density 0.50, no setup repair                0.40             3         49,337   15.7
==================================================== ================ ========= ======== ==========

Usage of the clock-tree trial at 0.40 on Metal2 to Metal5 was 78.8% of Metal2, 58.3% of Metal3, 72.6% of
Metal4 and 21.0% of Metal5: the overflow is vertical (Metal2 and Metal4), while the horizontal layers keep
room. TopMetal1, vertical and free between the supply straps (4 um wide every 25 um), took 68,000 of
demand and cut the overflow to a third, but not near zero, and at 0.55 the route detoured to 19 m.
Spreading the cells (density 0.50) lengthened the wire by 5% and overflowed more, so the congestion is
global, not local packing.

The outline is fixed by the fill rule, so the room must come from the grid or from the wire. The core
grid joins its Metal1 rails straight to the TopMetal1 straps, and each of those via stacks blocks about
4 um of Metal2 and Metal4 at every row, which is about 16% of the vertical tracks. Not tried yet: a grid
whose via stacks leave the vertical tracks free, TopMetal1 for signals together with that, and the
router's own time on a global route that leaves Metal2 room.

Grid with two via columns, full flow to global route
----------------------------------------------------

A further trial took the clock-tree flow of bc3e50e with ``-max_columns 2`` on the core grid's rail-to-
strap connection and Metal2 adjusted by 0.40 (Metal3 0.10, Metal4 and Metal5 0.05) from the floorplan to
the global route (commit 2b0af4e). Placement met setup by 0.072 ns,
the clock tree by 0.012 ns (placement parasitics). The global route's twenty rounds took 27.6 minutes and
ended at::

   Layer   Resource   Demand    Usage   Overflow
   Metal2   596,690   420,882   70.5%         61
   Metal3 1,054,185   584,959   55.5%          0
   Metal4   950,337   590,325   62.1%         38
   Metal5 1,113,152   229,243   20.6%          1
   Total wire length 15,871,579 um

against a Metal2 demand of 531,179 in the route of ``route_first.rst``: about 110,000 fewer Metal2 track
edges, moved to Metal4. Antenna repair then found 2,433 and 1,295 violations in its first two rounds,
about 20 minutes each, and had not ended when this record was written, so no detailed route of this grid
has run yet.

First detailed-route round on the new grid
------------------------------------------

A trial script (not a flow stage) took the clock-tree database of 2b0af4e, routed it globally with the
flow's adjustments in ten rounds (439 track edges of overflow), placed the fill cells and ran one round of
detailed routing, without antenna repair, at 14 threads::

   [INFO DRT-0199]   Number of violations = 114534.       round 0, 13 min
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  16475      0    430      0   1557      0     38
   Recheck            219      0  14981      0   9539      0   5244      0   1413
   Short                0    195  41477    231  14265     19   8010     10    411
   Total wire length = 12298714 um.

against 290,492 after the same round on the old grid (``route_first.rst``): Metal2 shorts fell from
158,626 to 41,477 and Metal2 spacing errors from 37,514 to 16,475, and the round took 13 minutes instead
of 35. The violations written by the router (10,000 of each kind at most) lie mostly between y = 400 and
1,200 um, across the coders' logic and the middle band, with the densest 200 um squares in the west
(the loader) and along y = 600 and 1,000 um. The route is still far from clean, and more rounds have not
been run.
