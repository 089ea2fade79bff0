==========================
Beverley-EBCOT integration
==========================

The block ``ebcot`` is a hard macro of 2,626.08 um by 1,761.48 um in IHP
SG13G2, placed in the chip between the wavelet and quantizer stage and the
tier-2 packetizer. It runs on ``clk_core`` at 115 MHz and on its own register
ring clock ``ring_clk`` at 20 MHz, contains 11 SRAM macros, routes its signals
on Metal1 to Metal5 and takes its supplies from TopMetal1 straps. Its ports,
handshakes and registers are specified in the Beverley-EBCOT interface, and its
floorplan and clocking in the Beverley-EBCOT design specification.

Three levels are delivered. The chip tapes out with revision A0 and uses the
base or its ECO level, depending on where the packetizer is placed. Revision A1
is a metal-only change of the ECO level, made on A0's base layers, for a later
metal mask set.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 14 30 56

   * - Revision
     - Constraints
     - Difference
   * - ``ebcot``
     - ``ebcot_func.sdc``, ``ebcot_shift.sdc``
     - Base. Tier-2 and truncation pins on the east edge, wavelet, tier-2 and
       truncation budgets at 40% of the period.
   * - ``ebcot_eco``
     - ``ebcot_eco_func.sdc``, ``ebcot_eco_shift.sdc``
     - Made by a script on the routed base. Tier-2 and truncation pins in the
       east half of the north edge, the same three budgets at 50%. The clock
       tree is that of the base, unchanged.
   * - ``ebcot_a1``
     - ``ebcot_eco_func.sdc``, ``ebcot_eco_shift.sdc``
     - Revision A1, made on the routed ECO level by changing only Metal1 to
       Metal4 and Via1 to Via3. ID reads 0xEB14 instead of 0xEB04, and STATUS
       bit 2 reads TRUNCATED (Beverley-EBCOT interface, section Register
       ring). Pins, cells, clock tree and the layers from Via4 up are those of
       the ECO level.

A0 holds spare cells in islands of about 16 cells every 200 um, including two
scan flip-flops on the chains, and a revision cell of tie cells that sets
ID[7:4]. These take part in scan shift as ordinary chain flip-flops and draw
clock power in A0, and they are counted in the block's power and area. A
metal-only revision keeps the block's abstract, pins and the grid on Metal5 and
TopMetal1, so the chip's floorplan and top-level routing stand as they are;
only the block's GDS, netlist, SPEF and timing views change. What A1 changed
cell by cell and net by net is listed in ``patch.txt`` beside its views. In the
release run of 1.2, A1 added 111 Via1, 246 Metal2, 167 Via2, 134 Metal3, 39
Via3 and 23 Metal4 shapes and cut 101 Via1, 112 Metal2, 82 Via2 and 50 Metal3
shapes, no Metal1 wire (the Via1 cells carry their Metal1 pads) and nothing
from Via4 up; its four new registers are spare flip-flops renamed to their RTL
names, and eight spare gates (four MUX2, two inverters, an AOI21 and a NAND2)
make their logic (``runs/a1_patch.rst``).


Hand-off views
--------------

``make views`` writes the views of the three levels from their final databases
into ``build/ebcot/views``, ``build/ebcot_eco/views`` and
``build/ebcot_a1/views``. Each view is written
in an OpenROAD session of its own and is written again only when the content
of its inputs changes. The views of the ECO revision follow the ECO stage, and
the build stops when that stage or its database is missing.

