.. ===========================================================================
..  r08_handoff.rst   checked hand-off views of the routed block
.. ===========================================================================

==============================
r08 Hand-off Views and Checks
==============================

The hand-off views of the routed design were rebuilt and each was given a
check of its own (make handoff). A check that fails stops make handoff
before the manifest is written. The run was made twice on two layouts,
because the layout was rebuilt during the session:

* Layout A, the final DEF of checksum 9fe5adc3 that the sign-off timing run
  in build/signoff/timing0 read, in the working tree on top of ddab45c.
  Every check passed and the manifest was written.
* Layout B, the final DEF of checksum b10a96df that a later make final
  wrote, in the working tree on top of 10b41a0. Every check of the views
  passed, and make handoff then stopped at the power figures (section 3).

The power and IR inputs came from one run of make check-power check-ir on
layout A, which passed with the figures of r06 (75.235 mW at full load,
29.411 mW of standard cells).

The timing models as the layout tool writes them were wrong on the two
reset inputs. rst_n and trst_n are bounded by set_max_delay
-ignore_clock_latency, and the model turned each bound into a setup check
against its clock that counts the capture clock's latency. The first
comparison with the flat block (layout A) showed this::

   slow       623  -1896.0 ps  rst_n rise setup     3.887     1.991
   typ        623  -1144.4 ps  rst_n rise setup     2.372     1.227
   fast       623   -749.4 ps  rst_n fall setup     1.484     0.735

The model session now measures each bounded input at ideal slews and sets
its setup tables to that figure, keeping their change with the pin's own
slew and dropping the change with the clock's. Every other arc is left as
written.

The models were written from the functional constraints without case
analysis, as before, so test_mode, scan_en and the BIST select stay free
and the arcs include the scan and BIST paths. The mbist mode differs from
func only in the case analysis of the BIST select, so its paths are
covered. The shift mode's paths are inside the arcs as well, but its
40 ns clock and port budgets are not, so a top that times scan shift must
apply the shift constraints itself. The comparison ran with the func
constraints only. The mbist and shift constraints were not compared.

1 Checks
========

The checks and their figures on both layouts are given below.

=====================  ===============================  ==================  ==================
Check                  Rule                             Layout A            Layout B
=====================  ===============================  ==================  ==================
timing models          each port edge within 20 ps or   623 figures a       623 figures a
                       2%: setup, hold, clock to        corner, largest     corner, largest
                       output                           -9.3 / -7.6 /       -10.8 / -8.9 /
                                                        -6.8 ps (slow /     -7.9 ps
                                                        typ / fast)
abstract               size, pins, layers, shapes and   pass, 159 signal    pass, same pins
                       sides as the final DEF, 10       pins (west 67,
                       TopMetal2 taps, Metal1 to        east 67, south 25)
                       TopMetal1 blocked
antenna areas          gate area on every input,        159 pins equal      159 pins equal
                       diffusion area on every output,
                       equal to the netlist's cells
Liberty                pins as the netlist, clock to    152 arcs in order   152 arcs in order
                       output slower from fast to
                       typical to slow
netlist                equal to the flow's final        47,454 alike, 29    48,207 alike, 34
                       netlist but for cells without    antenna diodes      antenna diodes
                       outputs
parasitics             every net in each SPEF           48,387 of 48,387    49,140 of 49,140
equivalence            against the RTL, scan_en at 0,   equivalent          equivalent
                       scan outputs taken off
power figures          as the power check, estimates    full load 75.235    not run, figures
                       marked, bound at the datasheet   mW, bound 129.053   of layout A
                       figures                          mW
drop and taps          10 taps at the LEF's pins,       15.01 mV VDD,       not run
                       drop at 1.25 times the bound at  16.89 mV VSS
                       most 24 mV
=====================  ===============================  ==================  ==================

The netlist of the hand-off is now written from the final DEF, as sign-off's
timing netlist is, and it holds the antenna diodes (sg13g2_antennanp on
s_axis_tdata inputs) that the flow's final netlist lacks. On layout A the
same script found it equal to sign-off's timing netlist (47,483 instances
alike, no pin difference). That comparison is not part of make handoff,
because a sign-off run empties its folder.

The SRAM power rests on the kit's typical Liberty alone, so the power view
gives beside it a bound with the SRAMs at the datasheet figures of the
specification (99.642 mW at full load). The drop and tap currents at 1.25
times the bound are the measured ones times the ratio of SRAM power (2.174).
No node or tap can exceed that, because the grid is linear and every load
current is positive. The bound raises the largest tap current at 1.25 times
full load from 18.5 mA to 40.1 mA. Every figure that contains SRAM power is
marked as an estimate. The idle and ROI-load windows have no bound, because
the specification gives datasheet figures for full load only.

2 Failures Seen
===============

Each check was run once on a damaged view and failed with a plain message:

* Timing models: the models as written, before the fix above, failed at
  every corner on rst_n (both edges) and trst_n, nine lines such as
  ``FAIL typ: rst_n rise setup differs by -1144.4 ps``.
* Abstract: a copy of the LEF with one input's gate area removed, one east
  pin moved by 2 um and a TopMetal2 obstruction failed five times (pin
  differs from the DEF, obstruction on TopMetal2, no ANTENNAGATEAREA).
* Netlist and parasitics: a netlist with two inputs of one gate swapped and
  a typical SPEF without the net u_ingest.abort failed on both pins and the
  missing net. The equivalence check of that netlist's functional copy
  ended NOT-EQUIVALENT (exit 1), with a difference at m_axis_tdata[4].
* Power and taps: a power.csv with the full-load SRAM figure marked measured
  and an idle figure changed, and a taps.csv without one VSS tap, failed
  six times.
* make handoff stopped, and took the manifest away, when taps.csv was
  damaged in place after a passing run.

The netlist check also caught a real mix-up. A run that started while the
layout was being rebuilt wrote the netlist from the old DEF and compared it
with the new final netlist, and failed with 10,926 differences.

3 Not Run
=========

The power and IR checks were not run again on layout B, so make handoff on
layout B ends with::

   power and IR figures are of another layout: run make check-power check-ir

The hand-off's parasitics come from the layout tool's extraction with the
kit's nominal rules, the technology LEF's cut resistances and the slow and
fast capacitance spread of sign-off. They were compared with sign-off's own
extraction of layout A once, outside the checks: the same 48,387 nets,
total capacitance 688.9 pF against 679.9 pF at typical (1.3% more), 98% of
the nets above 5 fF within -4% and +16%, and resistance within 1%. The
flat timing of the model check reads the hand-off's parasitics, so the
models agree with the hand-off SPEF rather than exactly with sign-off.

The model check compares the worst path of each port edge, with the
functional constraints and the drivers and loads that sign-off assumes. It
does not compare the clock insertion delay that the models give, nor other
drivers and loads.
