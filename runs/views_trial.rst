Hand-off views trial
====================

``make views-ebcot -o build/ebcot/final/ebcot.gds THREADS=2``, first at commit c50f71e and again at commit
e99b4a6, on a copy of the final database, DEF, GDS, netlist and SPEF of the first full sign-off run (commit
508dd36, detailed route stopped after two rounds with 254,857 violations). The ``-o`` option keeps make
from rebuilding the flow up to the copied GDS. Every figure below rests on the parasitics of that
unfinished route, so none of them is a sign-off figure. The ECO revision had no database, so its views
were not written.

The twelve views of the base took 8 minutes 44 seconds on two threads: about 80 seconds for the extraction,
60 seconds for each Liberty model, 75 seconds for each SDC, and 10 seconds or less for the LEF, netlist and
GDS. The checks below were run on the views of e99b4a6. Commit 62c62fc only moved two settings within
``flow/views.tcl``, and its rebuild (9 minutes 22 seconds) gave the same files byte for byte, apart from the
date in the SPEF's header.

Changes between the two runs
----------------------------

The models of c50f71e listed VDD and VSS as signal input pins, which neither the abstract nor the netlist
has. From e99b4a6 on they are supply pins with a ``voltage_map`` at the corner's voltage, and OpenSTA
reads them as such.

At c50f71e the models were written from a text copy of the mode's SDC without its ``set_driving_cell``
lines. The ECO's SDC sources the base's, so that copy would have kept the base's drivers in the ECO models.
From e99b4a6 on, ``set_driving_cell`` is replaced by a counting no-op while the SDC is read. The slow
function model of the base came out byte for byte as before. With a stand-in ECO SDC that sources the
base's and overrides its output delays, the model was the same again, so no driver entered it. With a
stand-in SDC that sets no driver, the session stopped::

   Error: views.tcl, 142 no set_driving_cell was skipped in the func constraints of ebcot_eco

Rebuilds
--------

At c50f71e a second ``make views-ebcot`` ran nothing, and neither did one after ``touch`` on
``flow/views.tcl`` and the database. A comment added to ``constraints/ebcot_shift.sdc`` rewrote ``ebcot_shift.sdc`` and the three
shift models and nothing else, and restoring the file rewrote the same four.

Without a database the ECO revision stops the build. At c50f71e the views' own check stopped it::

   $ make views-ebcot_eco
   build/ebcot_eco/final/ebcot.gds is missing, so the ebcot_eco views can't be written
   make: *** [Makefile:209: build/ebcot_eco/views/ebcot.gds.sha] Error 1

From e99b4a6 on the ECO views depend on the ECO stage's GDS, so make first tries to build it, and without
the ECO stage stops with ``No rule to make target 'build/ebcot_eco/final/ebcot.gds'``. ``flow/views.tcl``
alone stops with ``no database .../build/ebcot_eco/final/ebcot.odb: the ebcot_eco revision has not been
built`` (exit 1). With links to the base's database and GDS and an empty
``touched_cells.tsv`` standing in for the ECO's final folder, the ECO's GDS, LEF, netlist, SPEF and
touched-cell list were written, and each SDC and model stopped with ``constraints/ebcot_eco_func.sdc is
missing, so the ebcot_eco views can't be written``. The stand-in was then removed. The check that strips
the TopMetal1 obstruction from the abstract was run once on the already stripped LEF, and stopped with
``the abstract has no single TopMetal1 obstruction to remove``.

Checks of each file
-------------------

