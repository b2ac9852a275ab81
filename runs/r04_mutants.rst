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

The survivors show where the testbench is thin: one entry of the cosine
table (not every direction difference reaches a reported score), the
bypass register's capture, one pair of the distinct-row check, ABORT taken
from bit 1 of any register write, and BIST logic that no fault-free memory
can show (a collar's mismatch, the model group's BIST clock enable, the
model banks' capture enables). Two more change only clock gating or a read
during BIST. The testbench is being extended with directed cases for the
first four and with SRAM models that can hold a stuck data bit, so that a
BIST run can show each group detecting a fault.
