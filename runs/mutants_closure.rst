Mutants, clock gates, scan bypass and the column finder
=======================================================

The mutation check of the first full sign-off run caught 25 of 30 drawn mutants against a bar of 26. This
record covers the bench work that followed on the frozen RTL of 4889884: a check of the clock gates, a
check of the reset bypass in scan mode, an assertion of the column finder's right-neighbour rule, and the
argument for each mutant that still survives. No file under ``rtl/`` changed.

Before
------

``signoff run signoff/ebcot.toml --only lock,design,bench,mutants`` at commit 884c6f1 (755 s on three
cores)::

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 3 set aside)
   note: survivor 4 (all): rtl/ebcot_hull.sv:524: '|release_event' inverted, in the logic of u_hull.clock_request
   note: survivor 16 (all): rtl/ebcot.sv:80: hull_enable is never reset
   note: survivor 26 (all): rtl/ebcot_coder_mq.sv:606: 'h_kind == 2'd2' stuck at 1, in the logic of u_coder[2].u_mq.flush_step
   note: survivor 30 (all): rtl/ebcot_coder_distortion.sv:43: bit 0 of a constant inverted in 'exponent < 8'sd0', ...
   note: survivor 34 (all): rtl/ebcot_coder_planes.sv:357: u_coder[3].u_planes.r_token inverted in 'r_valid <= 1'b0;', ...
   note: survivor 95 (control): rtl/ebcot_merge.sv:221: 'write_remaining == 3'd1' inverted in 'if (data_phase) begin', ...

The control draw passed with 19 of 20.

Clock gates (survivors 4 and 16)
--------------------------------

Both mutants change only when the hull's gated clock has edges. Mutant 4 keeps the hull's clock running
whenever no bank release is waiting, and mutant 16 lets the hull's enable follow its request during a core
reset, which shuts the gate there. No port shows either. The design specification now states when each
unit's clock runs (section Clocks, resets and modes): the coders' gates stall a coder that cannot hand on its
output, the other units run only with work, and every gate of a domain is open during its reset.

A monitor (``tb/ebcot_clock_monitor.sv``) is bound to the kit's clock gate cell ``sg13g2_slgcp_1``, so it
finds each unit's gate by instance name in the RTL, in the flattened design that the mutation check builds,
and in netlists with gate clones. With ``+gates=1`` the bench checks that every core gate clocks at each
``clk_core`` edge of a core reset and the ring gate at each ``ring_clk`` edge of a ring reset, and that the
loader, hull, rate search, merge and ring clocks have no edge for 64 cycles once all output is taken, every
coder is disabled and the crossing bound has passed. The bench fails if a unit's gate never reports.

The sign-off does not let the bench itself bind into the design. A trial with the bind in
``tb/ebcot_tb.sv`` gave::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/ebcot_tb.sv:105 bind sg13g2_slgcp_1

The monitor therefore runs in an ``[[extra_bench]]`` of ``signoff/ebcot.toml`` with two runs,
``+test=directed +gates=1`` and ``+test=special +gates=1``, which the mutation and coverage checks count and
a release does not.

Seen to fail: on copies of the RTL with each mutant written by hand, every one of the twelve runs failed
with ``+gates=1``, for example::

   mutant 4:  BENCH FAIL test=directed time=396241.076 ns: the hull clock ran in the 64 cycles after the block fell quiet, last at 396236.728 ns
   mutant 16: BENCH FAIL test=directed time=16.532 ns: the hull clock did not run at the clk_core edge of 12.184 ns during a core reset

The mutation check then caught both in ``ebcot_tb.test=special,gates=1``.

Survivor 95
-----------

The mutant lets the merge grant the next segment in the cycle after a segment's last word, instead of
resting one cycle. The pops of the staging buffer reach its counts at the same edge, so the next segment is
formed from current counts and only the cycle in which segments are written moves. On a copy of the RTL
with the change all twelve runs pass, each tier-2 word compared with the model. The workload figures are
identical (0.8212 decisions per cycle, 179,183 cycles) and the run of ``backpressure`` ends at another time
(542 ring words out instead of 564). The interface specification fixes the words of each code-block and
their order, and leaves free the cycle of each tier-2 word, the segment lengths of one to four words and
the interleaving of code-blocks, so no check from the specification can see it. It stays a survivor with
this argument in ``signoff/pending``.

Survivors 26, 30 and 34
-----------------------

These change no port in any cycle, by reading of the lines named:

- 26 lets ``flush_step`` count while other kinds of entry head the queue. It is read only while a flush
  heads the queue, and the pop of every earlier head clears it.
- 30 compares the exponent with a one-bit signed constant, which is -1. An exponent of -1 shifts the whole
  10-bit mantissa out, so the packed value is 0 as before.
- 34 inverts ``r_token`` when a rewind clears ``r_valid``. ``r_token`` is read only beside ``r_valid``,
  ``p_valid`` or ``c_valid``, which the rewind clears, and is loaded again with the next column.

The check's proof did not finish within its time for any of the three, so they remain survivors.

