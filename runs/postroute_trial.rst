Post-route repair trials
========================

The sign-off of the clean route of 36a2987 (``route_clean.rst``) failed on timing with extracted
parasitics, and 1,571 of its 1,600 pins over the capacitance limit drove a scan hop beside their functional
loads. These runs built the post-route repair stage (``flow/postroute.tcl``) on that route's database, each
with ``THREADS=10 ROUTE_THREADS=11 ROUTE_ITERATIONS=30``.

Attempts that stopped early
---------------------------

- A buffer beside the driver of every scan hop longer than 100 um was the first idea, to take the hop off
  the functional net. The stage counted 11,238 such hops and was stopped before the global route: so many
  long hops pointed at the scan order itself. A count on the final database gave a median hop of 346 um
  (328 um between chain neighbours as traced), and the placement stage's serpentine turned out to sort by
  the position along the band last.
- The reorder alone, with the routed wires in place: ``global_route`` returned at once and
  ``estimate_parasitics -global_routing`` warned of missing routes, since the router took the stored
  guides of the first global route as its routes. Repair then stopped on RSZ-0074 ("found route to 6 pins,
  expected 7" on ``net26056``; with the guides kept and the rewired nets unrouted, "1 pins, expected 2" on
  ``_061192_``).
- With every wire set aside during the global route, repair ran, and the detailed route stopped on
  DRT-0206 (``_054260_``, one pin not visited): the nets to reroute were those of moved or resized cells,
  and repair's pin swaps change a net's pins without either. The stage now compares every net's pins with
  the route's.

First trial
-----------

The reorder, the global route with all wires aside (the guides still in the database), repair with 0.1 ns
hold margin, a diode beside every gate pin of each rerouted net longer than 100 um, and each clock net's
wire kept aside during the detailed route and put back where the router changed it. Hop summary from the
stage's ``scan_hops.txt``::

   before: hops 13909, median 328.4 um, longest 1466.6 um, over 100 um 11399, total 5564397 um
   after: hops 13909, median 17.0 um, longest 1523.5 um, over 100 um 104, total 282730 um
   nets rewired 14116, buffers removed 347, antenna diodes removed 2713

Repair with global-route parasitics went from -1.74 ns setup and -0.23 ns hold to -0.36 and +0.10 ns
(92 buffers for slew, capacitance and fanout, 70 for setup, 632 for hold). The detailed route of the 15,087
changed nets converged in five rounds (24,893, 4,516, 3,957, 39, 0), about 10 minutes; 70 of 3,894 clock
nets were put back. The final stage's report gave +0.822 ns setup and -0.274 ns hold with its single
extraction corner. ``signoff run signoff/ebcot.toml --only routing,antenna,slack,clocks,electrical`` on it:

