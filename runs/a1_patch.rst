Revision A1 on the spares
=========================

Revision A1 was made by ``flow/a1.tcl`` (the stage of ``make a1``) in the first release run of 1.2
(``release12_flow.rst``, section First release run), on the integrated A0 of that run, at
``THREADS=10 ROUTE_THREADS=11``, with the stage's scripts of c5a1f47. The records below are the stage's own
files in ``build/ebcot_a1/final``. The release run from a clean checkout of 1031e5c (section Release run
there) wrote the same files but for the branch route's time (31 s), and the same A1 DEF. The integrated A0 of the release run is the second development build's
(its DEF is byte for byte the same), and a scratch run of the same scripts at six threads on that build
wrote the same A1 DEF, byte for byte.

Patch
-----

A1's synthesized netlist adds four registers to A0's: ``u_rate.g_truncated.search_truncated_reg``,
``u_rate.status_truncated_reg``, ``u_ring.status_hold[50]_reg`` and ``u_ring.status_truncated_ring_reg``.
Their D cones in that netlist, written on A0's nets with an island's kinds, are ``flow/a1_patch.tcl``
(design plan, section Patch). The two other differences are load moves on the revision cell.

.. table:: Spares used (``patch.txt``; the distance is that of the farthest pin on any net of the spare)

   ======================================= ===== ========================== =============================== ========
   element                                 kind  spare                      its output drives               distance
   ======================================= ===== ========================== =============================== ========
   ``u_rate.g_truncated.search_truncated`` flop  ``spare_2151_881_flop_1``  inv, mux2 (itself), status mux2 200 um
   ``u_rate.status_truncated``             flop  ``spare_1965_881_flop_0``  mux2 (itself), hold mux2        198 um
   ``u_ring.status_hold[50]``              flop  ``spare_1965_688_flop_0``  mux2 (itself), ring mux2        579 um
   ``u_ring.status_truncated_ring``        flop  ``spare_1778_301_flop_1``  mux2 (itself), STATUS[2] read   256 um
   truncated_flag_inverse                  inv   ``spare_2151_881_inv_0``   aoi21 A1                        220 um
   step_over_inverse                       inv   ``spare_2151_494_inv_0``   aoi21 A2                        914 um
   truncated_flag_next                     aoi21 ``spare_2151_688_aoi21_0`` flag mux2 A1                    720 um
   truncated_flag_load                     mux2  ``spare_2151_881_mux2_0``  flag D                          574 um
   status_finish_inverse                   nand2 ``spare_1965_688_nand2_0`` status mux2 S                   506 um
   truncated_status_load                   mux2  ``spare_1965_881_mux2_0``  status D                        216 um
   truncated_hold_load                     mux2  ``spare_1965_688_mux2_0``  bit 50 D                        564 um
   truncated_ring_load                     mux2  ``spare_1778_301_mux2_0``  ring copy D                     579 um
   ======================================= ===== ========================== =============================== ========