Scan bypass
-----------

The special run's scan-mode reset check passed on an RTL copy whose reset synchronizers had lost their
scan bypass (``assign rst_n_out = released;``): the outputs it read take their reset values without a
clock edge, and ``wv_ready`` waits for a crossing. The interface specification now says that with
``scan_mode`` at 1 a domain leaves reset at the first edge after its pin rises, so an empty node raises
``ring_in_ready`` at the first ``ring_clk`` edge instead of the third, and the bench checks that edge. The
same copy now fails::

   BENCH FAIL test=special time=373.670 ns: in scan mode ring_in_ready=0 after the first ring_clk edge that followed the release of ring_rst_n, expected 1

The scan shift simulation (``scripts/scan_shift.sh``) tied both resets high. It now holds them low for
four edges and releases them between two clock edges before each of two rounds, and each round must shift
from the first edge after the release. On the netlist of the final database of 508dd36 both rounds pass on
all nine chains. On a copy of that netlist with ``scan_mode`` tied to 0 at the three reset multiplexer
pins every chain fails both rounds::

   round 0 chain 0 length 1706 measured -1 mismatches 274 of 2251
   ...
   SHIFT FAIL 18 of 18 chain rounds

The previous testbench also fails on that copy (``SHIFT FAIL 9 of 9 chains``): without the bypass the
synchronizers' own flip-flops shift the pattern and drive the internal resets with it. The change makes the
release in scan mode part of the test instead of leaving it to the pattern.

Both faults are also ``[[fault]]`` entries of the sign-off (``tests/faults``). ``signoff run --only faults``
caught both: ``no_scan_bypass`` by ``test=special`` with the line above, ``column_bubble`` (below) by the
coder unit bench.

Column finder
-------------

A coded column takes its right neighbour's significance from the column one stage behind it
(``c_right_ok``) and nowhere else, so a significant right neighbour must follow it directly. The column
check (``tb/ebcot_column_check.sv``) keeps the significance of the code-block from the coded columns, and
fails when a column that codes a decision has a significant right neighbour that is not the column behind
it. It is bound into ``ebcot_coder_planes`` by the coder unit bench, which requires it, and by the extra
bench, where the flat design of the mutation check has no coder to bind to.

The coder unit bench, three cases each coded with and without stalls, checked 100,964 coded columns, 52,638
of them with a significant right neighbour, and passed. The twelve top-level runs with the extra bench's
files checked 19,162 to 185,940 columns each and passed.

Seen to fail: a copy of the unit bench that forces ``u_planes.r_valid`` low for one cycle every 2,000 edges
stopped at the first bubble::

   %Error: ebcot_column_check.sv:35: Assertion failed in ebcot_coder_tb.dut.u_planes.u_column_check: column check
   ebcot_coder_tb.dut.u_planes.u_column_check: column 6 of stripe 0 codes with its right neighbour taken as
   insignificant, which holds significance 1111

After
-----

``signoff run signoff/ebcot.toml --only lock,design,bench,mutants,coverage`` at commit 5f032c5, as CI runs
it, passed every check (mutants 517 s on three cores), and ``--only gatesim`` at fae52ff, with the
synthesized and final netlists of 508dd36 copied into the build folder, passed 24 of 24 items, each run
from three random starts and from all ones::

   PASS  bench        16 of 16 items passed
   PASS  coverage     7 of 7 items passed
   PASS  mutants      2 of 2 items passed, 517 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 316 s

.. table:: Function checks before and after

   =================================== ============ ============ ===================================
   figure                              884c6f1      5f032c5      note
   =================================== ============ ============ ===================================
   all, caught of 30 (bar 26)          25           27           4 and 16 caught by the extra bench
   control, caught of 20 (bar 14)      19           19           95 survives
   all, design's own bench alone       25           25           what a release counts (83.3%)
   bench runs on the RTL               12 of 12     12 of 12
   extra bench runs on the RTL         none         2 of 2       counted by mutants and coverage
   coverage, lines and branches        99.5%, 99.5% 99.5%, 99.5%
   gate-level items                    17 of 24 *   24 of 24     fae52ff
   =================================== ============ ============ ===================================

The gate-level figure before (*) is that of the first full sign-off run, whose bench error was fixed in
40947a4. The twelve bench runs took 6.4 to 6.6 s before and 6.2 to 7.6 s after, run one after another on one
core, so the bench's own time did not change measurably. The extra bench's two runs take 0.7 s more in each
mutant and in coverage.

With nothing failing under it, the check asked for the row ``ebcot:mutants:all`` to be removed. The
release figure stays in ``signoff/pending`` under ``mutants_release`` until a port-level check can see the
hull's gating, or the check proves 26, 30 and 34 equivalent.

Not done or not checked
-----------------------

- The clock gate and column checks do not run on netlists. The gate-level simulation runs the bench alone,
  which may not bind.
- The coders' own gates are checked only during a reset. An idle coder keeps its clock running, as the
  design intends, which costs power that a gate on idle could save.
- The quiet check runs at the end of each run only, not in pauses inside a run.
