Hand-off views on each corner's extraction
==========================================

Until 1379049 the views' SPEF was one extraction at the kit's nominal capacitance, and every Liberty model
and both SDC views were timed on it. The flow's own reports and sign-off read the slow corner with the
capacitance times 1.12 and the fast corner times 0.88, so the slow models were too fast and the fast models
too slow: release 1.0's read-back gave +1.077 ns of worst ``func`` setup at the slow corner on the views
against +0.808 ns in sign-off. A chip timed on those models would see optimistic setup at the slow corner
and optimistic hold at the fast corner, most on the ECO level's long output paths and on the clock-tree
arcs.

Fix
---

The ``spef`` view now writes ``ebcot_slow.spef``, ``ebcot_typical.spef`` and ``ebcot_fast.spef`` by the
flow's ``extract_corners`` (``flow/extract.tcl``), with the factor in each file's ``*C_UNIT`` line. Each model
is written in a session that loads only its corner, on that corner's SPEF, and the SDC view reads the slow
and fast SPEFs at their corners. The old ``ebcot.spef`` is no longer written, since nothing reads it.
``scripts/views_readback.tcl`` annotates with the slow SPEF and checks each SPEF's unit, and
``scripts/views_arcs.tcl`` prints a model's clock-to-output and clock-tree arcs beside the database's.

Trial
-----

The final database of the unmodified design was not built in time, so the trial used the routed database of
that build (route stage, flow of 5b939ca, before the hold, trunk and closure stages) copied into
``build/ebcot/final``. The views other than the GDS were written with ``make -j4 THREADS=1 -o
build/ebcot/final/ebcot.gds`` and each view file named as a target, in 3 minutes 18 seconds. The slow and
fast SPEFs equal the hold stage's ``route_slow.spef`` and ``route_fast.spef`` of the same route, apart from
the date line. The read-back passed 76 items and failed two, the GDS that the stand-in lacks::

   pass: slow SPEF: capacitance unit 1.12 PF, factor 1.12
   pass: func SDC: worst setup_ns 0.1281 at the slow corner, committed constraints 0.1281
   pass: func models: clock to t2_valid 3.3640 / 2.1036 / 1.3821 ns, slow / typical / fast
   FAIL: build/ebcot/views/ebcot.gds exists

The old models were written by ``flow/views.tcl`` of 5b939ca on the nominal SPEF of the same extraction.
``scripts/views_arcs.tcl`` read each model at 15 fF and timed the database with the corner's Liberty and
SPEF, first as the model is written (no port drivers, no derates), then with the constraints' drivers and
5% derates. ``tr_data[17]`` was the slowest ``tr_*`` output at the slow corner and ``tr_valid`` at the fast
one; ``t2_valid`` was the slowest ``t2_*`` output at both.

.. table:: Clock to output (rise) and clk_core tree, ``func``, ns

   ===================== ============= ============= ============= ============================= =======================
   arc                   old model     new model     database      database, drivers and derates old model less database
   ===================== ============= ============= ============= ============================= =======================
   slow, ``t2_valid``    3.2232        3.3555        3.3412        3.6280                        -0.118
   slow, ``tr_data[17]`` 2.9353        3.0415        3.0291        3.3002                        -0.094
   slow, tree min / max  1.969 / 2.359 2.037 / 2.439 2.037 / 2.439 2.043 / 2.681                 -0.067 / -0.081
   fast, ``t2_valid``    1.4404        1.3794        1.3730        1.4732                        +0.067
   fast, ``tr_valid``    1.3261        1.2778        1.2726        1.3678                        +0.054
   fast, tree min / max  0.930 / 1.116 0.896 / 1.074 0.896 / 1.074 0.879 / 1.159                 +0.035 / +0.042
   ===================== ============= ============= ============= ============================= =======================

The new models' clock-tree arcs equal the database's, and their clock-to-output arcs read at 15 fF are 5 to
14 ps above it. That difference was not traced; in a trial on the clock-tree database without parasitics
the two were equal. The old slow models were 67
to 118 ps fast and the old fast models 35 to 67 ps slow. The database's minimum clock-to-output at the fast
corner was 1.3191 ns at ``t2_valid`` (fall), where the old model gave 1.3798 ns. With the derates the
clk_core tree reaches 2.681 ns at the slow corner, which the chip adds by its own derates.

``scripts/views_arcs.tcl`` failed (exit 1) on a model whose ``t2_valid`` pin was renamed (``FAIL
views_arcs: figure missing for t2_valid``) and on an empty views folder (``FAIL views_arcs:
.../ebcot_slow.spef is missing`` for each corner).

Not checked: the views of the final database, of the ECO level and of A1, which had no database; the GDS
view; sign-off's own extraction, which adds via resistance that the flow's extraction leaves out, so the
column with drivers and derates is not sign-off's figure.
