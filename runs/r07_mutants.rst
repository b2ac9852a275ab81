.. ===========================================================================
..  r07_mutants.rst   pin rules of the SRAM models and the mutant survivors
.. ===========================================================================

==========================
r07 Mutant Survivors
==========================

The run of r04 left four mutants that no run catches, three of 30 in the
draw over all modules and one of 20 in control logic. A rerun of commit
ddab45c gave the same figures and named them as below.

=====  =======  ==========================================================
No.    Draw     Change
=====  =======  ==========================================================
3      all      candidate_tracker.sv:545, '!bist_select' stuck at 1 in
                'fetch_read && !bist_select' (fetch_loaded)
9      all      clock_reset.sv:35, reset_n inverted in '!reset_n'
                (reset_active, the enable term of the three shell gates)
13     all      model_store.sv:113, bank_read[0] stuck at 1
103    control  model_store.sv:117, 'bist_enable & ~bist_write' stuck at
                1 in bank 3's bank_read
=====  =======  ==========================================================

Sign-off draws each mutant from its expression's text, so the draw stays
the same from run to run (``signoff help function``). Its mutant runs
simulate a flat netlist written by Yosys, with the macros' models, and its
bench rule (bench/inside) refuses a reference into ``dut`` or a ``bind`` in
the bench. Gatesim and the project's netlist BIST bench run the same
models. Checks that act on all of these therefore sit in the SRAM models, at
the macros' pins. ``tb/sram_macro_model.sv`` now holds three rules of
Uhuru-SME Specification.

==================================================  =========================
Rule at the macro's pins                            Specification
==================================================  =========================
a rising A_CLK needs the enable of the port that    6.3 Clock Gating: a gate
A_BIST_EN selects                                   opens for an access, and
                                                    at idle every gate is
                                                    closed
no A_CLK edge at a change of A_BIST_EN, nor one     7.2 Memory BIST: the
period after it                                     guard cycles of finding L2
A_MEN low while A_BIST_EN is 1                      7.2 Memory BIST: the
                                                    memory owner of finding L2
==================================================  =========================

Only known values are judged. The start state is no change of A_BIST_EN,
so a change at time 0 and a fall that follows no rise are not judged, and
the fall that ``rst_n`` causes during BIST comes between clk edges, as
section 6.2 Resets allows.

All 12 runs pass with the rules on the RTL, in Verilator from zeros, all
ones and a random start, in the simulator in four states, and on the synthesized
netlist in the simulator from X and from three random starts. The netlist BIST
bench of check-mbist also passes on that netlist, clean and with a model
fault, and the rules judged all 87,040 BIST clock edges and all 28 select
changes. Each rule was seen to fail in Verilator and in the simulator on the bist or idle
run: the model banks' group gates tied open in a copy of model_store.sv
(6.3), BIST enables raised with the select and a select dropped with the
last enable in copies of mbist.sv without its own assertions (7.2, after
and before), A_CLK forced high at idle, and A_MEN forced high during BIST
(7.2, owner). The broken copies were made in a scratch folder and not kept.

The figures below are from the command

    signoff run signoff/uhuru_sme.toml --only bench,coverage,mutants --out build/tbwork/signoff

===========================  ==========  ==========  =========
Figure                       Before      After       Bar
===========================  ==========  ==========  =========
lines covered                97.5%       97.5%       90%
branches covered             93.5%       93.5%       90%
mutants caught, all          27 of 30    27 of 30    26 of 30
mutants caught, control      19 of 20    19 of 20    14 of 20
testbench runs               12          12          12
RTL simulation, all runs     5.0 s       5.7 s       --
===========================  ==========  ==========  =========

The clock rule now catches mutant 18, a clock gate's test enable stuck at 1
at pyramid bank 7, which the rerun of ddab45c had set aside without proof
and replaced by mutant 32, and it is the first to catch mutant 11. The
counts stay the same, because no survivor reaches a macro pin.

Mutant 3 stays: a fetch happens only in a search, and BIST starts only with
the search idle while a start waits during BIST (finding L2), so no input
makes the changed term matter. Mutants 9, 13 and 103 stay: they keep a
shell gate or a read-capture gate open, which the rule "At idle every gate
is closed" of section 6.3 forbids, but they change no port and no macro pin.
A trial checker, bound into clock_gate with the
enables sampled at the root clock in idle windows, caught hand-made copies
of all three and passed all 12 runs on the RTL in the simulator. Sign-off refused it
(bench/inside), and a flat netlist has no clock_gate to bind to, so it is
not in the bench. The specification gives no rule for gates during reset,
where the RTL keeps its unit gates open on purpose, and none that a capture
register loads only after a read, so no such check was made.
