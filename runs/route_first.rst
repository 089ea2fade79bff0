First detailed routes
=====================

Detailed routing (``flow/route.tcl``, TritonRoute, 12 threads) of the global-route databases. Both runs
read a global route that overflowed by 2 track edges, with adjustments of 0.10 on Metal2 and Metal3 and
0.05 above.

Clock tree of one gate per unit (flow of 279fe3d)
-------------------------------------------------

Bounded to 30 rounds; stopped by hand during the third round, since it was not converging. The tool's
counts after each round::

   [INFO DRT-0199]   Number of violations = 284433.       round 0, 35 min
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0     10      0     10      0      1      0      2      0
   Metal Spacing        0      0  37213      0   1079      0   2200      0     78
   Recheck            227      0  17129      0  13183      0   5718      0   2159
   Short                0    206 156045    483  33687     61  12173     24   2734

   [INFO DRT-0199]   Number of violations = 250699.       round 1, 30 min
   Metal Spacing        1      0  50097      0   1243      0   2602      0    101
   Short                0      0 160137     10  20866      0  13775      1   1841

Cloned clock gates (flow of bc3e50e, run as commit 27d0918 with ROUTE_ITERATIONS=1)
-----------------------------------------------------------------------------------

With ``-droute_end_iter 1`` the router runs rounds 0 and 1, so this run ends after two rounds::

   [INFO DRT-0199]   Number of violations = 290492.       round 0, 35 min
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0      8      0     10      0      0      0      1      0
   Metal Spacing        0      0  37514      0   1106      0   2348      0    101
   Recheck            205      0  16999      0  12939      0   5819      0   2471
   Short                0    221 158626    539  35960     72  12310     26   3211

   [INFO DRT-0199]   Number of violations = 254857.       round 1, 36 min
   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing    50389      0   1148      0   2537      0     94
   Short           163651     24  21505      1  13327      1   2136

   Total wire length = 13054789 um.
   [INFO ANT-0002] Found 2485 net violations.
   [INFO ANT-0001] Found 2534 pin violations.

In 72 minutes the two rounds took the count from 290,492 to 254,857, and 214,000 of what is left are
shorts and spacing on Metal2. This database is the one that the first full sign-off run reads (final
database, GDS); its route is not clean, and the run records what that costs.

Diagnosis: the global route's adjustment of 0.10 left Metal2 with no room for the pin access of about
100,000 cells, and the design has no spare vertical capacity to give it (``grt_vertical_capacity.rst``).
A route that converges needs that capacity first; more router rounds on this global route would not
give it.
