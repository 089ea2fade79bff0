Rate unit event registered
==========================

The run of commit 2d6e37c had its worst path from the ``tr_ready`` port through the rate unit's
group-sent term into the 16-bit group counter::

   -2.475 tr_ready -> u_rate.group_number[15]_reg/D

The specification lets ``tr_ready`` act only on the load enable of the registered output stage. The
group-sent event now comes from a flop a cycle later, and the search waits for it in its last state
as before. The twelve bench runs pass unchanged. ``make place`` on commit de6e559 then gave these worst
setup paths at the slow corner::

   -1.649 u_coder[0].u_mq.count[1]_reg -> u_coder[0].u_mq.f_add[42]_reg
   -1.610 (unnamed flop in u_coder[3].u_planes) -> u_coder[3].u_planes.find_select[1]_reg
   -1.467 u_coder[1].u_planes.next_valid -> u_coder[1].u_planes.open[242]_reg

.. table:: Placed timing before and after

   ============ ======== ========== =========
   commit       WNS (ns) TNS (ns)   hold (ns)
   ============ ======== ========== =========
   2d6e37c      -2.48    -1,173     -0.45
   de6e559      -1.65    -1,063     -0.40
   ============ ======== ========== =========

Hold is the worst of the slow and fast corners with ideal clocks, before any hold repair. The target of
-0.43 ns is still missed by 1.22 ns. What remains lies in the coders: the MQ coder's bit counter into the
code register's adder, and the bit-plane unit's column finder and summary updates. Routing was not run.