.. table:: Base views on the database of 508dd36

   ================================ ============================================= ===========================================
   view                             check                                         result
   ================================ ============================================= ===========================================
   ``ebcot.gds``                    ``cmp`` with the final GDS, KLayout read      identical, one top cell ``ebcot``,
                                                                                  2,626.08 um by 1,761.48 um
   ``ebcot.lef``                    OpenROAD ``read_lef`` after the kit's tech    macro ``ebcot``, class BLOCK, 2,626.08 by
                                    LEF, pins and obstructions by layer           1,761.48 um, 193 signal pins on Metal3, 60
                                                                                  on Metal2, VDD and VSS on TopMetal1,
                                                                                  obstructions on Metal1 to Metal5 only
   ``ebcot.lef``                    KLayout LEF reader                            cell ``ebcot`` of the same size, PIN shapes
                                                                                  on Metal2, Metal3 and TopMetal1, OBS on
                                                                                  Metal1 to Metal5
   ``ebcot.v``                      OpenSTA ``read_verilog`` and ``link_design``  103,009 instances of 51 masters, 11 SRAMs,
                                    with the slow Liberty files                   253 ports, no fill, antenna or decap cell
   ``ebcot.spef``                   ``read_spef`` on the final database,          every driver with a load annotated; the
                                    ``report_parasitic_annotation``               1,451 unannotated drivers are 1,315
                                                                                  ``clkload`` cells and 136 SRAM outputs,
                                                                                  none with a net
   ``ebcot_func.sdc``               read on the final database and the view's     setup WNS -3.896 ns, TNS -2,171.606 ns,
                                    SPEF at the slow corner, against the          hold -0.713 ns with either; ``t2_valid``
                                    committed SDC                                 slack 3.710 ns against 3.756 ns
   ``ebcot_shift.sdc``              as above                                      setup WNS 2.755 ns, TNS 0, hold -0.713 ns
                                                                                  with either; ``t2_valid`` slack 22.493 ns
                                                                                  against 22.539 ns
   six Liberty models               OpenSTA ``read_liberty``, the model linked    all read and timed, VDD and VSS read as
                                    under a top module, propagated clocks, 15 fF  supply pins; figures below
                                    on outputs
   ================================ ============================================= ===========================================

The written SDC gives the same setup and hold figures as the committed one. Its port delays name the
reference register that ``at_mean_arrival`` chose in a session with the slow and fast corners, while the
committed SDC chooses again in each session, so a port's slack can differ by a few tens of picoseconds
(0.046 ns on ``t2_valid`` in both modes here).

The SPEF's total capacitance is 2,737.549 pF over 102,196 nets, which equals the sign-off's typical wire
capacitance of the same layout (``wire_capacitance_typ_1p20V_25C_pf`` in the report of the first full
sign-off run). The same report gives 3,066.055 pF slow and 2,409.043 pF fast, 12% either side. The
flow platform has one extraction rule set (``IHP_rcx_patterns.rules``), so the views carry this one
extraction for every corner. The kit's LibreLane configuration names the same file and leaves its
``ihp-sg13g2.min``, ``nom`` and ``max.magic.rules`` commented out; their tables split ground and coupling
capacitance differently from the platform's (at Metal3 over substrate, 0.2 um wide, 0.21 um apart:
0.118 against 0.448 fF/um of coupling), so they were not used.

The integration notes also take these figures from the report of the first full sign-off run: the mean
``clk_core`` arrival at the registers in function mode (``clock_arrival_clk_core_func_*``) of 3.012 ns slow,
2.019 ns typical and 1.434 ns fast, and that of ``ring_clk`` of 0.811, 0.519 and 0.351 ns.

Liberty models
--------------

Figures from the models, with the models' clock tree paths from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk_core`` and ``ring_clk``, and the rest from OpenSTA with the model under
a top module, propagated clocks, zero port delays and 15 fF on every output. Clock to output is the worst
arrival at a core output, which is ``wv_ready`` at every corner, and ``t2_valid`` is given beside it.

.. table:: Function mode models of the base

   ======================================== ============ ============ ============
   figure (ns)                              slow         typical      fast
   ======================================== ============ ============ ============
   ``clk_core`` clock tree path, min        1.979        1.362        0.997
   ``clk_core`` clock tree path, max        3.644        2.752        2.216
   ``ring_clk`` clock tree path, min        0.605        0.396        0.276
   ``ring_clk`` clock tree path, max        0.788        0.526        0.372
   clock to output, max (``wv_ready``)      6.317        4.230        2.966
   clock to output, ``t2_valid``            3.921        2.615        1.841
   clock to output, min (``t2_data[17]``)   2.992        2.046        1.495
   input setup, worst (``t2_ready``)        1.067        0.521        0.173
   input hold, worst (``wv_data``)          2.317        1.807        1.491
   ``ring_clk`` clock to output, max        1.597        1.032        0.703
   ======================================== ============ ============ ============

