Timing-driven placement and the scan enable
===========================================

The setup repair after placement of commit de6e559 spent its passes on paths that belong to no mode at the
function period. The flow left ``scan_en`` and ``scan_mode`` free, so the reset bypass and the scan enable
fan-out into the ring node were timed against ``clk_core``::

   Iter | Removed | Resized | Inserted | ... |   WNS  | ... | Worst
      0 |       0 |       0 |        0 | ... | -8.434 | ... | u_ring.queue_read_pointer_reg/SCE
  final |       5 |     287 |       68 | ... | -6.186 | ... | u_ring.status_acknowledge_reg/RESET_B

The worst real paths were left with chains of up to five ``sg13g2_buf_2`` fan-out buffers and 1 ns gates
driving large loads, which repair never reached. Placement was not timing-driven either.

Three changes followed. ``scan_mode`` now keeps its function-mode value in the flow, and the paths from
``scan_en`` are cut in the flow's own session only. Both belong to the shift mode at 25 MHz, which sign-off
times from ``constraints/ebcot_shift.sdc``. ``scan_en`` stays free, so that the shift paths into the scan
inputs are still seen and get hold repair after the clock tree. Global placement runs timing-driven, and
the setup repair after it works on all violating endpoints for up to 50 passes.

A trial of the timing-driven placement alone, still with both scan inputs free, gave -0.474 ns. With all
three changes on the RTL of commit 050e145 (the same RTL as de6e559), ``make place`` at 8 threads gave::

   -0.046 u_coder[2].u_planes.p_sig[1]_reg/Q -> u_coder[2].u_planes.late_sum[8]_reg/D
   -0.026 u_coder[2].u_planes.p_sig[1]_reg/Q -> u_coder[2].u_planes.late_sum[9]_reg/D
    0.053 u_coder[3].u_distortion.product[4]_reg/Q -> u_coder[3].distortion_value[4]_reg/D

.. table:: Placed timing before and after

   ============================ ======== ========== ========= ============ ===========
   run                          WNS (ns) TNS (ns)   hold (ns) cells        util (%)
   ============================ ======== ========== ========= ============ ===========
   de6e559, stock placement     -1.649   -1,063     -0.40     99,385       56.3
   timing-driven, scan free     -0.474   -2.0       -0.55     97,940       56.0
   timing-driven, scan cut      -0.046   -0.07      -0.43     97,856       55.9
   ============================ ======== ========== ========= ============ ===========

Hold is the worst of both corners with ideal clocks, before hold repair, which follows the clock tree.
The slow-corner target of -0.43 ns after placement is met. The coder paths of the earlier record are no
longer the worst, since repair now reaches them.
