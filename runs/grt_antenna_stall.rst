First global route of the east-column floorplan
===============================================

``make grt`` on the clock-tree database of the east-column floorplan (flow of commit 0e1cd7f, RTL of
4889884) ran six rounds of congestion repair and ended with overflow::

   Layer   Resource   Demand    Usage   Overflow
   Metal2   764,765   581,562   76.0%      7,408
   Metal3 1,054,272   790,642   75.0%        976
   Metal4   817,500   507,510   62.1%     11,113
   Metal5 1,111,885   429,297   38.6%      1,618
   Total wire length 20,792,498 um

Antenna repair then found 2,622 violations, inserted 1,710 jumpers on 1,653 nets, found 993 left and
inserted 1,132 diodes. Its incremental reroute of 3,746 nets repeated the congestion repair of the whole
design on one core and had not finished after 30 minutes, so the run was stopped before it wrote a
database. Detailed routing, the final database, the GDS and the full sign-off were therefore not run.

The overflow of 21,115 track edges sits along the rows of flag buffers in the coder tiles, as the three-round
trials showed (``grt_middle_band.rst``). Detailed routing should start only once that is gone, and the
antenna repair should then need one round.
