Runs
====

Each row is a run of ``make place`` on the full RTL with four coders, or an earlier form of it, at the slow
corner (setup) and the fast corner (hold) with ideal clocks and placement parasitics. Routing was not run,
so overflow and DRC count are not measured yet. Area is the standard-cell area after placement.

.. table:: Placed runs

   ====================== =============== ======== ========== ================ ========= ===== ============
   run                    stage reached   WNS (ns) TNS (ns)   hold (ns)        overflow  DRC   area (um2)
   ====================== =============== ======== ========== ================ ========= ===== ============
   place_case_analysis    detailed place  -17.02   -43,344    -0.47 (both)     not run   n/a   1,613,963
   place_scan_free        detailed place  -6.61    -4,398     -0.50 (both)     not run   n/a   1,610,672
   place_rtl_update       detailed place  -5.24    -3,301     -0.53 (both)     not run   n/a   1,610,871
   place_no_weak_buffer   detailed place  -2.48    -1,173     -0.17 fast       not run   n/a   1,649,836
   place_rate_registered  detailed place  -1.65    -1,063     -0.40 (both)     not run   n/a   1,638,401
   place_timing_driven    detailed place  -0.046   -0.07      -0.43 (both)     not run   n/a   1,620,785
   ====================== =============== ======== ========== ================ ========= ===== ============

The row place_rate_registered is commit de6e559. The row place_timing_driven is the flow of the commit that adds
``place_timing_driven.rst`` on the RTL of de6e559. The row place_no_weak_buffer is the flow of commit 2d6e37c
on the RTL of commit 5cee158. The earlier rows ran on the RTL and flow as they stood between commits c59150d
and 5cee158, before those changes were committed.

The records of the runs that decided something are in ``place_first.rst``, ``place_rate_registered.rst`` and
``place_timing_driven.rst``. The per-unit cell count and the
choice of ``NUM_CODERS`` are in ``cells.rst``.