The spare names give the island's place in micrometres. The rate search's elements sit in the islands at
x = 2,151 and 1,965 um, between y = 494 and 881 um, and the ring's at x = 1,778 to 1,965 um near the ring
node. The longest new nets are the held bit's output to the ring copy (579 um between farthest pins) and the
flag's inverted step decision (215 um); the taps' own nets span up to 914 um (``step_over``'s buffer tree),
which is where the larger distances come from.

Touched nets
------------

Each net that gains pins is tapped where it is wired from its driver on Metal1 to Metal4
(``touched_nets.txt``):

.. table:: Taps

   ================================ ========================================================== ===========================================
   net                              layers of its wire before                                   tap
   ================================ ========================================================== ===========================================
   ``rate_enable``                  Metal2 7, Metal3 6, Metal4 3, Metal5 2, Via1-3, Via4 4     ``max_cap39154/A``
   ``_061794_`` (search_start)      Metal2 11, Metal3 5, Via1-2                                 ``_123319_/A``
   ``_061357_`` (group_finish)      Metal2 19, Metal3 5, Metal4 2, Via1-3                       ``_124819_/B``
   ``net25589`` (step_over's tree)  Metal2 6, Metal3 4, Metal4 1, Via1-3                        ``place25589/X``
   ``_062483_`` (held bits' select) Metal2 12, Metal3 7, Via1-2                                 ``place29080/A``
   ``u_ring.status_capture``        Metal2 1, Metal3 1, Via1-2                                  ``_125498_/A2``
   ``net33586`` (core reset)        Metal2 9, Metal3 4, Via1-2                                  ``u_coder[1].word_bytes[0]_reg/RESET_B``
   ``net33572`` (core reset)        Metal2 8, Metal3 4, Via1-2                                  ``place33572/X``
   ``net33069`` (ring reset)        Metal2 6, Metal3 4, Via1-2                                  ``u_ring.header[10]_reg/RESET_B``
   four spare flip-flops' Q nets    Metal2 1, Metal3 1, Via1-2                                  a pin of their scan hop
   ================================ ========================================================== ===========================================

``rate_enable`` has Metal5 in its wire, and the stage took a tap reached from its driver without it. The
eleven spare tie nets that lost pins, and the two ties of the revision cell, were routed again whole; the
revision cell's two tie-low nets lost their only loads.

Route
-----

The first attempt left six route violations and the second two; in both the branches met the wires of
held nets at pins of chosen spares. The stage set aside ``spare_1965_494_flop_0``,
``spare_1965_494_flop_1``, ``spare_1965_494_mux2_0``, ``spare_1965_301_mux2_0``, ``spare_2151_494_inv_1``
and ``spare_2151_881_aoi21_0``, and the third attempt passed (``route.txt``)::

   nets held: 86558 (86416 with wires)
   route reports between a branch and its own net's old wire: 0
   net33586: 1 branch vias dropped beside its old vias
   net33572: 1 branch vias dropped beside its old vias
   net33069: 1 branch vias dropped beside its old vias
   spare_2151_881_flop_1_scan: 1 branch vias dropped beside its old vias
   _061794_: 2 branch vias dropped beside its old vias
   _061357_: 1 branch vias dropped beside its old vias
   spare_1965_881_flop_0_scan: 1 branch vias dropped beside its old vias
   _062483_: 1 branch vias dropped beside its old vias
   spare_1965_688_flop_0_scan: 1 branch vias dropped beside its old vias
   u_ring.status_capture: 2 branch vias dropped beside its old vias
   branch route: 29 s
   held wires unchanged: 86403 of 86403
   Via4: 151023 shapes in A0, 151023 now
   Metal5: 22224 shapes in A0, 22224 now
   TopVia1: 15632 shapes in A0, 15632 now
   TopMetal1: 7243 shapes in A0, 7243 now
   route violations: 0
   antenna: 0 pins over the ratio on touched nets
   rule check around the touched nets: 3 violations, 0 not on touched nets
   notches of one net filled: 3, checked again in a session of its own
   rule check around the touched nets: 0 violations, 0 not on touched nets

Ten of the thirteen branches had a via on or beside their net's old via at the tap pin (twelve vias, two
of them stacked on Via2), and the stage dropped them, each where the branch's metal met the old via's pad.
The rule check's first session found three spacing faults between two shapes of one touched net, notches
where a branch met its old wire, and filled them; its second session found none. No spare diode was needed. The routed nets were the eight new nets of the
patch, the revision cell's tie-high net of ID bit 4, the eleven spare tie nets and thirteen branches.

.. table:: Shapes added and cut per layer (``layers.txt``)

   ===== ====== ==== ====== ==== ====== ==== ====== ==== ====== ======= =========
   layer Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1
   ===== ====== ==== ====== ==== ====== ==== ====== ==== ====== ======= =========
   added 0      111  246    167  134    39   23     0    0      0       0
   cut   0      101  112    82   50     0    0      0    0      0       0
   ===== ====== ==== ====== ==== ====== ==== ====== ==== ====== ======= =========

Timing of the changed paths
---------------------------

The stage's last check session extracted the final wires and timed every new pin and touched net at both
corners, with the ECO's constraints read after the spare flip-flops took their registers' names
(``timing.txt``). The worst setup slack through a new cell is +1.562 ns at the slow corner (the flag's next
state, through the inverted step decision and the AOI21); through a touched net it is +1.474 ns, on A0's
path from ``u_rate.bank_reg`` to ``u_rate.threshold[11]_reg`` through ``step_over``'s buffer net, which
gained the inverter's pin. The worst hold slack is +0.187 ns at the fast corner (the D of the held bit 50
and of the status copy). The path from bit 50 to the ring's copy, a crossing bound to one core period like
every held bit, has +7.293 ns.

Earlier forms of the stage
--------------------------

On the second development build (flow of 622e0d6) the first form of the stage passed its own checks and
its sign-off found two shorts and seven DRC faults on the branches: each branch carried its net's old wire
as its own special wiring, which is no obstacle to other nets. The second form held the old wire on its
own net and checked the router's rules on the final wires; all four attempts failed, with half-overlapping
cuts and notches where the branches met their old wires and four spacing faults against patches of held
nets, which the held copies lacked. The form of c5a1f47 holds the patches, leaves the old via's spot on the
tap pin free, drops branch vias on or beside old ones and fills the notches; a run limited to the routing
check on its result passed. A run of 154a85a, which kept doubled cuts, read ten cut shorts in sign-off's
routing check and passed LVS, antenna, electrical, slack, frozen and equiv (``release12_flow.rst``).

Keeping the spare ties' wire
----------------------------

The stage routes again whole each spare tie net that loses pins (design plan, A1 stage). A form that keeps
part of those ties' wire was tried beside the release run, as the whole stage at four threads in a scratch
folder on the first release run's ECO level (the stage of 747e028, changed in that folder only): a tie that
loses pins also lost each shape of its wire within 0.5 um of a pin that the patch takes, with the wire that
only such a shape joins to the driver, and its pins left without wire joined it again by a branch from its
kept wire, as a new pin joins a net; the spares on such a branch keep their ``dont_touch``, lifted only for
the route, and a violation on a branch's own net (``a1_branch_N``) counts against the spares of the net that
it joins. In the first attempt the eleven ties kept 139 of their 330 shapes, and 28 of their pins joined
again. All four attempts failed, with 8, 1, 2 and 2 route violations, and 13 spares set aside. Four of the
first attempt's eight involved a tie: one tie's branch came too close to a held signal net twice, and two ties
whose every shape lay on the way to taken pins, and which were so routed again whole, met a held net and the
other tie of their island. The other four, and all five of the later attempts, lay between a new net or branch
and a held net other than a tie, the kind that the stage of c5a1f47 meets too and cleared in three attempts.
With part of the ties' wire kept, the stage set aside more spares and found no clean route, and the form was
not taken into the flow.

A third form took the same tie handling with the six spares that the stage of c5a1f47 sets aside in its third
attempt set aside from the start, so that it differs from the released stage in the ties alone (one attempt,
``A1_ATTEMPT=1`` with ``A1_ASIDE``, at eight threads). The eleven ties kept 178 of their 333 shapes, and 17 of
their pins joined again. The branch route passed with no violation and every held wire unchanged; the rule
check of the final wires found six faults on touched nets and filled five notches, and its second session
found one left: a Via1 cut spacing fault between two cuts of ``spare_1778_301_tied_low_0``, a branch via
beside a kept via of the same tie away from the branch's tap, where the stage drops only the vias at the tap.
That is the best of the three forms that keep tie wire; the stage keeps routing such ties again whole, and the
next step is to drop a branch via beside any kept via of its net.

Build after the length and loader mends
---------------------------------------

The A1 stage ran on the ECO level of the build after the length and loader mends (``mends_flow.rst``),
with the patch of 09ee2a2. The first try, with the patch of 5b939ca, failed in its first attempt::

   A1 attempt 1 failed: Error: a1.tcl, 954 A1 route failed: 1 checks (2 violations left by the branch route (drc.rpt))
   Error: a1.tcl, 236 A1 attempt 1 failed, and no chosen spare lies at its violations or open branches

Both violations were shorts on Metal2 at (1,944.38, 301.0) um between the new wire of
``u_ring.u_revision.high[0]`` and ``net30560``, a long net that A0's route runs over the output pin of bit
0's tie-high, which has no load in A0. No spare lay there, so the stage had nothing to set aside. The DEF of
that ECO level has Metal2 over the pins of the tie-highs of bits 0 and 2 and none over those of bits 1 and
3, so the patch now moves ID bit 4's loads to bit 3's tie-high, 5 um from them. The stage then passed in
its first attempt with no spare set aside, using the same kinds of spares as in release 1.2 from the
islands at (1,965, 301), (1,965, 494), (1,965, 688), (2,151, 881) and (2,151, 1,074) um. It changed 250
wire shapes on Metal2 to Metal4 and Via1 to Via3 (``layers.txt``: Metal2 181 added and 92 cut, Metal3 115
and 44, Metal4 16 and 0) and none on Metal1 or from Via4 up.

Picture
-------

.. image:: a1_wires.png
   :width: 600
   :alt: A1's Metal1 to Metal4 with the added wires in red and the cut ones in blue, around the rate search's spares

The picture was drawn by ``scripts/a1_picture.py`` (the recipe of ``make a1-picture``) from the GDS of the
ECO level and of A1 of the build after the mends. It shows A1's Metal1 to Metal4 in the 300 um by 200 um
window that holds the most changes (x from 2,001 to 2,301 um, y from 974 to 1,174 um; 82 of the 250 changed
wire shapes), with the shapes that A1 adds over the integrated A0 in red and those it cuts in blue. The
changes gather at the island at (2,151, 1,074) um, and the vertical branch runs down towards the one at
(2,151, 881) um. The GDS holds the vias as cells, so the picture
compares wires only.

Sign-off
--------

The first release run's sign-off of this database read ``SIGNOFF PASS ebcot_a1: 30 passed`` (DRC 0 in
3,521 s, LVS clean, routing with no short, open or rule fault, antenna clean, ``equiv``, ``rtl`` and
``frozen`` passing, 108.60 mW, setup +0.367 ns and hold +0.075 ns), and the project's own checks of A1
passed (``release12_flow.rst``, section First release run). The release run's sign-off of its A1, with
the same DEF, read the same verdict and figures (DRC 0 in 4,274 s), and its own checks passed (section
Release run there). The release bars on a copy of it failed on the mutation bar
alone (section Release bars there).