.. list-table:: Views of each revision
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``ebcot.gds``
     - Final layout with the cell and SRAM layouts merged, top cell ``ebcot``
   * - ``ebcot.lef``
     - Abstract. Signal pins, VDD and VSS pins on the TopMetal1 straps, and
       obstructions over the whole outline on Metal1 to Metal5
   * - ``ebcot_MODE_CORNER.lib``
     - Timing model of mode ``func`` or ``shift`` at corner ``slow``,
       ``typical`` or ``fast``, cell ``ebcot``, with VDD and VSS as supply
       pins at the corner's voltage, written on that corner's SPEF
   * - ``ebcot.v``
     - Netlist without fill and decap cells, which have no signal pin, and
       without supply connections. Antenna diodes stay, so that every pin
       that the SPEF names is in the netlist
   * - ``ebcot_CORNER.spef``
     - Parasitics of the routed block at corner ``slow``, ``typical`` or
       ``fast``
   * - ``ebcot_func.sdc``, ``ebcot_shift.sdc``
     - The block's constraints of each mode as read on the final database, with
       every name resolved
   * - ``touched_cells.tsv``
     - ECO revision only. Every instance that the ECO added, removed, resized
       or moved, with its master before and after

.. list-table:: Corners of the timing models
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Standard cells
     - SRAM macros
     - Used for
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - Setup and hold
   * - ``typical``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - Power and IR drop
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - Hold

Each model is written in a session that loads only its own corner, from the
mode's constraints without ``set_driving_cell``, so that no driver delay of the
block's own constraints enters the arcs. The models carry no derate and no
clock uncertainty, so the chip applies its own. Every clock-to-output arc
includes the block's clock insertion, and ``clk_core`` and ``ring_clk`` carry
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. OpenSTA drops the
insertion from these arcs when the clock is ideal, so the chip must be timed
with propagated clocks. The function and shift models differ only at
``rst_n`` and ``ring_rst_n``, which reach every register in shift. ``scan_en``
and ``scan_mode`` are constants in both modes and have no arcs.

The flow platform has one extraction rule set, at nominal capacitance. The
block's sign-off times the slow corner with maximum RC and the fast corner with
minimum RC, which it takes from that extraction with the capacitance scaled by
1.12 and 0.88. The three SPEFs are one extraction of the final database written
the same way: ``ebcot_typical.spef`` at the nominal capacitance, and
``ebcot_slow.spef`` and ``ebcot_fast.spef`` with ``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``. A chip that reads each corner's SPEF at that corner
therefore needs no scaling of its own. Each timing model is written on its own
corner's SPEF. ``scripts/views_arcs.tcl`` prints a model's clock-to-output and
clock-tree arcs beside those of the final database timed with the same SPEF.
The abstract gives no antenna areas for its pins, so the chip's nets into the
block must be protected by the chip.


Pins
----

Signal pins lie on the die edge, 0.72 um deep. Pins on the west and east
edges are on Metal3 at a pitch of 2.10 um or more, and pins on the south edge
on Metal2 at 2.40 um or more. Within its span the order of an interface's
pins is set by the pin placer and does not follow the bit index. The LEF of
each revision gives every position, and the spans below come from the base
database of commit 508dd36.

.. list-table:: Pins of the base revision
   :header-rows: 1
   :widths: 34 12 10 12 32

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``clk_core``, ``rst_n``
     - West
     - Metal3
     - 2
     - y 141.12 and 143.22, by the southwest corner
   * - ``wv_*``
     - West
     - Metal3
     - 102
     - y 687.12 to 899.22
   * - ``t2_*``, ``tr_*``
     - East
     - Metal3
     - 89
     - y 861.42 to 1,046.22
   * - ``scan_*``
     - South
     - Metal2
     - 20
     - x 1,661.28 to 1,706.88
   * - ``ring_*``
     - South
     - Metal2
     - 40
     - x 1,754.88 to 1,848.48
   * - VDD, VSS
     - Top
     - TopMetal1
     - 52 straps each
     - See Supplies

The ECO revision keeps every pin of the base except the 89 ``t2_*`` and
``tr_*`` pins, which move to the east half of the north edge (x from
1,313.04 um to the east corner). No vertical signal layer crosses the SRAMs
under that edge, so the pins stand in the two gaps beside the hull banks, on Metal4, as
the Beverley-EBCOT design specification derives them under ECO revision. The
LEF of the ECO revision gives every position.

