.. ===========================================================================
..  r06_signoff.rst   whole sign-off run and own checks on the routed design
.. ===========================================================================

=================================
r06 Sign-off of the Routed Design
=================================

The routed design of r05 was rebuilt from its stamps (the final DEF came
out byte for byte the same) and the whole sign-off was run on it with
--record, with DRC on the kit's main deck. The project's own checks ran on
the same final views (make check-own).

The run ended in SIGNOFF PASS, with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable (the last because this run wrote
signoff.csv). Its closing lines were::

   PASS  lvs          12 of 12 items passed, 2375 s
   PASS  drc          3 of 3 items passed, 3106 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS uhuru_sme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 52 minutes in the working build of commit b7be37e. It is not
the clean-checkout run that the exit criteria ask for, which is still to be
made.

Every mode met setup and hold at every corner. Hold at the fast corner is
the thin figure: the worst path ends at model bank 1's A_DIN[25], and
several other SRAM data inputs lie within 0.01 ns. The flow's own
extraction read hold 0.02 ns better, so the ECO stage should read
sign-off's parasitics and aim at about 0.05 ns. Nothing here is negative,
so no ECO was run.

==============================  ==============  ============================
Figure                          Limit           Measured
==============================  ==============  ============================
setup slack, func, slow         not negative    +0.350 ns
hold slack, func, fast          not negative    +0.001 ns
IR drop, VDD / VSS, workload    at most 1.6%    0.39% / 0.45%
insertion delay, slow / typ /   at most 3.0 ns  2.645 / 1.665 / 1.106 ns
fast
clock latency and skew          --              2.441 ns, skew 0.229 ns
flops behind a clock gate       at least 95%    98.79%
idle / ROI load, cell power     15% / 35%       1.1% / 5.1% of 29.41 mW
unused SRAM accesses            none            none of 206,868 at full load
drop at 1.25 x full load        at most 2%      0.58% VDD, 0.66% VSS
tap currents at full load       --              10.6 to 14.8 mA a tap
utilization                     53% +- 2        53.53%
==============================  ==============  ============================

The power figures come from the testbench's workload, idle and ROI-load
runs on the final netlist with extracted parasitics at the typical corner:
75.2 mW at full load (29.4 mW of standard cells, 45.8 mW of SRAMs), 0.34 mW
at idle and 2.31 mW during ROI load. The SRAM figures rest on the kit's
typical Liberty views alone and are estimates. They lie well below the
datasheet budget of about 100 mW in the specification, so the IR figures
scaled from them carry the same caveat.

The scan shift passed on all eight chains, the four-state run left no
control output unknown after reset, and BIST from the TAP on the final
netlist passed with fault-free macros and set exactly the expected FAIL bit
for one stuck bit in a pyramid, a model and a candidate bank.
