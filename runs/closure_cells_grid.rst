Fewer cells, a sparser grid and a smaller clock tree
====================================================

The first full run could not route: the detailed route stopped with 254,857 violations, most of them
Metal2 shorts and spacing errors, and the global route had no vertical room to leave Metal2 for pin access
(``grt_vertical_capacity.rst``). With the outline fixed, the room has to come from fewer cells and pins,
from the supply grid, and from the area that repair and the clock tree add. This record covers the flow
of b39824b and 36a2987, each idea judged at placement or global route on the same RTL.

Synthesis
---------

ABC's speed script maps the frozen RTL to 66,955 logic cells against 79,887 with the area script that the
flow used before (which also maps for delay). A pure area mapping (``map -a``) gave 77,084. Placed on the
fixed outline, the speed netlist met setup by +0.020 ns after placement repair (-0.024 ns before) with
84,732 placed cells instead of 97,305. The scan netlist is 1% larger (1,454,425 um2), so the fill at the
floorplan is 52.25%. The flow now uses the speed script; ``cells.rst`` has the new count per unit.

Supply grid
-----------

``analyze_power_grid`` on the clock-tree database of 2b0af4e, with the core grid rebuilt at each strap
pitch, at the slow corner with default activity (352 mW, 2.4 times the workload's power)::

   pitch   VDD worst   VSS worst   VDD average
   50 um   2.30%       2.49%       0.37 mV
   150 um  2.65%       2.15%       1.68 mV
   200 um  2.91%       -           2.85 mV

The worst point sits in a cluster of ``sg13g2_buf_16`` clock buffers beside coder 0's flag buffer in every
case, so it follows the local current, not the pitch. The straps now stand at 150 um for each net (doc/plan,
Power grid), which closes 35 columns of via stacks across the core instead of 104.

Clock tree
----------

Left to choose, the tree builder used ``sg13g2_buf_16`` for all 3,384 of its buffers (153,000 um2).
Named sizes (``-tree_buf sg13g2_buf_8``, ``-sink_clustering_buffer sg13g2_buf_4``) gave 3,529 buffers in
96,000 um2 and 541 hold buffers instead of 715 on the same placement. On the flow of b39824b::

   PASS clock_tree slow insertion 2.276-2.672 ns spread 0.396 ns, fast insertion 1.143-1.388 ns
   spread 0.245 ns (limits 3.0 and 0.6 ns)

Standard-cell area grows from 1,618,087 um2 placed to 1,743,435 um2 after the tree (+7.7%), against
1.60 to 1.79 mm2 (+11.5%) before. Setup after the tree is +0.038 ns and hold +0.100 ns (placement
parasitics), with 487 hold buffers.

Padding and global-route adjustments
------------------------------------

The flow pads the gates with more than 0.4 signal pins per um2 (43% of the cells) by one site on each side
at detailed placement. The global route was tried at the adjustments that ``signoff help closing`` gives
for IHP at size, scaled to this block's short vertical capacity (Metal2 0.50, Metal3 0.20, Metal4 0.10,
Metal5 0.20), on the padded placement and, as a control, on the same placement without padding::

   placement     Metal2 overflow   Metal4 overflow   total overflow   wire
   padded        16,013            29,184            49,601           19.76 m
   not padded    15,666            29,345            49,349           19.65 m

Each took about an hour (two series of twenty rounds, the second after the router dropped the clock trunk's
rule) and was stopped before antenna repair. Padding neither helps nor hurts the global route. Demand on
the vertical layers (Metal2 384,532 and Metal4 611,565 track edges) is about what the old netlist needed
(421,000 and 590,000): the cells are fewer, but the nets between units are as long. The lower capacity
at these adjustments (1,394,000 vertical edges against 1,547,000 at 0.40 and 0.05) therefore overflowed.
The flow went back to 0.40 on Metal2, 0.10 on Metal3 and 0.05 on Metal4 and Metal5 (36a2987).

The global route at 0.40 on Metal2 (36a2987, twenty rounds, 25 minutes) ended without overflow::

   Layer   Resource    Demand    Usage   Overflow
   Metal2    621,722   423,667   68.1%          0
   Metal3  1,066,807   494,088   46.3%          0
   Metal4    975,435   587,489   60.2%          0
   Metal5  1,138,890   135,782   11.9%          0
   Total wire length 14,373,216 um

against 100 track edges of overflow and 15.9 m of wire on the grid of 2b0af4e. Metal2 has 25,000 more
track edges than there, from the sparser grid. A trial at 0.45 on Metal2 ended at 71 edges of overflow and
15.6 m. Antenna repair (one round) found 2,111 nets and left 1,115 for the routed stage. Setup at global
route is +0.037 ns and hold +0.098 ns (placement parasitics).
