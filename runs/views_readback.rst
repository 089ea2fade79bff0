Read-back of the hand-off views
===============================

``scripts/views_readback.tcl`` reads one revision's views as chip integration reads them, each view alone
with the kit and never the block's database, and each part in an OpenROAD session of its own (one timing
model a session). ``make own-checks`` and ``make own-checks-eco`` run it on each revision, and ``make
check-views`` on both. What it checks is listed in the script's header; a missing file, a failed session, a
warning or error in any part's log, or a figure that is not printed fails it.

Finding: the netlist view and the SPEF disagreed
------------------------------------------------

A first read-back of the views of the signed-off base (the final database of the closure run, flow of
b061772, views written by ``flow/views.tcl`` of 4a2ff78) linked the netlist with the slow Liberty, read the
SPEF and the written SDC, and gave::

   [WARNING STA-1648] .../ebcot.spef line 4194376, instance ANTENNA_16:A not found.
   [WARNING STA-1650] .../ebcot.spef line 4194387, net ANTENNA_16 not found.
   ...
   Found 1606 unannotated drivers.
   Found 12 partially unannotated drivers.

688 such warnings for the base and 1,436 for the ECO revision, whose partly annotated drivers were 45. The
netlist view left out every cell of type ``CORE_ANTENNACELL`` with fill and decap, while the SPEF is
extracted from the routed database and names each diode's pin. A chip reading the two together lost the
diodes' load on those nets and the annotation of other loads on 12 (45) of them.

Fix (37ec71b): the netlist view keeps the antenna diodes and leaves out only cells without a signal pin
(fill and decap). A netlist written from the same database with the same command and the diodes kept
(116 more instances, 91,311) read with the SPEF with no warning and no partly annotated driver, and gave the
same worst setup and hold slack as before (+1.0769 and +0.1891 ns, slow corner, ``func``).

Trials of the check
-------------------

Each trial ran ``env READBACK_VIEWS=DIR READBACK_OUT=DIR openroad -no_init -no_splash -exit
scripts/views_readback.tcl`` on the base's views of that closure run, with links to each file.

Passing input: those views with the netlist written with the diodes kept. ``PASS views_readback ebcot``, 77
items passed, in 2 minutes 8 seconds:

.. table:: Figures of the passing trial

   ========================================== ============================================================
   item                                       figure
   ========================================== ============================================================
   abstract                                   macro ``ebcot``, class BLOCK, 2,626.08 by 1,761.48 um, VDD
                                              and VSS on TopMetal1
   netlist                                    253 ports, the abstract's 253 signal pins; 11 SRAMs
   SPEF                                       0 partly annotated; 1,606 unannotated drivers, none with a
                                              load (clock-tree dummy loads and unused SRAM outputs)
   ``func`` SDC against the committed one      setup +1.0769 / +1.0769 ns, hold +0.1891 / +0.1891 ns, slow
   ``shift`` SDC against the committed one     setup +4.6780 / +4.6780 ns, hold +0.1890 / +0.1890 ns, slow
   ``check_setup -verbose``, both modes        nothing reported
   six models                                 the abstract's pins, VDD and VSS supply pins, nom_voltage
                                              1.08 / 1.20 / 1.32 V
   clock to ``t2_valid``, 15 fF, ``func``      3.2791 / 2.1368 / 1.4597 ns, slow / typical / fast
   clock to ``t2_valid``, 15 fF, ``shift``     3.2790 / 2.1368 / 1.4597 ns
   GDS                                        one top cell ``ebcot``, 2,626.08 by 1,761.48 um
   ========================================== ============================================================

Bad input: the same views with the netlist as 4a2ff78 wrote it, and the ``shift`` slow model copied in place
of the fast one (the fault that a session with several corners loaded makes). Exit 1, 8 items failed::

   FAIL: netlist_func: no warning or error, 688 such as: [WARNING STA-1648] .../ebcot.spef line 453529, instance ANTENNA_47:A not found.
   FAIL: SPEF: 12 drivers partly annotated
   FAIL: shift fast model: nom_voltage 1.08 V
   FAIL: shift models: clock to t2_valid 3.2790 / 2.1368 / 3.2790 ns, slow / typical / fast
   FAIL views_readback ebcot: 8 failed

Missing input: an empty folder. Every file check and every part failed, for example ``FAIL: abstract: no
warning or error, 2 such as: [ERROR ORD-0001] .../ebcot.lef does not exist.``

Not checked here: the netlist against the GDS (the sign-off's LVS covers the block's own netlist), the
abstract's pin access in a chip route, and the antenna areas of the abstract's pins, which it does not
carry.

Views of the release run
------------------------

``env READBACK_REVISION=REVISION READBACK_VIEWS=.../build/REVISION/views openroad -no_init -no_splash -exit
scripts/views_readback.tcl`` (script of 0aeae2c) on the views that the release run of 37ec71b wrote:

.. table:: Read-back of the release views

   ========================================== ================================ ================================
   item                                       ``ebcot``                        ``ebcot_eco``
   ========================================== ================================ ================================
   verdict                                    PASS, 77 items                   PASS, 78 items (touched cells)
   netlist ports, SRAMs                       253, 11                          253, 11
   SPEF: partly annotated, loaded unannotated 0, 0                             0, 0
   ``func`` worst setup / hold, slow          +1.0769 / +0.1891 ns, as the     +1.0770 / +0.1891 ns, as the
                                              committed constraints            committed constraints
   ``shift`` worst setup / hold, slow         +4.6780 / +0.1890 ns             +4.6704 / +0.1890 ns
   clock to ``t2_valid``, ``func``, 15 fF      3.2791 / 2.1368 / 1.4597 ns      3.3553 / 2.2078 / 1.5290 ns
   ========================================== ================================ ================================

These slacks use the flow's one extraction model and the kit's slow Liberty, so they differ from the
sign-off's, which extracts each corner with its own rules (+0.808 and +0.806 ns setup in ``func``).
