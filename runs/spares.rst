Spare cells in the 1.2 base
===========================

Release 1.2 builds spare-cell islands and a revision cell into the base (design plan, section Revision A1),
so that revision A1 can be made in metal. The figures below come from the development build of the flow of
5816583 (``THREADS=10 ROUTE_THREADS=11``), whose base stages are those of the commit, and from
``scripts/spares.tcl`` on its final database. The second development build (flow of 622e0d6) keeps those
stages up to the trunk, and its closure stage touches no spare: ``scripts/spares.tcl`` read the same
1,728 cells in 108 islands, 29,974 um2 and farthest flip-flop 190.3 um on its final database.

Islands
-------

The placement stage put 89 islands on the grid of 186 um by 193 um and 19 more beside flip-flops that the
grid left farther than 190 um from an island, 108 in all. Each holds 16 cells::

   spares: 1728 cells in 108 islands, 18 clock gates with 66 clock buffers behind them
     flop 216, diode 216, buf 108, nand2 108, nor2 108, inv 216, mux2 108, tie_low 216, xor2 108,
     tie_high 108, aoi21 108, oai21 108
   spare area 29974 um2 (limit 30000), other standard cells 1675337 um2 (limit 1680000)
   farthest of 13918 flops from an island: u_coder\[0\].u_planes.hold_samples\[42\]_reg, 190.3 um from
     spare_752_1596 (limit 200 um)
   PASS spares 1728 cells in 108 islands, 29974 um2, farthest flop 190.3 um

The spare area counts the islands (26,454 um2), the 18 spare clock gates with their tie cells (686 um2) and
the 66 clock buffers that the tree builder put behind those gates (2,834 um2), which clock nothing but
spares. The spare flip-flops sit on every chain: the eight ``clk_core`` chains hold 1,733 flip-flops each but
the last (1,728), and the ``ring_clk`` chain holds 275, four of them spares. ``scripts/scan_shift.sh``
shifted through all nine on the final database.

The script failed, as it should, on release 1.1's final database (``FAIL no spare cells``, ``FAIL no island
within reach of the 13918 flops``) and on a copy of a placed 1.2 database with three faults put in (a gate
without ``dont_touch``, a flop's D off its tie, an island without its XOR2).

Clock of the spare flip-flops
-----------------------------

On the ``clk_core`` port net, the 212 spare flip-flops joined the tree builder's register tree, which it
balances against the tree of the clock gates and SRAM clock pins. That tree grew from about 813 to 1,027
sinks, from 134 to 231 leaf buffers and from a depth of 4 or 5 to 5 or 6, and the gated branches were
delayed to match. Behind 18 always-enabled gates the register tree keeps 813 sinks and the gate tree takes
18 more:

.. table:: clk_core at the clock-tree stage, placement parasitics, no derates (``scripts/clock_tree.tcl``)

   ================================ ================== ============= ============= =======================
   spare flip-flops                 slow insertion     slow skew     fast skew     verdict
   ================================ ================== ============= ============= =======================
   none (release 1.1)               2.276-2.674 ns     0.397 ns      0.242 ns      pass
   on the port net (1.1 floorplan)  2.220-2.843 ns     0.623 ns      0.313 ns      fail, over 0.6 ns
   on the port net (1.2 floorplan)  2.314-2.839 ns     0.525 ns      0.330 ns      pass
   behind 18 spare clock gates      2.318-2.724 ns     0.406 ns      0.237 ns      pass
   ================================ ================== ============= ============= =======================

On the final database the tree reads 2.116-2.530 ns and 0.414 ns of spread at the slow
corner and 0.905-1.085 ns and 0.180 ns at the fast one (``scripts/clock_tree.tcl``, extracted).

Tap nets
--------

The five nets that A0's RTL keeps for A1 (``search_start``, ``step_over`` and ``group_finish`` of the rate
search, ``status_load`` and ``status_capture`` of the status crossing) came through synthesis. The floorplan
stage keeps their buffers through its buffer removal, but the placement stage's repair removed the buffers
of the three rate search nets, and with them their names; A1's stage finds them by their drivers in A0's
synthesized netlist. ``status_load`` has no load in A0, since synthesis drives the select of the held bits'
MUX2 from other gates.
