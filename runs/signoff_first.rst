First full sign-off run
=======================

``make signoff ROUTE_ITERATIONS=1`` at commit 508dd36 (RTL of 4889884, clock-tree flow of bc3e50e): the
stages from the global-route database to the final database and GDS, then ``signoff run
signoff/ebcot.toml`` on the routed GDS in both modes at every corner, then the project's own checks. The
detailed route was stopped after two rounds with 254,857 violations (``route_first.rst``), so the layout
is routed but not clean. The run took 74 minutes, most of it the DRC deck.

Verdict::

   SIGNOFF FAIL ebcot (not signed off): 19 passed; failed: gatesim, crossings, routing, antenna, drc, lvs,
   slack, clocks, electrical, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

============ ====== ========== ===========================================================================
check        result items      figure or first failing item
============ ====== ========== ===========================================================================
lock         pass   2 of 2
design       pass   14 of 14
bench        pass   16 of 16   12 runs on the RTL
coverage     pass   7 of 7
mutants      open   1 of 2     25 of 30 caught (bar 26), 19 of 20 control; row in ``signoff/pending``
gatesim      fail   17 of 24   7 runs fail on the final netlist only: "core outputs changed between clock
                               edges" (bench error, fixed in 40947a4)
size         pass   2 of 2     87,679 synthesized cells
equiv        pass   6 of 6     final netlist proved equal to the synthesized one, scan held off
rtl          pass   6 of 6
structure    pass   6 of 6
crossings    fail   1 of 2     78 unlisted crossings in func (configuration gap, fixed in 9ab60ba)
placement    pass   3 of 3
macros       pass   19 of 19
grid         pass   7 of 7
routing      fail   4 of 21    85,081 shorts; Short Metal2 20,701, Metal spacing Metal2 26,773
antenna      fail   0 of 1     2,485 nets over the ratio (worst 661 against 200, Metal3)
power        pass   4 of 4     148.52 mW on the workload
ir           pass   2 of 2     VDD 3.72 mV (0.31%), VSS 1.06 mV (0.09%), pins as ideal supplies
drc          fail   3 of 16    M2.b 33,160, M4.b 2,206, M3.b 1,001, M2.a 188, M5.b 82 and 8 more rules
lvs          fail   11 of 13   1,331 shorts (VDD with VSS among them), one wire at a flag buffer's edge
corners      pass   12 of 12
parasitics   pass   3 of 3
slack        fail   29 of 39   setup -4.696 ns (func, slow), hold -0.813 ns (slow), removal -0.192 ns,
                               output hold -0.053 ns (fast)
clocks       fail   15 of 16   port skew 0.563 ns against 0.5 at the slow corner, 54 of 213 port registers
electrical   fail   1 of 19    slew 4,150 pins, capacitance 1,864 pins, fanout 141 pins (slow corner)
sdc          pass   23 of 23
constrained  pass   19 of 19
exceptions   pass   3 of 3
goals        pass   1 of 1
record       error  0 of 1     no row in ``runs/signoff.csv`` yet
============ ====== ========== ===========================================================================

The project's own checks in the same run:

- ``scripts/scan_shift.sh`` on the final database: PASS, 1706 x 7, 1705 and 271 flip-flops shifted through
  the nine chains.
- ``scripts/xprop.sh``: PASS, no unknown control output in 7,557 core and 1,314 ring samples.
- ``scripts/clock_tree.tcl`` on the final database with its extracted parasitics: FAIL, slow insertion
  2.162 to 3.765 ns (spread 1.603 ns), fast 1.055 to 2.255 ns (spread 1.200 ns). The latest sinks are in
  coder 3, behind clock wires of the unfinished route. Before routing the same tree gave 2.229 to 2.668 ns
  and 0.439 ns (``cts_clock_gate_clones.rst``).
- ``scripts/utilization.tcl``: PASS, 51.94% against 52%.

Worst paths by mode and corner
------------------------------

From the sign-off's ``setup.rpt`` and ``hold.rpt`` of each mode and corner::

   func  fast_1p32V_m40C  setup    3.182 ns  t2_ready -> u_merge.t2_data[14]_reg
   func  fast_1p32V_m40C  hold    -0.745 ns  u_coder[3].u_planes.near[201]_reg -> u_coder[2].u_mq.code[1]_reg
   func  slow_1p08V_125C  setup   -4.696 ns  u_coder[2].u_mq.f_add[48]_reg -> u_coder[2].u_packer.held[10]_reg
   func  slow_1p08V_125C  hold    -0.813 ns  u_coder[3].u_planes.near[201]_reg -> u_coder[2].u_mq.code[1]_reg
   func  typ_1p20V_25C    setup    0.488 ns  u_coder[2].u_mq.f_add[48]_reg -> u_coder[2].u_packer.held[10]_reg
   func  typ_1p20V_25C    hold    -0.800 ns  u_coder[3].u_planes.near[201]_reg -> u_coder[2].u_mq.code[1]_reg
   shift fast_1p32V_m40C  setup    6.027 ns  rst_n -> u_coder[0].u_planes.near[168]_reg
   shift fast_1p32V_m40C  hold    -0.745 ns  u_coder[3].u_planes.near[201]_reg -> u_coder[2].u_mq.code[1]_reg
   shift slow_1p08V_125C  setup    2.374 ns  rst_n -> u_loader.buffer_first[3]_reg
   shift slow_1p08V_125C  hold    -0.813 ns  u_coder[3].u_planes.near[201]_reg -> u_coder[2].u_mq.code[1]_reg
   shift typ_1p20V_25C    setup    4.676 ns  rst_n -> u_coder[0].u_planes.near[168]_reg
   shift typ_1p20V_25C    hold    -0.800 ns  u_coder[3].u_planes.near[201]_reg -> u_coder[2].u_mq.code[1]_reg