.. list-table:: Moved pins of the ECO revision
   :header-rows: 1
   :widths: 20 10 30 12 28

   * - Ports
     - Pins
     - Gap on the north edge (x, um)
     - Pitch
     - Order from west to east
   * - ``t2_*``
     - 54
     - 1,619.62 to 1,702.02, between the coder 1 sample buffer and hull
       bank 0
     - 1.44 um
     - ``t2_data``, ``t2_tag``, ``t2_bytes`` by bit, then ``t2_last``,
       ``t2_valid``, ``t2_ready``
   * - ``tr_*``
     - 35
     - 2,575.62 to 2,616.00, between hull bank 1 and the core's east edge
     - 0.96 um
     - ``tr_data`` by bit, then ``tr_last``, ``tr_valid``, ``tr_ready``


Port timing
-----------

Every port budget is the external share of the period, counted from the mean
clock arrival at the block's registers, because the neighbours' clock
insertion matches this block's. The block keeps the rest of the period. Each
input meets a register with no logic in between, and each output comes straight
from a register, apart from the scan multiplexer. The exceptions are
``t2_ready``, ``tr_ready`` and ``ring_out_ready``, which drive the load enable
of their output registers.

.. list-table:: External share of each port budget
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Clock
     - Base
     - ECO
     - Period
   * - ``wv_*``
     - ``clk_core``
     - 3.478 ns (40%)
     - 4.348 ns (50%)
     - 8.695 ns
   * - ``t2_*``, ``tr_*``
     - ``clk_core``
     - 3.478 ns (40%)
     - 4.348 ns (50%)
     - 8.695 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 22.5 ns (45%)
     - 22.5 ns (45%)
     - 50 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode`` in
       function mode
     - ``clk_core``
     - 3.478 ns (40%)
     - 3.478 ns (40%)
     - 8.695 ns
   * - ``scan_in[8]``, ``scan_out[8]`` in function mode
     - ``ring_clk``
     - 20 ns (40%)
     - 20 ns (40%)
     - 50 ns
   * - Every port in scan shift
     - Its chain's clock
     - 16 ns (40%)
     - 16 ns (40%)
     - 40 ns

The minimum external delay is 0 ns on every port. ``rst_n`` and
``ring_rst_n`` carry no budget of a clock. They are synchronized inside the
block, which bounds their paths by one ``clk_core`` period from the pin.

The block was signed off with the drivers and loads below, which stand in the
specification's limits. The timing models take the chip's own drivers and
loads instead.

.. list-table:: Drivers and loads assumed at sign-off
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Assumption
   * - ``clk_core``, ``ring_clk``
     - Driven by ``sg13g2_buf_8``
   * - Every other input
     - Driven by ``sg13g2_buf_4``
   * - Every output
     - 15 fF of load

Most inputs present 3 to 11 fF in the slow model. The exceptions are
``clk_core`` (144 fF), ``ring_clk`` (116 fF), ``rst_n`` (181 fF),
``wv_group_end`` (229 fF) and ``scan_mode`` (53 fF), each measured in the
views trial on the database of commit 508dd36.


Clocks
------

``clk_core`` enters at the west edge by the southwest corner, beside the chip's
clock pad and root buffer, and a trunk on Metal4 and Metal5 takes it to the
middle of the block. ``ring_clk`` enters on the south edge and has its own
small tree to the ring node. The specification limits the insertion of
``clk_core`` to 3.0 ns and its skew to 0.6 ns over every sink, SRAM clock pins
included, so that the wavelet stage and the packetizer can be balanced to the
block. In the ECO revision the tree is that of the base, and the specification
keeps its insertion and skew within 20 ps of the base.

