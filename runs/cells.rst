Cell count per unit
===================

The count comes from the hierarchical synthesis of ``make synth`` (``flow/synth.tcl``) on the RTL with
``NUM_CODERS = 4``. Each unit keeps its hierarchy until technology mapping is done, so its cells are counted
in its own module, and the netlist is flattened afterwards. Logic cells are all standard cells of the mapped
netlist except buffers and tie cells. Flip-flops and clock gates are included, and SRAM macros are counted
apart. Logic is mapped with the platform's ABC speed script, at the slow corner and a target of 8,695 ps.

.. table:: Cells per unit, four coders

   ========== ========= ================ =========== =========== ======= ==== ====== ============
   unit       instances logic cells each logic cells  flip-flops  buffers ties macros area (um2)
   ========== ========= ================ =========== =========== ======= ==== ====== ============
   coder      4         13,302           53,209      9,700       8,368   8    8      975,801
   merge      1         5,848            5,848       2,235       859     2    1      184,754
   hull       1         3,389            3,389       587         437     2    2      62,537
   loader     1         1,525            1,525       670         120     1    0      48,373
   rate       1         1,953            1,953       376         257     1    0      36,327
   ring       1         1,008            1,008       351         84      1    0      26,213
   top        1         23               23          7           9       2    0      650
   total                                 66,955      13,926      10,134  17   11     1,334,655
   ========== ========= ================ =========== =========== ======= ==== ====== ============

The table is from ``make synth`` at the commit that moved mapping to the speed script. The area script
that mapped the netlist before gave 79,887 logic cells and 13,978 flip-flops in 1,306,737 um2; its
buffering added 7,933 buffers against 10,134 now, and the floorplan stage removes all of them. With the
speed script 53 flip-flops of the merge lose every load and are swept, because the mapped
logic no longer depends on them.

The area is the cells' area before scan replacement. Scan flops add 14.5 um2 for each flip-flop, about
203,000 um2 in all.

The planned size is 31,000 cells, and the specification's ceiling is 62,000 cells, of which the synthesised
netlist may hold 1.5 times, that is 93,000 logic cells. Four coders give 66,955 logic cells, 2.2 times the
plan and 28% under that bar. A coder takes 13,302 cells against the 6,000 planned, and the merge 5,848
against 1,500. Within a coder, the bit-plane unit holds most of the 2,425 flip-flops, largely the column
summaries and the registered rows of every stripe.

Number of coders
----------------

A coder codes at most one decision per cycle and must reach 0.8 on the workload, so ``NUM_CODERS`` coders
give ``NUM_CODERS * 0.8 * 115`` million decisions per second. At 25 M samples/s the chip needs 12 to 14.4
decisions per sample for content of 10 to 12 coded planes. The cell counts for three and five coders are
the measured non-coder units plus the measured coder size for each coder.

.. table:: Choice of NUM_CODERS

   ====== =========== ===================== ========================================= ==========
   coders logic cells decisions per sample  floorplan                                 verdict
   ====== =========== ===================== ========================================= ==========
   3      65,050      11.0                  fits                                      too slow
   4      79,887      14.7                  fits                                      chosen
   5      94,725      18.4                  a third sample buffer in one edge row     too large
   ====== =========== ===================== ========================================= ==========

Three coders are nearest to 31,000 cells but fall short of 12 decisions per sample. Five coders put three
sample buffers of 784.48 um in one edge row (2,433 um with their channels) in a core about 2,830 um wide,
which leaves no east column for the output stages and the ring node, and their 94,725 cells exceed the
93,000 that the ceiling allows. ``NUM_CODERS`` therefore stays at 4. Four coders are far from the planned
31,000 cells, so the planned size in the specification needs correcting, or the coder and merge RTL need
to shrink toward their estimates. The counts in this table are the area script's, from which the choice was
made; the speed script lowers each of them but changes neither the decision rate nor the floorplan.
