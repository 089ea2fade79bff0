Global routing of the middle band
=================================

The first clock-tree database of the timing-driven placement (flow of commit 19be6b4) did not route.
``global_route`` was still removing overflow after 20 rounds, and short trial routes of the same
placement with three rounds each gave these totals::

   adjustment M2/M3/M4-M5   Metal2 demand/resource   Metal4 demand/resource   total overflow
   0.65/0.50/0.15           356,201/290,620          806,559/715,070          347,411
   0.30/0.30/0.15           542,284/590,439          629,909/715,070          216,676
   0.10/0.10/0.05           563,660/766,470          606,876/821,203          147,862
   0.00/0.00/0.00           592,417/888,527          580,292/892,340          120,777

Average use of the vertical layers was at most 74% at the two smaller adjustments, so the overflow is
local. Binned over the core, 52,000 of the 65,000 overflow units listed at zero adjustment lay in the
middle band between y = 750 and 1,000 um, and most of the rest along the two rows of flag buffers. Over
an SRAM only Metal5, a horizontal layer, is free, so each row of macros is a wall for vertical wires. The
hull banks and the merge FIFO covered 1,560 um of the band's 2,605 um, and the wires between the tile rows
and the band's own logic had to pass through the gaps.

Six floorplans were tried at placement and a three-round global route with adjustments of 0.10, 0.10
and 0.05. The RTL was that of commit 19be6b4 unless noted.

.. table:: Overflow by floorplan

   ============================================================= ========== ========== ===========
   floorplan                                                     wire (m)   overflow   placed WNS
   ============================================================= ========== ========== ===========
   hull banks and merge FIFO in the middle band (19be6b4)        17.4       147,862    -0.046 ns
   the same, flag buffers moved next to the band                 n/a        242,467    +0.056 ns
   banks at the north edge and FIFO at the south edge of the     15.9       42,032     -0.055 ns
   east column, flag buffers as before
   the same, 40 um from the east edge (RTL of commit 4889884)    16.0       35,232     -0.023 ns
   the same, flag buffers moved next to the band                 15.9       72,671     -0.099 ns
   fourth row, flag buffers next to the sample buffers across    13.2       4,409      -0.024 ns
   a 60 um pin channel (RTL of commit 4889884)
   ============================================================= ========== ========== ===========

The second row was routed with adjustments of 0.30, 0.30 and 0.15 and is to be compared with the 216,676
of the first floorplan at those settings. Moving the band's macros to the east column's edges cut the
overflow by 3.5 times and the wire by 9%. What remains lies along the flag buffer rows, across the full
width of the tiles.

Moving the flag buffers next to the band put them back in the way of the wires between the tile logic
and the band, and doubled the overflow. The remaining 35,000 units of the fourth row lay along the flag
rows, across the full width of the tiles. With each flag buffer just inside its sample buffer, across a
pin channel, no row of macros crosses the logic, and overflow fell to 4,409 and wire to 13.2 m. The last
row is the floorplan that the flow now builds.
