Power and area breakdown of release 1.0
=======================================

``scripts/power_breakdown.tcl`` groups the sign-off power of the base revision by part of the design and by
unit, and the standard-cell area by kind of cell. It computes no power of its own. Every figure is a row of
the sign-off's per-instance table (typical corner, workload activity), and the switching power of each
clock net is shared between its wire and its load pins in proportion to their capacitance, the wire's from
the SPEF that the sign-off read and each pin's from the typical Liberty. The table and the database must
agree row for row, and the run fails when the groups differ from the table's total power or from the
database's standard-cell area by more than 0.1%.

Run
---

The inputs are the release run of 37ec71b: its final database and the sign-off's per-instance power table
and typical extraction, at the paths that ``make signoff`` leaves them in::

   env BREAKDOWN_ODB=build/ebcot/final/ebcot.odb \
     BREAKDOWN_POWER=build/signoff/ebcot/power/instances.tsv \
     BREAKDOWN_SPEF=build/signoff/ebcot/parasitics/typ_1p20V_25C.spef \
     openroad -no_init -no_splash -exit scripts/power_breakdown.tcl

It took 35 to 42 seconds and 1.3 GB and ended with::

   power 121.69 mW against the table's 121.69 mW, area 1749666 um2 against the database's 1749666 um2
   PASS power_breakdown

Two runs gave the same file byte for byte. With a copy of the table that lacks the ``leakage_w`` column it
stops with ``FAIL power_breakdown ... has no column leakage_w``, and with a path that does not exist with
``FAIL power_breakdown cannot read ...``.

Power
-----

.. table:: Power by group (typical corner, workload activity)

   ============================ ======== ======
   group                        mW       %
   ============================ ======== ======
   root and trunk               2.33     1.9
   branch buffers               9.07     7.5
   clock gates                  1.16     0.9
   leaf buffers                 23.15    19.0
   dummy loads                  1.43     1.2
   clock wires                  7.32     6.0
   register clock pins          5.59     4.6
   **clock network**            50.05    41.1
   registers                    50.16    41.2
   combinational logic          8.08     6.6
   macros                       13.39    11.0
   **total**                    121.69   100.0
   ============================ ======== ======

The clock buffers and gates keep their internal and leakage power and the share of their switching power
that charges the inputs of other buffers and gates. The share that charges the wire goes to clock wires,
the share into flip-flop and SRAM clock pins to register clock pins, and the share into the dummy loads'
inputs to the dummy loads. The root and trunk are the buffers on the ``clk_core`` and ``ring_clk`` ports,
the chain from the ``clk_core`` input buffer to the first branching, and the 123 ``delaybuf`` cells. A
leaf buffer drives at least one flip-flop or SRAM clock pin.

.. table:: Power by unit (mW)

   ============== ======= ========== ======= ======= ======== ======
   unit           clock   registers  logic   macros  total    %
   ============== ======= ========== ======= ======= ======== ======
   top            6.00    0.00       0.01    0.00    6.01     4.9
   u_coder[0]     9.76    10.73      1.78    3.14    25.41    20.9
   u_coder[1]     9.25    10.78      1.95    3.37    25.36    20.8
   u_coder[2]     9.55    10.80      1.89    3.36    25.60    21.0
   u_coder[3]     9.16    10.81      1.94    3.39    25.30    20.8
   u_hull         0.89    1.00       0.07    0.06    2.02     1.7
   u_loader       0.56    0.77       0.12    0.00    1.45     1.2
   u_merge        4.31    4.42       0.23    0.08    9.05     7.4
   u_rate         0.24    0.30       0.05    0.00    0.59     0.5
   u_reset_sync   0.03    0.01       0.00    0.00    0.04     0.0
   u_ring         0.31    0.54       0.03    0.00    0.87     0.7
   **total**      50.05   50.16      8.08    13.39   121.69   100.0
   ============== ======= ========== ======= ======= ======== ======

A cell takes the unit of its instance name, and the clock gate wrappers (``u_hull_gate``) count with the
unit that they gate. A clock buffer takes the unit of the gate above it, or else, at a leaf of an ungated
tree, the unit of most of its flip-flops. The root, the trunk and the branch buffers of the ungated trees
are ``top``. A synthesized or repair cell without a unit in its name takes the unit of the loads that it
drives, found by a walk back from the named cells, which reaches all but 0.01 mW of them.

