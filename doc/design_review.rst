============================
Beverley-EBCOT design review
============================

The plan was reviewed against the requirements before design work began, on the
requirements and the plan alone. The review worked concrete cases through the
plan in ordinary operation, at limits, errors and mode changes, and against the
budgets, and it reported only faults that it could show with a failing case.
Each finding was checked against the plan and the kit's files, and the plan was
fixed. Bench runs are named by their ``+test`` argument, and their results are
recorded in ``runs/``.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A column whose row 0 becomes significant in significance propagation,
       with rows 1 to 3 already significant, has nothing to code in cleanup
       and is skipped. With visited flags cleared only in visited columns,
       row 0 is still marked visited in the next plane and its refinement
       decision is lost.
     - The visited flag is stored as the parity of the plane that set it, so
       it expires with its plane whether or not the column is visited.
     - ``workload`` (coded bytes compared bit for bit with the model) and
       ``hazards`` (a directed code-block with this column pattern)
   * - R2
     - serious
     - One budget register crosses from the ring. When group g+1 completes
       soon after group g, a budget written for g+1 lands during the
       bisection of g, or a late write leaves g+1 with the budget of g, so a
       group is truncated against the wrong budget.
     - The budget is latched when a group's first beat is accepted, and
       status reports each group's number and the budget it used. Enables
       are sampled only when the loader chooses a coder.
     - ``budgets`` (a different budget for each group, budget and enables
       rewritten in every phase of a group, each group's total checked
       against its own budget)
   * - R3
     - serious
     - Pruning packed the hull points into consecutive words, so their pass
       numbers were lost, and tag, passes, length and bit-plane (42 bits) did
       not fit one 32-bit truncation record.
     - Each pass stays at the word of its pass number, and a slope of 0 marks
       a pass off the hull. The truncation record is two words, with
       ``tr_last`` on the second.
     - Each truncation record compared with the model in ``workload``,
       ``budgets`` and ``ring`` (the special case), and the model's decoding of each
       truncated code-block
   * - R4
     - serious
     - A wavelet source that paces its beats at the average sample rate takes
       4,710 cycles to load a code-block while the coder waits, and the chip
       rate falls to about 20 M samples/s. Content with 13 coded planes gives
       about 23.3 M samples/s.
     - The interface requires each code-block as one burst. The chip rate is
       claimed for up to 12 coded planes, and the plan derives it.
     - ``workload`` (``FIGURE mq_decisions_per_cycle``), ``paced`` and
       ``planes13``, each with its figure recorded
   * - R5
     - serious
     - Choosing ``NUM_CODERS`` by cell count alone picks three coders once a
       coder exceeds about 7,150 cells (276 M decisions/s, short of
       25 M samples/s), or five below about 5,550 cells, whose fifth sample
       buffer fits no macro row.
     - ``NUM_CODERS`` is the value nearest 31,000 cells among those that meet
       25 M samples/s and fit the floorplan, so four is expected. If four
       coders are far from 31,000 cells, the planned size is corrected.
     - The per-unit cell table of the first synthesis, with the chip rate
       computed from the ``workload`` figures
   * - R6
     - minor
     - The plan gave 5.2 ns access for every SRAM and 0.15 ns setup. The
       512x32 macros take 6.4 ns (single port) and 6.6 ns (two port) at the
       slow corner and the scan flip-flop's setup is about 0.35 ns, which
       leaves about 1.2 ns after a hull bank or merge FIFO read.
     - Access time and margin per macro in the plan, a register straight
       after each read port, and each macro's clock pin on the same leaf as
       its read registers.
     - Every stage's report writes the worst slow-corner path through the
       read pins of each hull bank and of the merge FIFO
       (``sram_reads.txt``). On the final database of the first full
       sign-off run (extracted parasitics) they have 1.24 ns and 1.32 ns
       (hull banks) and 1.14 ns (merge FIFO) of slack
       (``runs/signoff_first.rst``). Each macro's clock pin shares a clock
       gate clone with its read registers but not a leaf buffer.
   * - R7
     - serious
     - An all-zero code-block has no passes, so its coder wrote no record,
       its group never counted eight finished code-blocks, the bank was never
       freed and ``wv_ready`` stayed low for good.
     - Every code-block ends with an end record carrying its pass count, zero
       included, and the hull counts end records. A code-block with no passes
       gets a zero truncation record and no tier-2 words.
     - ``ring`` on the special case (an all-zero code-block inside a group, a
       group of only all-zero code-blocks, a 43-pass code-block)
   * - R8
     - serious
     - With ``t2_ready`` low for 10,000 cycles the merge FIFO fills in about
       5,000 cycles, the FIFO between the A and C stages fills, and the A
       loop, which had no hold, loses decisions. A pass record refused by a
       busy hull bank had the same effect.
     - The whole coder stops through its own clock gate when its credits are
       used up or a pass record is refused. The gate's enable comes from a
       register.
     - ``backpressure`` (``t2_ready`` and ``tr_ready`` low for 20,000 cycles
       and then random, output compared with the model)
   * - R9
     - serious
     - After ``rst_n`` alone the core's configuration returned to its reset
       values while the ring still read back the old ones, and nothing sent
       them again. A ``ring_rst_n`` falling just before the core took a word
       cleared the holding register in the middle of the transfer.
     - The holding registers of the crossing have no reset. Configuration and
       status cross continuously, so both are sent again after either reset,
       and ``wv_ready`` stays low until the core holds a configuration. The
       minimum reset lengths cover the handshakes.
     - ``reset_core``, ``reset_ring`` and ``reset_both`` (each reset alone and
       both together, at minimum length, from a random start state, in every
       cycle of a transfer between the clocks, with an access in the first
       cycle after each reset)
   * - R10
     - minor
     - When a full merge FIFO is released, the output stage reads address k
       while the merge writes address k in the same cycle, and the two-port
       macro returns undefined data.
     - The merge writes only when the FIFO had room at the start of the
       cycle. Each two-port wrapper asserts that no address is read and
       written in one cycle.
     - ``backpressure``, which fills and releases the merge FIFO, with the
       wrapper's assertion active in all runs

