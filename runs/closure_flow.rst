Closure run of the merged flow
==============================

The flow of df87fb1 merged the placement stage's path order of the scan chains and the repair on the
global routes (``frontend_trial.rst``) into the main flow, dropped the post-route stage that reordered the
chains on the routed database, and put the repair on extracted wires (``flow/hold.tcl``) into the chain
after the route: route, hold, trunk, final. This record is ``make signoff THREADS=10 ROUTE_THREADS=11``
from a fresh clone of df87fb1 with an empty build folder.

The hold stage of df87fb1 stopped in its repair session::

   [WARNING RSZ-0088] Corner: slow has no wire signal resistance value.
   [ERROR RSZ-0089] Could not find a resistance value for any corner. Cannot evaluate max wire length for buffer.

since the session read the SPEF and no layer values, and ``repair_design`` needs them for new wires. The
same error had shown in a trial of the stage on the older final database. b061772 sources the platform's
layer values in that session; the clone was pulled to b061772 and ``make signoff`` went on from the hold
stage. Every stage before it has the same inputs at both commits, so its results are those of a clean
build of b061772.

Stages
------

Times are wall clock of this run (stage stamps in the build folder).

========== ======== ==========================================================================================
stage      minutes  result
========== ======== ==========================================================================================
synth      2.2      as before
place      8.6      scan hops 203,666 um, longest 577.8 um, 20 over 100 um, 0 over a macro; HPWL 3,732,508 um
cts        2.1      725 hold buffers
grt        3.3      no overflow, 6,588,424 um; repair on the routes at 1.25: setup -1.251 to +0.068 ns, hold
                    -0.020 to +0.100 ns; 176 antenna violations, 269 jumpers and 46 diodes, 23 left
route      33.5     detailed route 18.8 minutes, 0 violations after five rounds (33,702, 8,672, 7,649, 121,
                    3); two antenna rounds (47 and 2 diodes), 0 violations each time, ``check_antennas`` 0;
                    4,715,840 um of wire
hold       19.4     on its own extraction: setup +1.08 ns, hold -0.10 ns before and +0.10 ns after repair, no
                    slew or capacitance violation, 8 fanout violations; 10 fanout buffers and 192 hold delay
                    cells, 399 nets routed again, 0 violations; antenna rounds 20, 1 and 0 pins
trunk      5.5      the clock trunk routed alone, 0 violations, ``check_antennas`` 0
final+gds  3.5      flow report on one extraction for both corners: setup +1.077 ns, hold +0.065 ns, no slew
                    or capacitance violation; 91,300 cells, 1,749,666 um2 of cell area
========== ======== ==========================================================================================

From the empty folder to the GDS took 81 minutes, against about 11 hours for the route of 36a2987 and its
post-route repair. The detailed route, at 4.72 m of wire against 12.63 m, converged in five rounds instead
of fourteen.

The final report lists two fanout violations, ``fanout39343/X`` (10 loads against 8) and ``fanout39339/X``
(9). The hold stage's ``repair_design`` had brought them to eight, and its antenna rounds then put diodes
on the same nets (three on ``net39334``): OpenSTA counts a diode as a load, sign-off sets antenna diodes
aside.

Clock tree
----------

``scripts/clock_tree.tcl`` on the final database (run beside the sign-off, build folder of its own)::

   PASS clock_tree slow insertion 1.988-2.399 ns spread 0.411 ns, fast insertion 0.919-1.103 ns spread
     0.184 ns (limits 3.0 and 0.6 ns)

against 2.130-2.989 ns and a spread of 0.859 ns on the final database of 9be1290, whose clock wires ran
beside the old scan hops.

SRAM read paths (finding R6)
----------------------------

Slow corner, from the final stage's report (``build/ebcot/final/sram_reads.txt``)::

   read port of u_hull.u_bank[0].u_sram.u_macro   1.283   slack (MET)
   read port of u_hull.u_bank[1].u_sram.u_macro   1.269   slack (MET)
   read port of u_merge.u_fifo.u_macro             1.129   slack (MET)