The chip balances the clocks of the block's neighbours to the mean arrival at
the block's registers. The figures below come from the final databases of the
base of release 1.1, built by the flow of commit ce275b8
(``runs/recovery_flow.rst``, section Release run of ce275b8), and of the base
of release 1.2 from its release run (``runs/release12_flow.rst``, section
Release run). Both keep the mean ``clk_core`` arrival over the clock's sinks,
sign-off's clock latency, within 20 ps of release 1.0's (2.333, 1.479 and
0.989 ns), so a chip balanced to 1.0 needs no change; 1.2's spare flip-flops hang on their own always-on
clock gates and are balanced with the tree. Revision A1 edits no clock net:
every ``clk_core`` sink of A1 lies within 3.4 ps of the ECO level's. The base
of the layout with the SRAM-pin diodes, built from an empty build folder at
f69d8e9, keeps that window too, 18 ps over release 1.0's at the slow corner
(``runs/area_arrival_flow.rst``, section Run from an empty build folder).

.. list-table:: Clock figures of the base, slow / typical / fast
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.1
     - Release 1.2 (A0)
     - Run of f69d8e9 (A0)
   * - ``clk_core`` insertion over all sinks (a)
     - 2.074 to 2.499 / not measured / 0.893 to 1.070 ns
     - 2.114 to 2.530 / not measured / 0.904 to 1.085 ns
     - 2.051 to 2.595 / not measured / 0.872 to 1.147 ns
   * - ``clk_core`` skew over all sinks (a)
     - 0.425 / not measured / 0.177 ns
     - 0.416 / not measured / 0.181 ns
     - 0.544 / not measured / 0.275 ns
   * - ``clk_core`` mean arrival over its sinks (b)
     - 2.335 / 1.482 / 0.993 ns
     - 2.350 / 1.491 / 0.998 ns
     - 2.351 / 1.489 / 0.996 ns
   * - Port register skew, ``clk_core`` (b)
     - 0.171 / 0.100 / 0.065 ns
     - 0.206 / 0.107 / 0.063 ns
     - 0.150 / 0.092 / 0.060 ns
   * - ``ring_clk`` mean arrival over its sinks (b)
     - 0.771 / 0.488 / 0.329 ns
     - 0.768 / 0.486 / 0.326 ns
     - 0.755 / 0.478 / 0.322 ns

Figures marked (a) come from ``scripts/clock_tree.tcl`` on that database's
extraction, and those marked (b) from its sign-off run. All three meet the
specification's 3.0 ns insertion cap and 0.6 ns skew limit. The views'
Liberty models are written by ``make views`` from the same database.


Supplies
--------

VDD and VSS are pins on vertical TopMetal1 straps, 4 um wide, that run the
full height of the die. The straps of each net stand at a pitch of 50 um, VDD
from x 48.08 um and VSS from x 23.08 um, 52 of each. Two short VSS straps at
x 2,587.26 um cover the east macros. The chip joins the straps with its own
horizontal TopMetal2 straps, which belong to the chip, through TopVia2 on the
block's straps. Inside the block the straps reach the Metal1 rails and,
through Metal5 straps, the SRAMs' supply pins.

The specification allows the block 3% static IR drop on each rail, from its
TopMetal1 pins to its cells. The drop of the chip's grid up to those pins adds
to it and belongs to the chip's share. The sign-off of the base of release 1.1
(flow of commit ce275b8) measured 7.61 mV (0.63%) on VDD and 3.41 mV (0.28%) on
VSS, with the TopMetal1 pins as ideal supplies, and 105.1 mW on the workload
run at the typical corner (release 1.0: 121.7 mW). That of the base of release
1.2 (release run) measured 6.97 mV (0.58%) on VDD, 2.94 mV
(0.25%) on VSS and 108.5 mW, the spare islands' flip-flops, clock gates and
clock buffers included.


Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are low
active, assert asynchronously and are released through a two-flop synchronizer
on their own clock, so each domain leaves reset at the second rising edge of
its clock after the pin rises. Both clocks must run while a reset is asserted.
The chip starts the block as follows:

