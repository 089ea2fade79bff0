Revision A1 on the spares
=========================

This database failed its sign-off: two shorts (routing and LVS) and seven DRC faults, all on wires that the
stage added (``release12_flow.rst``, section Second build). The stage now checks the router's rules on its
final wires and fails on them, and no attempt of the changed stage passes yet, so A1 is open.

Revision A1 was made by ``flow/a1.tcl`` (the stage of ``make a1``) on the integrated A0 of the second
development build, the flow of 622e0d6 (``runs/release12_flow.rst``, section Second build), at
``THREADS=10 ROUTE_THREADS=11``. The records below are the stage's own files in ``build/ebcot_a1/final``.
The first development build (flow of 5816583) made the same patch on the same spares, with the same three
attempts; its figures differ from these by a few shapes and held nets. A first run of the stage in that
build, before e2f878e, put three taps on nets already at the kit's fanout limit of 8 (a core reset leaf, a
ring reset leaf and the leaf of the held bits' select that it tapped); its sign-off failed the fanout items.
The stage now skips full nets and searches the whole buffer tree of each source.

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

The first attempt left six violations, the second one; in both the branches met the wires of held nets at
pins of chosen spares, or a tie net routed again met a held tie of its island. The stage set aside
``spare_1965_494_flop_0``, ``spare_1965_494_flop_1``, ``spare_1965_494_mux2_0``, ``spare_1965_301_mux2_0``,
``spare_2151_494_inv_1`` and ``spare_2151_881_aoi21_0``, and the third attempt passed (``route.txt``)::

   nets held: 86558 (86416 with wires)
   branch route: 45 s
   held wires unchanged: 86403 of 86403
   Via4: 151023 shapes in A0, 151023 now
   Metal5: 22224 shapes in A0, 22224 now
   TopVia1: 15632 shapes in A0, 15632 now
   TopMetal1: 7243 shapes in A0, 7243 now
   route violations: 0
   antenna: 0 pins over the ratio on touched nets

The route's report showed no violation, and sign-off found two shorts and seven DRC faults on these
branches. No spare diode was needed. The routed nets were the eight new nets of the patch, the revision cell's
tie-high net of ID bit 4, the eleven spare tie nets and thirteen branches.

.. table:: Shapes added and cut per layer (``layers.txt``)

   ===== ====== ==== ====== ==== ====== ==== ====== ==== ====== ======= =========
   layer Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1
   ===== ====== ==== ====== ==== ====== ==== ====== ==== ====== ======= =========
   added 0      121  198    144  125    39   20     0    0      0       0
   cut   0      101  112    82   50     0    0      0    0      0       0
   ===== ====== ==== ====== ==== ====== ==== ====== ==== ====== ======= =========

Timing of the changed paths
---------------------------

The stage timed every new pin and touched net at both corners on its own extraction, with the ECO's
constraints read again after the patch (``timing.txt``). The worst setup slack through a new cell is
+1.568 ns at the slow corner (the flag's next state, through the inverted step decision and the AOI21), and
the worst hold slack +0.187 ns at the fast corner (the D of the held bit 50 and of the status copy). The path
from bit 50 to the ring's copy, a crossing bound to one core period like every held bit, has +7.329 ns.

In the first development build, a run of the stage that read its constraints only before the held bit
was renamed gave that path -3.342 ns against no crossing bound; it stands corrected by the reading after the patch.

Picture
-------

.. image:: a1_wires.png
   :width: 600
   :alt: A1's Metal1 to Metal4 with the added wires in red and the cut ones in blue, around the rate search's spares

``make a1-picture`` draws A1's Metal1 to Metal4 in the 300 um by 200 um window that holds the most changes
(x from 1,814 to 2,114 um, y from 675 to 875 um; 104 of the 274 changed wire shapes), with the shapes that
A1 adds over the integrated A0 in red and those it cuts in blue. The vertical branches run to the islands
at x = 1,965 and 2,151 um. The GDS holds the vias as cells, so the picture compares wires only.