Every bench run named above also runs on the synthesized netlist and on the
final netlist of the layout, from three random starts and from all ones
(``gatesim`` of the sign-off). In the first full sign-off run seven runs
failed on the final netlist only, because the bench compared ``scan_out[8]``,
which ends the scan chain on ``ring_clk``, between ``clk_core`` edges; with
that bench error fixed all 24 pass on the same netlist
(``runs/signoff_first.rst``).

The review also checked the following and found them within budget, as
estimates from reading and not from runs: the four coder tiles in the outline
at 52%, the pin counts on each edge and on the ECO's north edge, the MQ
interval loop at about 5.5 ns and the stripe-column loop at about 6.5 ns with
scan flip-flops, a clock insertion of about 2.3 ns with the planned trunk, the
ring and ECO port budgets, the IR drop of the planned grid, scan shift and the
ECO's disturbance limit.

A second reading of the fixed plan worked the same kinds of cases through the
fixes and found five more. Each fix is part of the design.

.. list-table:: Cases of the second reading
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - A coder stops while its end record is offered to the hull bank.
       Because the gate's enable is registered, the grant arrives after the
       coder's clock has stopped, the record stays offered, and the hull
       counts the end record twice and closes the group early. A credit
       returned while the clock is off is lost in the same way.
     - The pass record output register and the credit counter run on the
       coder's free-running clock, so each transfer is seen once. In the
       built coder the end record is never offered while the gate is shut,
       because the coder leaves its busy state when it pushes the end record.
       The case is reached instead by pass records, which a gated register
       would deliver twice.
     - Coder unit bench (``tests/coder/run.sh``) with records refused and
       credits returned in every phase of the gate's enable, and
       ``tests/coder/fault.sh``, which shows the bench failing on copies with
       the record register or the credit counter on the gated clock
   * - C2
     - serious
     - An output stage whose ready input first passes through a register
       learns of a transfer one cycle late. It then offers the same word
       again or leaves every other cycle empty.
     - ``t2_ready`` and ``tr_ready`` drive the load enable of the output
       register directly, and ``ring_out_ready`` does the same on the ring.
     - ``backpressure`` (random ready, every word compared with the model)
       and ``ring``
   * - C3
     - serious
     - At a pass change the first columns of the new pass read their flags
       while the last flag writes of the previous pass are still in flight.
       After a short pass that ends near those columns, the new pass codes
       from stale significance.
     - At a pass change the coder holds its flag reads until all earlier
       flag writes are done.
     - ``hazards`` (directed code-blocks with short passes) and ``workload``
   * - C4
     - serious
     - The ring had no ready and no first-word marker. Words arriving during
       a ring reset were lost, and the node then took a data word for a
       header, so messages lost their alignment and a wrong register could be
       written.
     - ``ring_in_ready`` is low in reset and for two edges after it, ring
       words carry a first marker in both directions, and a broken message is
       forwarded unchanged and writes nothing.
     - ``ring`` and ``reset_ring``
   * - C5
     - serious
     - The row above the next stripe came from a line register refreshed as
       columns were visited. A column skipped in the last pass over a stripe
       kept the entry of the stripe before, and the next stripe formed its
       contexts from an out-of-date row.
     - The significance and sign of each stripe's bottom and top rows are
       held in registers and updated when a sample becomes significant.
     - ``hazards`` (directed code-blocks with significance on stripe edges)
       and ``workload``