The worst setup path starts at ``u_coder[2].u_mq.f_add[48]_reg``, whose output net carries 462 fF with a
2.9 ns slew, and is launched 1.36 ns later than it is captured: the net and the clock wires run through
shorts of the unfinished route. The worst hold path is a scan hop from coder 3 to coder 2. The final
stage's own report of the same database, with placement-era repair, had setup -3.896 ns. Before routing
(global route, placement parasitics) the same netlist met setup by 0.005 ns and hold by 0.052 ns. These
figures say little about the design until the route is clean.

Reads of the hull banks and the merge FIFO (finding R6)
-------------------------------------------------------

``sram_reads.txt`` of the final stage (slow corner, extracted): hull bank 0 to ``u_hull.bank_data[3]_reg``
1.242 ns, hull bank 1 to ``u_hull.bank_data[43]_reg`` 1.324 ns, merge FIFO to
``u_merge.push_entry[16]_reg`` 1.138 ns of slack. The merge FIFO's path::

   clk_core (in) ... u_merge_gate.u_gate_clone6/GCLK   1.994
   ... clkbuf_1_0__f_merge_clk_clone6/X                2.522
   u_merge.u_fifo.u_macro/B_CLK                         2.522
   u_merge.u_fifo.u_macro/B_DOUT[16]   6.906            9.427
   u_merge.push_entry[16]_reg/D                         9.428   data arrival time
   capture clock at u_merge.push_entry[16]_reg/CLK    10.962
   clock uncertainty -0.260, reconvergence pessimism +0.190, setup -0.326
   data required time                                  10.566
   slack (MET)                                          1.138

The macro's clock pin and its read register share the clock gate clone, not a leaf buffer; the finding's
fix asked for a common leaf.

Layout figures
--------------

- Global-route overflow: 2 track edges (Metal4), ``make grt`` of the flow of bc3e50e.
- Detailed-route violations: 254,857 after two rounds (``route_first.rst``).
- DRC (the kit's deck, density not checked): 13 rules fail, M2.b 33,160, M4.b 2,206, M3.b 1,001, M2.a 188,
  M5.b 82, metal2_drw_Offgrid 14, M5.e 10, V2.a 5, V2.b 5, V3.b 2, M2.d 1, M3.a 2, M3.c1 1.
- LVS: 1,331 shorts, and one wire touching the inner Metal2 of a flag buffer at (1409.38, 1434.08).
- Antennas: 2,485 nets.
- Static IR drop: VDD 0.31%, VSS 0.09% of 1.2 V, with the TopMetal1 pins as ideal supplies.
- Power on the workload: 148.52 mW.

Fixed since, on the same layout
-------------------------------

- gatesim: the bench compared ``scan_out[8]``, which ends the chain on ``ring_clk``, between ``clk_core``
  edges. Fixed in the bench (40947a4); ``signoff run --only gatesim`` then passed 24 of 24.
- crossings: the ring node's handshakes, held words and reset releases were not listed. Listed in
  9ab60ba; ``signoff run --only crossings`` then passed 5 of 5.
- electrical fanout: the roots of the small trees behind the gate clones drove sixteen leaf buffers. The
  flow of d37189d splits them (``cts_clock_gate_clones.rst``); not yet through a full run.
- record: ``runs/signoff.csv`` is generated, written by ``signoff run signoff/ebcot.toml --only
  bench,size,placement,routing,power,slack,exceptions,constrained --record`` on the same layout and
  configuration of commit d37189d. Its 22 figures equal those of the full run (setup -4.696 ns, hold
  -0.813 ns, power 148.5 mW, wire 13.05 m, die 4.626 mm2).

Open, with their cause
----------------------

routing, antenna, drc, lvs, slack, clocks (port skew), electrical slew and capacitance, and the clock-tree
script on the final database all follow from the unfinished detailed route; ``grt_vertical_capacity.rst``
gives the cause and the trials toward a route that converges.

Picture
-------

``runs/routed.png`` (``make routed-picture``) draws Metal2 (blue), Metal3 (red), Metal4 (green), Metal5
(yellow) and the TopMetal1 straps (grey) of this run's GDS. Metal5 covers the middle band and the coder
logic; the sample and flag buffers show their own Metal4 and Metal5 along the north and south edges.
