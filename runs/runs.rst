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
r05    1f60b18     sign-off, no DRC     +0.350    0.000     +0.001  4 edges   0      784,193 um2
r06    b7be37e     sign-off, whole      +0.350    0.000     +0.001  4 edges   0      784,193 um2
r07    09cb38c     mutants, coverage    --        --        --      --        --     --
r08    c2e847c     hand-off views       --        --        --      --        --     --
r09    26f2be7     sign-off, whole      +1.211    0.000     +0.100  0         0      792,693 um2
r10    26f2be7     extra DRC rules      --        --        --      --        0      --
r10    4388f00     extra DRC rules      --        --        --      --        0      --
r10    766a721     extra DRC rules      --        --        --      --        0      --
r10    712c9f1     extra rules, tiles   --        --        --      --        0      --
r10    e255425     extra DRC rules      --        --        --      --        0      --
r11    7606ab5     release, clean       +1.211    0.000     +0.100  0         0      792,693 um2
r12    4388f00     sign-off, clean      +1.211    0.000     +0.100  0         0      792,693 um2
r12    c2f585c     sign-off, clean      +1.211    0.000     +0.100  0         0      792,693 um2
r13    1610a56     sign-off, clean      +1.211    0.000     +0.100  0         0      792,693 um2
r13    91f0f1f     release 1.1, clean   +1.211    0.000     +0.100  0         0      792,693 um2
r14    a69f085     fill trial, DRC      --        --        --      --        1      --
r15    6b5939a     metal-only ECO       --        --        --      --        0      --
r16    6b5939a     closure, whole       +1.175    0.000     +0.079  0         0      802,342 um2
r16    b46c1a7     release run, clean   +1.175    0.000     +0.079  0         0      802,342 um2
r16    6b5939a     DRC decks, density   --        --        --      --        1      --
r16    7e4e5df     release 1.2, clean   +1.175    0.000     +0.079  0         0      802,342 um2
r17    4cba607     attempt 1, 120 MHz   +0.440    0.000     +0.101  0         0      814,207 um2
r17    e05e02d     attempt 2, 120 MHz   +0.484    0.000     +0.094  0         0      818,717 um2
r17    e05e02d     closure, 120 MHz     +0.472    0.000     +0.089  0         0      818,717 um2
r17    e05e02d     closure, 103 MHz     +1.847    0.000     +0.089  0         0      818,717 um2
r17    7a293ae     release 2.0, 120     +0.472    0.000     +0.089  0         0      818,717 um2
r17    7a293ae     release 2.0, 103     +1.847    0.000     +0.089  0         0      818,717 um2
r17    c591474     ECO sign-off, both   +0.472    0.000     +0.089  --        0      818,717 um2
r17    8a4f025     ECO, release bars    +0.472    0.000     +0.089  --        0      818,717 um2
r18    c576259     DRC decks, density   --        --        --      --        1      --
r18    3b991be     ECO closure, 120     +0.472    0.000     +0.089  --        0      818,717 um2
r18    3b991be     ECO closure, 103     +1.847    0.000     +0.089  --        0      818,717 um2
r18    dbcee99     release 2.1, 120     +0.472    0.000     +0.089  --        0      818,717 um2
r18    dbcee99     release 2.1, 103     +1.847    0.000     +0.089  --        0      818,717 um2
r19    3f72acd     release 2.2, 120     +0.329    0.000     +0.087  --        0      805,205 um2
r19    3f72acd     release 2.2, 103     +1.704    0.000     +0.087  --        0      805,205 um2
r20    3f72acd     release 2.2 again,   +0.329    0.000     +0.087  --        0      805,205 um2
                   120
r20    3f72acd     release 2.2 again,   +1.704    0.000     +0.087  --        0      805,205 um2
                   103
=====  ==========  ===================  ========  ========  ======  ========  =====  ===========

The records are r01_first_synthesis.rst, r02_bench_integration.rst,
r03_placed_trial.rst, r04_mutants.rst, r05_first_full_pass.rst,
r06_signoff.rst, r07_mutants.rst, r08_handoff.rst, r09_closure.rst,
r10_extra_drc.rst, r11_release.rst, r12_closing.rst,
r13_wide_fillers.rst, r14_fill_trial.rst, r15_spare_eco.rst,
r16_release_1_2.rst, r17_release_2_0.rst, r18_release_2_1.rst,
r19_release_2_2.rst and r20_release_2_2_figures.rst. From r05 on, slack
is sign-off's, with extracted parasitics and propagated clocks, except for
the two attempts of r17, whose slack is the flow's final report of the
layout without fill. Sign-off's
extraction leaves the metal fill of r16 out, and the slack with fill is in
r16, section 2, and r17, section 4. The rows of r17 are at the period of
their grade, 8.333 ns for 120 MHz and 9.708 ns for 103 MHz; its ECO row
gives the 120 MHz figures and sign-off's DRC markers. Overflow is
the global router's, and DRC is the router's count after detailed routing,
or for r10 the markers of the kit's extra-rule decks that finished in
sign-off (seven of nine in the runs at 26f2be7 and 4388f00, eight of nine
at 766a721, all nine at e255425) and of the project's own run of the
kit's extra deck on tiles (make drc-tiles); for r14 and the decks row of r16 the markers of
sign-off's DRC with density on the filled GDS; for r15 the router's count
on the changed nets. The sign-off figures of
the closure runs of r17 at both grades and of its ECO configurations are
recorded in signoff.csv by the command's --record option (those of r16
and r11 before them), and those of r18 replace the ECO configurations'
rows with the figures of the release 2.1 change. The rows of r18 are of
the changed layout, at the period of their grade, with the decks row the
markers of sign-off's DRC with the extra and density rules on its GDS.