Review of the release 1.2 plan
------------------------------

The plan of release 1.2, spare cells in the base and revision A1 as a
metal-only fix on them (design plan, section Revision A1), was read across
operation, resets and modes and against the budgets, on the records of release
1.1 and the kit's Liberty and LEF. Each finding was checked against the records
and the plan was fixed.

.. list-table:: Findings on the release 1.2 plan
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - Spare flip-flops with their clock pins off the tree must be wired to
       a leaf in A1. A leaf ``sg13g2_buf_4`` slows by about 1.3 ps per fF at
       the slow corner, and a spare 100 um away adds about 17 fF, so every
       other sink of that leaf moves by about 21 ps, past the 20 ps rule. A
       full leaf (fanout 8) takes none, and nothing can be resized in metal.
     - Spare flip-flops are clocked in A0 on a free-running clock of their
       island (``clk_core`` through an always-enabled spare clock gate, or
       ``ring_clk``) and balanced by the tree builder. A1 edits no clock
       net, and a new register of a gated unit takes a spare MUX2 as its
       load enable.
     - ``scripts/spares.tcl`` (each spare flip-flop's clock traced to its
       port), ``scripts/clock_tree.tcl`` on A0 with the spares as sinks,
       the ``frozen`` clock-tree check of ``ebcot_a1`` and
       ``scripts/a1_clock_tree.tcl`` (every ``clk_core`` sink of A1 within
       20 ps of A0's)
   * - M2
     - serious
     - A new register stitched into the nearest chain can put the ring's
       copy of TRUNCATED on a ``clk_core`` chain. In shift the hop then gets
       a hold check near -0.5 ns at the fast corner, and any new hop loses
       the flow's hold repair against 0.08 ns of margin.
     - Spare flip-flops are stitched in A0 into a chain of their own clock,
       so A1 re-stitches nothing.
     - ``scripts/spares.tcl`` (each spare flip-flop on a chain of its own
       clock), ``scripts/scan_shift.sh`` through all nine chains of A0 and
       A1, and shift-mode hold in the sign-off of both
   * - M3
     - serious
     - Giving every new register its unit's reset gives the new held status
       bit a reset. Holding registers of the crossing have none: with one,
       ``equiv`` and ``rtl`` fail on resets, or, if the RTL follows, a core
       reset during a transfer tears the STATUS word.
     - The reset follows each register's kind: the rate flags take the core
       reset, the held bit none and the ring's copy the ring reset.
     - ``equiv`` and ``rtl`` of ``ebcot_a1``, and the bench runs
       ``reset_core``, ``reset_ring`` and ``reset_both`` on A1
   * - M4
     - serious
     - The ECO method reroutes every touched net whole, but Metal5 and Via4
       are frozen and carry 1.40 m of the 12.6 m of signal wire. A net with
       Metal5 pieces cannot be rebuilt, and a branch beyond a held Metal5
       piece meets the antenna ratio with no diode and no higher layer.
     - A1 keeps the existing wiring of every touched net and adds only
       branches, taps a net only where it is wired from its driver on
       Metal1 to Metal4, and each island holds two spare antenna diodes.
     - The A1 stage's record of touched nets with their layers and taps
       (``runs/a1_patch.rst``), and the ``frozen`` layers and antenna checks
       of ``ebcot_a1``
   * - M5
     - serious
     - TRUNCATED written as "t* > 0" needs a 16-input OR, about 15 two-input
       gates from three or four islands 200 um apart, 16 touched threshold
       nets and about 0.15 ns more on the bisection's paths.
     - A1's RTL is written for the spares and checked against an island's
       contents before it is frozen: a sticky flag set by the bisection's own
       decision that a step's total exceeds the budget, copied at the
       search's end.
     - The A1 patch record (cells, spares used and their distances) and the
       timing of the changed paths (``runs/a1_patch.rst``)

The same reading found sound that ``frozen`` compares the base layers by cell
type and place, so that spares may be renamed to the synthesized names, that
the second design description's define reaches the bench, the extra bench and
the mutation check, that A1's checks fit into the existing ring, budget and
reset runs within twelve, that the spares with diodes come to about 22,000 to
25,000 um2, and that ``ebcot_a1`` needs its rows in ``runs/signoff.csv`` before
its record check.


Review of the length and loader mends
-------------------------------------

The two mends after release 1.2, marker bits that keep an included length off
a final 0xFF byte and the loader's own copy of ENABLE and BUDGET, were read in
the same way against the plan, the interface and the RTL, with the model and
the bench. The reading compared a bit-level copy of the coder's marker writes
and the hull's walk with the model's lengths over 200,000 random pass layouts
with random leftover bits in the marker words, and dumped every pruned hull
bank in the bench's runs against the model's hull. Neither showed a mismatch.

.. list-table:: Findings on the mends
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - minor
     - The core's BUDGET changes at one edge and a first beat is offered two
       edges later, with a coder idle and enabled and the bank free.
       ``wv_ready`` stays low for two cycles, a case that the interface's
       list of reasons before beat 0 did not hold.
     - The interface lists it: up to two cycles after the core takes a
       changed ENABLE or BUDGET. The loader needs those cycles to keep its
       copy steady around a first beat.
     - ``enables`` and ``budgets``
   * - L2
     - minor
     - Eight 43-pass code-blocks with every pass on the hull need about 1,600
       cycles a slot for the marker walk and pruning, not 1,200, because
       each hull point takes eight cycles to write.
     - The plan's estimate is about 19,000 cycles from the last end record
       to the first truncation word, well below the 37,000 cycles that the
       coders spend on a group of 12-plane code-blocks.
     - Design plan, Rate search
   * - L3
     - minor
     - The cases cut lengths only with marker bits at offset 4 in words 43
       to 48, so a walk that dropped the bits carried from a later pass was
       not caught.
     - The directed case adds groups whose budget selects a pass cut by a
       bit at an offset below 4, and one cut by a bit in word 53.
     - ``directed``

A walk that reads every marker bit of a pass, including those that an
earlier code-block left in the bank, still passes all runs, because no case
holds a leftover bit where the new code-block writes none. It is listed in the
README's open items.
