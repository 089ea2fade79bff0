Global route of the flag-buffer floorplan
=========================================

``make grt`` on the clock-tree database of commit 279fe3d routed globally in twenty rounds of congestion
repair, with adjustments of 0.10 on Metal2 and Metal3 and 0.05 above::

   Layer   Resource   Demand    Usage   Overflow
   Metal2   764,998   529,428   69.2%          0
   Metal3 1,054,185   568,117   53.9%          0
   Metal4   818,198   476,233   58.2%          2
   Metal5 1,111,900   197,856   17.8%          0
   Total wire length 15,479,712 um

Antenna repair took four rounds. The first found 2,672 violations, inserted 1,775 jumpers on 1,680 nets
and 1,167 diodes for the 1,026 left. The second found 112 (38 jumpers, 84 diodes), the third 9 (4 jumpers,
6 diodes), and the fourth none. The fill cells (182,865 instances) were then placed.

The first run of the stage stopped on its last step, a parasitic estimate from the global route, which the
fill placement had cleared (EST-0005), so no database was written. That estimate was dropped, the
global-route report now uses placement parasitics, and the stage was run again on the same inputs (flow
of commit aaa8243). It gave the same overflow and antenna repair, wrote its database, and reported::

   setup_wns_ns -0.014
   setup_tns_ns -0.014
   hold_wns_ns 0.031

with placement parasitics and propagated clocks. The report's cell count and utilisation include the fill
cells.

Against the earlier floorplan (``grt_antenna_stall.rst``) the overflow fell from 21,115 to 2 track edges,
and the antenna repair finished. Detailed routing has not been run yet.