.. list-table:: First trial of the post-route repair against the route of 36a2987
   :header-rows: 1

   * - Figure
     - Route of 36a2987
     - First trial
   * - Setup, func, slow
     - -4.540 ns, 4,182 endpoints
     - +0.547 ns
   * - Hold, slow / fast
     - -0.367 / -0.260 ns
     - -0.224 / -0.172 ns, 27 endpoints (fast)
   * - Pins over capacitance, slow
     - 1,600
     - 1 (304.6 fF)
   * - Pins over slew, slow
     - 4,623
     - 10 (SRAM data inputs of coder 2's sample memory)
   * - Port skew, slow
     - 0.513 ns (mean 3.103 ns)
     - 0.373 ns (mean 2.709 ns)
   * - Clock slew, typical
     - 206 ps, 1 pin
     - 98 ps
   * - Nets over the antenna ratio
     - 0
     - 11
   * - Router's checker
     - 0
     - 73 shorts (112 Metal2, 11 Metal3 markers), all with clock nets
   * - Wire length
     - 12.63 m
     - 5.02 m

The worst hold paths at the fast corner were scan hops (``_062992_`` to ``u_loader.side_weight[15]_reg``,
-0.172 ns) and the scan input of chain 0 (-0.073 ns). The shorts were the clock wires put back after the
router had moved them for new neighbours. The 8,628 diodes placed before routing did not prevent 11 nets
over the ratio after the one round of diodes that followed.

Changes for the next run: the router's clock wires are kept, diodes go only where the check after routing
finds a pin over the ratio (up to three rounds), the hold margin is 0.3 ns and the electrical margins 20%.

Second trial
------------

The second trial added two things that the first trial turned out not to need: chain ends chosen among
flops within 200 ps of the mean clock arrival, and a leaf buffer for each of the 12 registers on clock branch
nets. To know the arrivals it extracted the route first. The detailed route then stopped on DRT-1010
("Unsupported non-orthogonal wire", for example on ``net731`` and on the clock net
``clknet_1_1__leaf_u_coder[0].gated_clk_clone18``): extraction rewrites the routed wires, and wires set
aside after it came back bent. Since the first trial passed the clock checks with the old ends and without
leaf buffers, both were dropped and the stage does not extract.

Third trial
-----------

The stage as changed after the first trial, with a 0.3 ns hold margin. Global-route parasitics put 24,791
endpoints under the margin (against 650 at 0.1 ns), and the hold repair ran for over 15 minutes without
printing a pass, so the run was stopped. Hold moved to a stage of its own on extracted wires
(``flow/hold.tcl``), and the repair stage went back to 0.1 ns. A probe of that idea on the first trial's
final database, with its SPEF read at both corners, found 509 endpoints under a 0.05 ns margin (worst
-0.274 ns) and closed them with 9 buffers, to +0.050 ns hold and +0.82 ns setup on that same SPEF; the
stage uses 0.1 ns, since sign-off extracts each corner with its own scaling and the flow has one model.

Fourth trial
------------

The stage as committed with 0.1 ns hold margin, the router's clock wires kept, diodes only after routing.
Repair with global-route parasitics went from -1.74 / -0.23 ns to +0.05 / +0.10 ns (101 buffers and 5
resized cells for electrical rules, 72 buffers and 19 resized cells for setup, 632 hold buffers; 874 cells
added, 24 resized, 11 moved and 3,104 removed, most of them diodes). The detailed route of the changed nets
converged in five rounds (22,143, 3,623, 2,999, 71, 0); the antenna rounds found 57, 7 and 5 pins, and 4
nets stayed over the ratio. The hold stage's extraction then wrote a SPEF that OpenSTA could not read
(STA-1670): the net ``clk_core`` had no pin in it. The router had rewired ``clk_core`` between its pin and
its input buffer, as the first trial's record of put-back clock wires also shows (``clk_core`` was the first
of its 70). The stage now keeps the wires of the two clock port nets aside and puts them back where the
router changed them; the hold stage mends antennas on every net.

Fifth trial and the clock trunk
-------------------------------

The stage with the clock port wires kept: the same repair and route figures as the fourth trial, with
``clk_core`` put back after each detailed route ("clock nets restored after routing: 1 of 2"). The hold
stage's repair on its extraction found 410 endpoints under 0.1 ns (worst -0.28 ns) and closed them with 7
buffers and resized cells, 375 cells touched and 750 nets to reroute, but its detailed route stopped on
DRT-0206 for ``net38497`` ("3 pin not visited"), with every wire set aside and put back as in the repair
stage, and again with the wires left in place and only the changed nets unrouted. The sign-off of the
repair stage's own database (run ``build/signoff/ebcot``, 17:59) found the same net open: "net38497
(clkbuf_0_clk_core/A on Metal1 at 1315.490 886.615 um does not reach wire38506/X)", LVS "net38497 is in 2
pieces", and four Min_Area markers on it. ``net38497`` is the clock trunk, one of the two nets with a
non-default rule. A trial that unrouted it alone on the repair stage's database and routed it from an
incremental global route converged in four rounds (49, 1, 1, 0 violations) without a connectivity error.
The trunk stage (``flow/trunk.tcl``) does that after the repair stage, and the hold stage stays out of the
chain to the GDS until it has run on a connected trunk.
