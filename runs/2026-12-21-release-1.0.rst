.. ------------------------------------------------------------------------
.. 2026-12-21-release-1.0.rst  Release 1.0 of Sanicle-PCL
.. ------------------------------------------------------------------------

=======================
Release 1.0: runs
=======================

Release 1.0 is commit 2b02462. These runs were made on a clean clone of
it with an empty build folder, at the thread counts that the Makefile
pins (four for each level's flow).

1 Whole run
===========

``make signoff`` removed the build folders, rebuilt both levels from RTL
to GDS, ran the sign-off command on the partition and then on the top,
and ran the project's own checks, the four-state run and both scan shift
simulations. Its summary:

::

    Step                 Result    Time  Note
    checkout             PASS        0s  commit 2b02462, 0 files differ from it
    part                 PASS      153s
    top                  PASS      218s
    signoff-pcl_part     PASS     1097s  SIGNOFF PASS pcl_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff-pcl_top      PASS     3805s  SIGNOFF PASS pcl_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    check-flat-timing    PASS      221s
    check-clocks         PASS        0s
    check-budgets        PASS        0s
    check-cells-part     PASS        5s
    check-cells-top      PASS        3s
    sdc-part             PASS       28s
    sdc-top              PASS       22s
    check-sdc            PASS      115s
    check-sdc-bad        PASS       68s
    xprop                PASS        0s
    scan-sim-part        PASS        1s
    scan-sim-top         PASS        2s
    signoff: every level passed the sign-off command and the project's checks

The run took 96 minutes. The top's sign-off ran beside its release-mode
run (section 2), which slowed both DRC runs; alone it took 40 to 56
minutes in earlier whole runs. The clock checks read the func sessions
that the flat timing step had just written, so they took no time of
their own.

The rebuilt layouts are byte-equal to those of the closure runs (layout
C2 of the record Closure margins: outline, clocks at FF, paths, scan,
reserve): the final DEF, netlist and SPEF of
both levels compare equal, and the partition's equal those of commit
e56345d.

2 Release mode
==============

``signoff run --release`` judges every check with the release bars and
lets nothing stand open. Each level ran in the same clone on the layouts
of the whole run, with its own output folder.

::

    pcl_part, 18 minutes
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: synth_cells=13376 die_area_um2=68309 cell_area_um2=2495.7 power_mw=137.73
             setup_slack_ns=0.0526 hold_slack_ns=0.012447 timed_endpoints=20962
    SIGNOFF PASS pcl_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    pcl_top, 63 minutes, 63 of them in DRC with the whole run's top beside it
    PASS  drc          3 of 3 items passed, 3790 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=11534 die_area_um2=3.0081e+05 cell_area_um2=3302.2 wire_length_um=3.7873e+05
             power_mw=589.07 setup_slack_ns=0.044429 hold_slack_ns=0.011088 timed_endpoints=26668
    SIGNOFF PASS pcl_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The goals checks judged the die area of each level (68,309 um2 within
66,500 to 69,500; 300,809 um2 at most 306,000) and the bench's throughput
and latency. The top's IR drop is 1.27% on VDD and 1.35% on VSS, the
partition's 0.51%. Both runs gave the same figures as the whole run's
sign-off steps.

3 Tap arrival
=============

The tap arrival reports of the release layout (``make tap-report-top``,
written by ``make top`` in the whole run), at SS and at FF, late arrival
with derates in ps:

::

    SS                        Arrival   Slew  View min  View max  Mean ins.   Max ins.
    u_part0/clk                 197.1   68.3     219.3     256.3      434.9      453.4
    u_part1/clk                 197.0   68.0     219.3     256.2      434.7      453.2
    u_part2/clk                 194.9   68.7     219.4     256.4      432.8      451.3
    u_part3/clk                 195.0   69.0     219.4     256.4      432.9      451.5
    htree_top_tap/Y             200.0    7.8     223.2     243.1      433.0      443.1
    Spread of the five taps                                       5.1   limit  20
    Top's mean insertion against the partitions' mean            -0.8   limit  10
    Largest insertion, partitions                               453.4   limit 595
    Largest insertion, top                                      443.1   limit 595

    FF                        Arrival   Slew  View min  View max  Mean ins.   Max ins.
    u_part0/clk                 153.4   66.4     126.4     154.1      293.7      307.5
    u_part1/clk                 153.2   66.1     126.4     154.1      293.5      307.3
    u_part2/clk                 152.2   67.0     126.4     154.2      292.5      306.4
    u_part3/clk                 152.3   67.2     126.5     154.2      292.6      306.5
    htree_top_tap/Y             142.5    5.2     145.1     163.9      297.0      306.5
    Spread of the five taps                                      10.9   limit  20
    Top's mean insertion against the partitions' mean             3.9   limit  10
    Largest insertion, partitions                               307.5   limit 595
    Largest insertion, top                                      306.5   limit 595

The report takes each partition's internal latency from its timing view
at the pin's slew. Flat timing of the same layout, which times every
sink, gives the tap spread as 3.7 ps at SS and 12.5 ps at FF and the
largest insertion as 453.4 ps and 307.6 ps (``make check-clocks``).

4 Figures against the README and the record
===========================================

Every figure of the README's table was compared with the reports of these
runs. Those of the sign-off command came out equal to the README's: setup
+52.6 ps and +44.4 ps at SS, hold +12.4 ps and +11.1 ps at FF, IR drop
0.51% and 1.27% / 1.35%, synthesized cells 13,376 and 11,534, and the
outlines. Those of the project's checks (flat timing, clocks at SS and
FF, budgets, cell checks, key hops) came out equal to the closure runs',
whose reports they match line for line.

``runs/signoff.csv`` holds the partition's figures of this layout, which
the record check found equal. For the top it still holds the figures of
the layout of e56345d (setup 0.028993 ns, hold 0.008558 ns, cell area
3,313.25 um2, power 589.331 mW). The record check passed them, since the
new ones lie within its bounds: 2% of the period for a slack (16.8 ps,
against a change of 15.4 ps for setup) and 2% for the others. After the
release runs, ``signoff run --record`` on the checks that give those
figures (placement, size, slack, exceptions, constrained, power and
routing) wrote the release layout's figures into the file, which now
holds setup 0.044429 ns, hold 0.011088 ns, cell area 3,302.22 um2, power
589.072 mW and wire length 378,728 um for the top.

5 Not run
=========

The lock check had nothing to compare in the clone and was not applicable
in every run; ``signoff lock`` in the project's checkout passed with both
limits files equal. The SRAMs stay estimates (typical-only views, no
layout). The items that the README lists as open were not worked on in
these runs. CI's command, ``.ci/run``, ran on a clean clone of the release
commit with an empty HOME: 10 passed, 0 failed, in 39 minutes beside these
runs.
