Clock tree with cloned clock gates
==================================

``make cts`` on the placed database of commit 279fe3d (RTL of 4889884), with the tree built behind one
clock gate per unit, gave over the 13,663 ``clk_core`` sinks (``scripts/clock_tree.tcl``, placement
parasitics, no derate)::

   corner slow: insertion 2.439 to 3.945 ns, spread 1.505 ns
   corner fast: spread 0.918 ns

The tree builder's own report named the cause. Each gated net was one tree (``u_coder[0].gated_clk_regs``
2,278 sinks, ``merge_clk_regs`` 2,089, ``loader_clk`` 670 over a sink region 2.3 mm wide), four or five
buffer levels deep behind the gate, 1.3 ns from the gate's output to the sinks in a coder. The
free-running registers were then delayed to match through a chain of 21 ``delaybuf`` cells (2.2 ns). The
loader's budget registers lie beside the ring node, about 1 mm east of the loader's gate, and were the
latest sinks.

Trials on the placed database (tree only, no repair, slow corner with the constraints' 5% derate, so the
figures are higher than the script's):

======================================================== ============== ============ ==========
tree                                                     sinks min (ns) max (ns)     spread
======================================================== ============== ============ ==========
one gate per unit (flow of 279fe3d)                      2.56           4.14         1.58
gates cloned, one for each 64 sinks                      2.50           3.18         0.68
as above, gates clustered by 8 within 150 um             2.50           3.06         0.56
======================================================== ============== ============ ==========

The flow of commit bc3e50e clones each gate before the tree (``flow/clock_gates.tcl``): 197 clones, about
64 sinks each, placed at the centres of their groups, and clusters the gates by eight within 150 um.
``repair_design`` buffered the ten enable and test-enable nets that now reach the clones (68 buffers).
The tree builder inserted 150 delay buffers to balance the branches. After the stage's setup and hold
repair, ``scripts/clock_tree.tcl`` on its database gave::

   corner slow: 13663 sinks (16 SRAM clock pins), insertion 2.229 to 2.668 ns, spread 0.439 ns
   corner fast: insertion 1.097 to 1.452 ns, spread 0.355 ns
   PASS clock_tree (limits 3.0 and 0.6 ns)

and the stage's report (placement parasitics) setup +0.007 ns at the slow corner and hold +0.052 ns, with
102,998 cells of 1,785,112 um2. These figures are before routing; the check on the final database uses the
extracted parasitics.