Area
----

.. table:: Standard-cell area by kind (fill excluded)

   ================================= ======== ========== ======
   kind                              cells    um2        %
   ================================= ======== ========== ======
   logic                             52,738   566,661    32.4
   flip-flops                        13,918   883,979    50.5
   clock tree                        5,368    116,884    6.7
   hold cells                        1,030    16,819     1.0
   repair buffers and upsized cells  13,053   127,844    7.3
   tie cells                         5,077    36,847     2.1
   antenna diodes                    116      631        0.0
   **total**                         91,300   1,749,666  100.0
   ================================= ======== ========== ======

The 72 flip-flops of drive strength 2 count as flip-flops and not as upsized cells. The 11 SRAMs cover
912,894 um2 (four 256x64, four 256x16, two 512x32 single-port and one 512x32 two-port).

Clock tree
----------

.. table:: Clock buffers by level

   ============== =============== ======= ======
   master         root and trunk  branch  leaf
   ============== =============== ======= ======
   sg13g2_buf_16  125             128     495
   sg13g2_buf_8   0               362     2,376
   sg13g2_buf_4   0               72      134
   ============== =============== ======= ======

Beside the buffers the tree holds 206 clock gates (9 placed by the RTL and their clones) and 1,470 dummy
loads. The 3,005 leaf buffers have a mean fanout of 5.1 and a largest of 8, dummy loads included, and their
nets span a mean half-perimeter of 53.9 um.

The clock network and the registers take 41% of the power each, and the four coders 84% of it. The leaf
buffers alone draw 23.2 mW, more than the wire and the register clock pins of the whole tree together,
because 3,005 of them serve 13,934 clock pins. Flip-flops cover half of the standard-cell area.

Not covered
-----------

The SRAM clock pins' capacitances are those of the kit's typical views, and the SRAM power in the table
rests on those typical-only models, so the macro figures are estimates. The ECO revision was not broken
down.

Release 1.1
-----------

The same script on the database of the 1.1 release run (flow of e726394) and the power table of the
``--record`` run of ``signoff run`` on it, which is the power check's own table (it took 40 seconds)::

   power 104.94 mW against the table's 104.94 mW, area 1671064 um2 against the database's 1671064 um2
   PASS power_breakdown

.. table:: Power by group, release 1.0 and 1.1 (typical corner, workload activity)

   ============================ ========= ========= =========
   group                        1.0 (mW)  1.1 (mW)  change
   ============================ ========= ========= =========
   root and trunk               2.33      2.33      0.00
   branch buffers               9.07      6.23      -2.84
   clock gates                  1.16      1.10      -0.06
   leaf buffers                 23.15     10.77     -12.38
   dummy loads                  1.43      0.22      -1.21
   clock wires                  7.32      7.27      -0.05
   register clock pins          5.59      5.59      0.00
   **clock network**            50.05     33.51     -16.54
   registers                    50.16     49.96     -0.20
   combinational logic          8.08      8.07      -0.01
   macros                       13.39     13.39     0.00
   **total**                    121.69    104.94    -16.75
   ============================ ========= ========= =========

.. table:: Standard-cell area by kind, release 1.0 and 1.1

   ================================= ========== ========== =========
   kind                              1.0 (um2)  1.1 (um2)  change
   ================================= ========== ========== =========
   logic                             566,661    566,820    +159
   flip-flops                        883,979    883,976    -3
   clock tree                        116,884    72,188     -44,696
   hold cells                        16,819     16,054     -765
   repair buffers and upsized cells  127,844    126,364    -1,480
   tie cells                         36,847     4,971      -31,876
   antenna diodes                    631        691        +60
   **total**                         1,749,666  1,671,064  -78,602
   ================================= ========== ========== =========

The clock network gives back 16.5 mW, three quarters of it in the leaf buffers: 2,933 leaves are now
``sg13g2_buf_4`` (134 in 1.0) and 74 dummy loads remain of 1,470. The leaves keep a mean fanout of 4.7 and a
mean half-perimeter of 53.2 um. The tie cells fall from 5,077 to 685. The registers, now 48% of the power,
are the largest group; on the 1.0 database clock gates on register banks with a shared load enable were
estimated to save about 9.3 mW more (design specification, section Power and area). By unit the coders
draw 21.7 to 21.9 mW each, against 25.3 to 25.6 mW in 1.0.
