Antenna diodes at the SRAM pins
===============================

The layout of d8e9fbc passed sign-off on all three levels, but its GDS broke the kit's antenna rule on one
net when checked with the metal and gates inside the macros: ``u_coder[2].u_samples.u_macro/A_ADDR[1]``
(net ``net39445``) at a ratio of 229 on Metal3 against 200. ``check_antennas`` does not see inside the
macros, and the kit's antenna deck counts a driver that only a higher metal joins. The same build also let a
lost reset of the merge's ``capture_valid`` pass every bench run. This run adds the diodes and the strict
check (a54bf8a) and the bench phase (6fd1f76), and rebuilds every level from an empty build folder.

Diodes
------

The global-route stage placed a diode beside each of 990 pins: every SRAM input that a logic cell drives
and every gate input that an SRAM output drives. The later stages found few pins left without one::

   macro_antenna: 990 pins at the SRAMs, 990 without a diode beside them
   hold_macro_antenna: 990 pins at the SRAMs, 21 without a diode beside them
   closure_macro_antenna: 990 pins at the SRAMs, 0 without a diode beside them
   recover_macro_antenna: 990 pins at the SRAMs, 0 without a diode beside them

On the clock-tree stage's database, legalization put 802 of the first 990 diodes within 10 um of their
pin, 952 within 15 um, 989 within 30 um and all within 35 um, measured in a trial session that wrote no database. The 1,858 tied SRAM inputs hang on tie nets of up to eight
SRAM inputs each and got no diode.

Lost reset of capture_valid
---------------------------

In a copy of the RTL with the mutant, a probe showed that 3 of about 97 core resets in the reset runs fell
on a cycle in which the merge had just captured a coder's word. The held bit then staged a stale word at the
first edge after the release, but each time the next reset came before that coder sent more words and
cleared it. The ``reset_core`` run now places 97 short core resets at successive cycles after a tier-2
word, and each waits until every coder has sent a tier-2 word. On the mutant copy the run fails::

   BENCH FAIL test=reset_core time=250065.664 ns: tier-2 word 00000000 with tag 0000 belongs to no loaded block with bytes outstanding

In a probe copy of the RTL, 4 of the phase's 97 resets hit a captured word at the default seed, and 6 to 13
at seeds 11 to 19, on each of which the mutant failed. The bench's twelve runs took 24 to 27 s of
simulation together, against 14 to 22 s before.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran at b75e581 (flow of a54bf8a) from an empty build folder at the
default thread counts. The base took 4 h 1 min from the empty folder to its GDS, the recovery stage's route
alone about 50 minutes. The base's run read::

   PASS  drc          3 of 3 items passed, 9072 s
   FAIL  goals        5 of 8 items passed, 0 s
   SIGNOFF FAIL ebcot (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record

The goals that failed are the standard-cell area, 1,711,041 um2 against 1,710,000, and the mean
``clk_core`` arrival at the port registers, 2.3561 ns against 2.353 ns. Both had pending rows, but the
arrival's row named ``clock_latency_ns`` where the item is ``clock_latency_ns/max``, so the check failed on
the row as well; the row is named correctly since. Setup was +0.387 ns at the slow corner and power 107.51 mW.
The base's own checks passed except the spares' check, on 1,681,134 um2 of other cells against 1,680,000.
The clock tree spread over 0.527 ns at the slow corner and 0.263 ns at the fast one.

The ECO level read ``SIGNOFF PASS ebcot_eco: 30 passed``; its own checks passed except the spares' check,
on 1,685,353 um2 of other cells. A1's sign-off had run for two hours and not ended when this record was
written, so ``runs/signoff.csv`` holds this run's rows for the base and the ECO level and the area recovery
run's for A1.

The strict antenna check passed on all three GDS files, with no gate over 220 and the same four gates from
200.3 to 200.5: two of ``u_hull.bank_data[52]_reg`` at 200.5 on Metal2 and two of ``_121180_``
(``sg13g2_mux2_1``, on ``start_tag[9]``'s fan-out) at 200.3 on Metal3, none on an SRAM net. Each run took
38 to 46 minutes and up to 4.5 GB. A continuous-integration trial of a54bf8a passed all ten steps.
