.. ===========================================================================
..  runs.rst   table of the recorded runs
.. ===========================================================================

==========
Run Table
==========

Each run below decided something, and its record stands beside this file.
Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns setup
uncertainty, on the flow's own timing with ideal clocks unless the stage
says otherwise. A dash marks a figure that the stage does not give.

=====  ==========  ===================  ========  ========  ======  ========  =====  ===========
Run    Commit      Stage reached        WNS (ns)  TNS (ns)  Hold    Overflow  DRC    Cell area
=====  ==========  ===================  ========  ========  ======  ========  =====  ===========
r01    6e0e5a1     synthesis            --        --        --      --        --     576,516 um2
r02    f930f0a     testbench on RTL     --        --        --      --        --     --
r03    2890d42     global placement     +0.154    0.000     --      --        --     753,433 um2
r04    d13b41c     mutants, coverage    --        --        --      --        --     --
=====  ==========  ===================  ========  ========  ======  ========  =====  ===========

The records are r01_first_synthesis.rst, r02_bench_integration.rst,
r03_placed_trial.rst and r04_mutants.rst.