Every figure falls from slow to typical to fast, so each session timed its own corner. The input hold
figures are large because a port register's clock arrives 2 to 3.6 ns after the pin at the slow corner,
while the data path from the pin to the register is short. The chip meets them only with its neighbours' clocks
balanced to this insertion, as the specification assumes.

The shift models are the function models to within 0.1 ps, except at the reset pins. At the slow corner
the setup arc of ``rst_n`` to ``clk_core`` is -1.827 ns in function mode, where the pin reaches only the
reset synchronizer, and 2.918 ns in shift, where ``scan_mode`` passes it to every register. That of
``ring_rst_n`` to ``ring_clk`` is -0.316 ns and 1.738 ns. The D and SI checks of the scan
flip-flops stay in both modes, as they do in the block's own timing, so each model has arcs at
``scan_in`` and at the functional inputs. ``scan_en`` and ``scan_mode`` are constants in both modes and have
no arcs.

A trial model of the slow corner, written in one session after each change to the constraints, showed
what enters a model: without the clock uncertainty, and then without the derates, the model was unchanged,
and with ``set_driving_cell`` restored on every input the ``clk_core`` clock tree path grew from 3.644 to
3.765 ns and ``t2_valid`` from 3.891 to 4.011 ns at 1 fF. The models therefore carry neither derate nor
uncertainty, and the driving cells are left out as ``flow/views.tcl`` intends.

Cause and fix
~~~~~~~~~~~~~

The first OpenSTA check timed the models with ideal clocks and gave 0.277 ns from ``clk_core`` to
``t2_valid``, against 3.891 ns in the model's table. With an ideal clock OpenSTA takes the model's clock
tree path out of each clock-to-output arc. With propagated clocks the arc is 3.921 ns at 15 fF. The chip
must therefore time the block with propagated clocks, and the integration notes say so.

Trial database of the ECO stage
-------------------------------

A database written by a trial of the ECO stage, not yet committed, was copied with its touched-cell list
into ``build/ebcot_eco/final``, and the ECO's two SDC files beside the base's. That trial had stopped after
writing the database, when its own SPEF failed to read. ``flow/views.tcl`` wrote the ECO's LEF, netlist and
SPEF. The LEF has the 54 ``t2_*`` pins on Metal4 in the north edge from x 1,622.88 to 1,699.20 um and the
35 ``tr_*`` pins from x 2,579.52 to 2,612.16 um, each link in bit order from west to east with its handshake
at the east end, and every other pin where the base has it. The slow function model then stopped::

   [ERROR STA-1670] .../build/ebcot_eco/views/ebcot.spef line 2592889, syntax error

In that SPEF the net ``clk_core`` has wires but an empty ``*CONN`` section, where the base's lists the port
and the input of the root buffer. The trial database still connects the port to the root buffer
(``wire38270/A``), so the extraction found neither terminal on the net's wire, which is not the base's
(0.127801 pF of capacitance against 0.12788 pF, and other node numbers). The views of the ECO
therefore wait for an ECO database whose extraction reads, and stop where it doesn't.

Not checked
-----------

- The views of the ECO revision on a finished ECO database, which did not exist.
- The netlist against the GDS (LVS) and the abstract's pin access in a chip route.
- The abstract carries no antenna areas for its pins, and nothing here measures what the chip's nets need.
- Figures on a clean route, which does not exist yet.

Views of the repaired base and its ECO
--------------------------------------

``make views-ebcot THREADS=2`` and ``make views-ebcot_eco THREADS=2`` after the sign-off of the final
database of 9be1290 and the ECO on it wrote every view of both revisions into ``build/ebcot/views`` and
``build/ebcot_eco/views``, 8 and 8 minutes, each exit status 0: GDS, LEF (``MACRO ebcot``, ``SIZE 2626.08 BY
1761.48``), the netlist, one SPEF, the SDC of each mode and six Liberty models (two modes by three corners),
and for the ECO its ``touched_cells.tsv``. The checks of this record's first section (reading each view
back) were not run again on these files.