#. Assert ``rst_n`` and ``ring_rst_n`` with both clocks running.
#. Hold each low for at least its minimum length.
#. Release them in either order.
#. Wait for ``wv_ready``. The core takes its first configuration word from the
   ring within 40 ``ring_clk`` cycles of the later release, and ``wv_ready``
   stays low until then.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 30 35 35

   * - Reset
     - Minimum low time
     - In time
   * - ``rst_n``
     - 24 ``clk_core`` cycles
     - 209 ns
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - 200 ns

``ring_in_ready`` stays low during a ring reset and for the first two
``ring_clk`` edges after ``ring_rst_n`` rises. The ring's registers come out of
reset with every coder enabled and a budget of 0xFFFF, so the block codes
without any ring write. The effect of each reset alone is given in the
Beverley-EBCOT interface, Resets. With ``scan_mode`` at 1 both resets bypass
their synchronizers and reach every register directly, so the chip must hold
them high while the chains shift.


Scan and test mode
------------------

Every flip-flop is a scan flip-flop. The flow stitches nine chains by location
after global placement, eight on ``clk_core`` and one on ``ring_clk``, and no
chain mixes clocks. The ``clk_core`` flip-flops form one nearest-neighbour
path, shortened by 2-opt and cut into eight chains of equal length; the
``ring_clk`` flip-flops are ordered the same way (Beverley-EBCOT plan, Scan
chains). The order of the flops within a chain is therefore set at placement
and read from the final netlist.

.. list-table:: Scan chains of the base (release 1.2, release run)
   :header-rows: 1
   :widths: 30 30 20 20

   * - Chains
     - Ports
     - Clock
     - Length
   * - 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - 1,733 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_core``
     - 1,728
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 275

The chains hold 14,134 flip-flops, 216 of them the spare islands' (13,918 in
release 1.1, whose chains 0 to 6 held 1,706, chain 7 1,705 and chain 8 271).
``scripts/scan_shift.sh`` shifted through all nine on the final databases of
the base, the ECO level and A1 of the release run, with the lengths above; A1's
four new registers are spare flip-flops that keep their place in the chains.

.. list-table:: Test signals
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks and resets
   * - ``func``
     - 0
     - 0
     - ``clk_core`` at 8.695 ns, ``ring_clk`` at 50 ns
   * - ``shift``
     - 1
     - 1
     - Both clocks at 40 ns, clock gates open, ``rst_n`` and ``ring_rst_n``
       held high

``scan_en`` drives the test enable of every clock gate and the shift enable of
every chain. The block is signed off in these two modes only. A capture cycle,
with ``scan_en`` at 0 and ``scan_mode`` at 1, is not among them and has not
been timed.


Register ring
-------------

The block is one node of the chip's register ring, with node address 0x01
fixed in its netlist. Words enter on ``ring_in_*`` from the previous node and
leave on ``ring_out_*`` to the next one, with a valid/ready handshake on
``ring_clk``. The node forwards every word, answers reads and takes writes
addressed to it, and no other node of the ring may use its address. The
message format and the registers (ID, ENABLE, BUDGET, STATUS, GROUP,
GROUP_BUDGET and GROUP_TOTAL) are given in the Beverley-EBCOT interface,
Register ring. A write reaches the core within 40 ``ring_clk`` cycles of the
transfer of its data word on ``ring_out``, and a status change reaches the ring
within 40 ``ring_clk`` cycles.


Macros
------

The block contains 11 SRAM macros of the kit. Their layouts are merged into the
block's GDS, and the chip sees them only through the block's abstract. Their
BIST inputs are tied inactive and their ``A_DLY`` and ``B_DLY`` inputs tied to 1
inside the block, so the chip has no access to them.

