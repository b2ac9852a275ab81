.. ===========================================================================
..  r04_mutants.rst   first mutant and coverage run
.. ===========================================================================

==========================
r04 Mutants and Coverage
==========================

The first run of the coverage and mutant checks on commit f930f0a gave the
figures below.

===========================  ==========  =========
Figure                       Measured    Bar
===========================  ==========  =========
lines covered                97.3%       90%
branches covered             93.0%       90%
mutants caught, all          22 of 30    26 of 30
mutants caught, control      17 of 20    14 of 20
===========================  ==========  =========

The survivors showed where the testbench was thin: one entry of the cosine
table (not every direction difference reached a reported score), the
bypass register's capture, one pair of the distinct-row check, ABORT taken
from bit 1 of any register write, the test-mode bypass of the reset
synchronizer, and BIST logic that no fault-free memory can show (a collar's
mismatch, the model group's BIST clock enable).

New directed cases put all 128 cosine entries into one reported score in
every engine (cosine_table), clash each pair of points of an entry
(entry_rows) and write bit 1 of other registers during a search
(register_writes). The TAP checks now include the bypass capture, and a
reset with test_mode high is checked at the ports. Behavioural models of
the three SRAM macros can hold one data bit stuck, so two bist_faults runs
show each group detecting its faults with exactly the expected FAIL bits.
The run of commit d13b41c gave the figures below.

===========================  ==========  ==========  =========
Figure                       Before      After       Bar
===========================  ==========  ==========  =========
lines covered                97.3%       97.5%       90%
branches covered             93.0%       93.5%       90%
mutants caught, all          22 of 30    27 of 30    26 of 30
mutants caught, control      17 of 20    19 of 20    14 of 20
testbench runs               10          12          12
===========================  ==========  ==========  =========

Three survivors remain, none with an effect at the ports. The candidate
tracker's fetch is gated by the BIST select, but a fetch only happens in a
search, which never overlaps BIST. An inverted reset term in the shell's
clock gate enables only keeps gates open and costs clock power. The model
banks' read enables stuck at 1 make the capture flops load every cycle, but
the macro holds its output between reads, so the captured word is the same
whenever it is used.
