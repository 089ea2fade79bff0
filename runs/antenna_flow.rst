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