.. list-table:: SRAM macros of the base (positions of commit 508dd36)
   :header-rows: 1
   :widths: 30 30 10 30

   * - Instances
     - Macro
     - Orientation
     - Lower left corner (um)
   * - ``u_coder[0]``, ``u_coder[1]`` sample buffers
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - R0
     - (10.50, 1631.36), (835.14, 1631.36)
   * - ``u_coder[2]``, ``u_coder[3]`` sample buffers
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - MX
     - (10.50, 11.34), (835.14, 11.34)
   * - ``u_coder[0]``, ``u_coder[1]`` flag buffers
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - R0
     - (192.56, 1433.89), (1017.68, 1433.89)
   * - ``u_coder[2]``, ``u_coder[3]`` flag buffers
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - MX
     - (192.56, 190.62), (1017.68, 190.62)
   * - ``u_hull.u_bank[0]``, ``u_hull.u_bank[1]``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - R0
     - (1702.02, 1558.80), (2158.98, 1558.80)
   * - ``u_merge.u_fifo``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - MX
     - (1890.32, 11.34)

The macros are timed with the kit's Liberty views at all three corners. The
touched-cell list of the ECO revision names every instance that the ECO moved.


State of each revision
----------------------

Only a sign-off run that ends in ``SIGNOFF PASS``, with the project's own
checks passing, signs a revision off.

Release 1.2 (commit 1031e5c, the flow of commit 01f8e72) is signed off on its
three levels: the base (A0), the ECO level (A0 as integrated) and revision A1.
Its release run (``make signoff`` from a clean checkout of commit 1031e5c;
``runs/release12_flow.rst``, section Release run) built all three and gave
``SIGNOFF PASS`` for each, 30 checks with no open item, and the project's own
checks passed: scan shift through all nine chains, the clock tree, the spares
and the views' read-back on all three levels, the four-state reset run and the
utilization on the base, the clock tree and disturbance against the base on
the ECO level, and every ``clk_core`` sink of A1 against the ECO level's. A1's route has no router violation, no
open net and no antenna violation, its GDS has no DRC violation without waiver
and is LVS clean, its netlist is proved equivalent to A1's synthesized netlist
and to A1's RTL, and its cells, pins, clock tree and the layers from Via4 up
are the ECO level's (the sign-off's ``frozen`` check). The figures of these
notes that name release 1.2 come from that run. The release bars fail on the
mutation bar alone on all three levels (design's own bench 25 of 30 drawn
mutants, 85% required), as on the databases of release 1.0.

Release 1.1's two levels, the base and the ECO revision, are released as
``v1.1``. The release run of release 1.1
(``make signoff`` from a clean checkout of commit ce275b8) built the base and
signed it off; its ECO revision was built again in the same checkout with the
ECO stage of commit 98f2026 and signed off (``runs/recovery_flow.rst``,
section Release run of ce275b8). The figures of these notes are those of
release 1.1 unless they name release 1.0 or 1.2. Release 1.0 is tag ``v1.0`` (commit
37ec71b); 1.1 keeps its RTL, pins, constraints and clock arrival at the port
registers, and draws 105.1 mW on the workload against 121.7 mW.

The base is signed off: its sign-off run gave ``SIGNOFF PASS`` with no open
item, and the scan shift, four-state reset, clock tree and utilization checks
pass on it. Its route has no router violation, no open net and no antenna
violation, its GDS has no DRC violation without waiver and is LVS clean, and
setup and hold are met in both modes at every corner (worst setup +0.343 ns
and worst hold +0.081 ns).

The ECO revision, built by the ECO stage on that base, is signed off too:
``SIGNOFF PASS`` with no open item. Its netlist is proved equivalent to the
frozen one, its logic, clock tree and outline are those of the base, it added
or moved 0.47% of the base's instances, and its clock insertion and skew are
within 1 ps of the base's at both corners.

The views of both revisions read back with the kit alone: the netlist links,
the SPEF annotates every loaded net with no warning, each written SDC gives
the committed constraints' worst slack, and each timing model carries its own
corner.

Open for both: the release bars. Run on each revision's database of release
1.0 (not yet on 1.1's, whose RTL, bench and mutation draw are 1.0's),
they passed every check but the mutation bar, which counts the design's own bench
alone, which catches 25 of 30 drawn mutants against
85% (27 of 30 with the extra bench of monitors), and the sign-off's pending
list names the survivors with their arguments.
