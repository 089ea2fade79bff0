First placed runs
=================

The runs took the full RTL through synthesis, floorplan, pins, power grid, global placement, scan
stitching, electrical repair, one setup repair pass and detailed placement, with eight threads. Timing is
at the slow corner for setup and at both corners for hold, with 5% derates, 0.26 ns setup uncertainty and
ideal clocks. The target before clock tree synthesis is a worst slack no worse than -0.43 ns.

Scan enable under case analysis
-------------------------------

The first run read the function-mode constraints as they stand, with ``scan_en`` and ``scan_mode`` held
at 0. Repair then left the scan enable unbuffered, because its net is constant in that mode, and the
report showed it with 12,658 loads::

   u_coder[0].u_planes.p_low[6]_reg/SCE    2.51  198.38 -195.87 (VIOLATED)

The detailed placer also took the partial placement blockages (the low-density northeast and the channel
mouths) as hard ones and moved every cell out of them, which took more than 20 minutes. The worst setup
path, from ``u_coder[2].u_planes.p_col[0]_reg`` to ``u_coder[2].u_planes.near[243]_reg/D``, arrived at
25.07 ns through about 40 gates and 20 fanout buffers (slack -17.02 ns).

The flow now frees ``scan_en`` and ``scan_mode`` for its own optimisation, so that repair buffers the
enable and sees the shift paths, and the sign-off modes hold them by case analysis. Partial blockages turn
soft after global placement. Detailed placement then took about one minute.

Weak fanout buffers
-------------------

With the enable repaired, the worst path ran from ``u_merge.last_coder[1]_reg`` to
``u_merge.fifo_write_data[23]_reg/D`` (slack -5.24 ns). Of its 13.27 ns, about 8 ns were 15 buffers of
the smallest size that repair had chained to split fanouts above the kit's limit of 8::

   0.838    9.802 ^ fanout5742/X (sg13g2_buf_1)
   0.720   10.523 ^ fanout5741/X (sg13g2_buf_1)
   0.573   11.095 ^ fanout5740/X (sg13g2_buf_1)

The flow now bars ``sg13g2_buf_1`` from repair.

.. table:: Worst setup slack at the slow corner

   ================================= ======== ========== ===================
   run                               WNS (ns) TNS (ns)   violating endpoints
   ================================= ======== ========== ===================
   scan enable under case analysis   -17.02   -43,344    6,708
   scan enable free, buf_1 allowed   -5.24    -3,301     2,783
   buf_1 barred                      -2.48    -1,173     1,398
   ================================= ======== ========== ===================

What remains
------------

The target of -0.43 ns is missed by 2.05 ns. The worst paths now lie in the RTL (see the per-unit list in
the report of these runs): ``tr_ready`` into ``u_rate.group_number`` (-2.48 ns), the bit-plane unit's
``find_select`` and ``open`` updates in every coder (-2.41 ns), the hull's pruning state into
``u_hull.ends`` (-1.58 ns), and the loader's budget capture (-0.38 ns). Setup repair in the flow spends most
of its effort on the scan-mode reset bypass, whose bound of one core period from ``rst_n`` and
``ring_rst_n`` to every register reads -6.0 ns with the chained reset buffers. Hold is not repaired before
the clock tree and reads -0.17 ns at the fast corner. Global placement reported a weighted congestion of
1.10 with 16% of its tiles over capacity, so routing has not been tried.
