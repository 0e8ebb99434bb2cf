.. ------------------------------------------------------------------------
.. 2026-12-21-reserves.rst  Top routing reserves, clock shares, release runs
.. ------------------------------------------------------------------------

================================================
Top routing reserves, clock shares, release runs
================================================

These runs changed no layout. They tried the top's routing reserves
again, added the skew shares to the clock check, and ran the sign-off
command's release mode on the layouts of commit e56345d.

1 Routing reserves at the top
=============================

Global routing at the top keeps 15% of M2 and M4 and nothing on M3
(layout script of the global route stage). The settings were made while
the key buses turned round ``u_part1``'s inner corner; since commit
e56345d both buses stand on the partitions' east edges. Two trials, each
in a scratch copy of commit a5509e5 with its own build folder, changed
only that setting and ran the top's flow to the end of global routing at
four threads. Their database after the tree was byte-equal to the
project's.

===  ================================  ===================  ===================  ==============================
Run  Reserves (M2, M3, M4)              First global route   After the stage's    Result
                                                             repairs
===  ================================  ===================  ===================  ==============================
R0   15%, 0, 15% (as committed)         0 after 5 extra      0                    routed, SIGNOFF PASS
                                        iterations
R1   15%, 15%, 15%                      0 after 7 extra      1 track on 1 edge    stopped at global route
                                        iterations
R2   25%, 25%, 25% (the platform's)     0 after 11 extra     1 track on 1 edge    stopped at global route
                                        iterations
===  ================================  ===================  ===================  ==============================

R0 is the committed layout's stage, run again after a comment in the
stage's script changed: its final DEF, netlist and parasitics came out
byte-equal to the signed-off ones. In R1 and R2 the short edge is
vertical, in the gcell at x and y 261.06 to 261.63 um, and carries the
key hop from ``u_part0`` to ``u_part1`` (nets into ``u_part1/kin_key``
from ``u_part0/kout_key``) and ``u_part0``'s own incoming key bits. The
stage's check stopped both runs on that one edge over capacity after its
repairs and the column's logic step. The reserves therefore stand.

2 Skew shares in the clock check
================================

The clock check (``make check-clocks``) judged insertion, skew and tap
spread. It now also holds each tree's leaf spread to 25 ps and the top's
mean insertion below its tap to within 10 ps of the partitions' mean, the
shares of the specification (Clocking, Skew). Run on the flat timing of
the whole run of commit 1d50852, whose layouts are those of e56345d::

    Level     Flops  SRAMs      Min     Mean      Max   Spread
    u_part0    2773     18    437.7    444.6    460.2     22.5
    u_part1    2773     18    437.6    444.6    460.2     22.6
    u_part2    2773     18    428.5    435.4    451.0     22.5
    u_part3    2773     18    428.7    435.6    451.3     22.6
    top        5178      5    425.7    433.5    446.8     21.1
    Top's tree against the partitions' mean: -5.2 ps
    PASS clocks: insertion 460.2 ps (limit 595), skew 34.5 ps (limit 100),
    tap spread 9.2 ps over 5 taps (limit 20), leaf spread 22.6 ps at
    u_part3 (share 25), top's tree -5.2 ps from the partitions' mean
    (share 10)

``make test-checks`` runs the clock and flat timing reports on made-up
good and bad figures (13 cases). With the leaf-spread share raised to
250 ps in a scratch edit, its leaf-spread case failed (12 passed, 1
failed), as it should.

3 Release runs
==============

``signoff run --release`` judges every check with the release bars and
lets nothing stand open. It ran in the clean clone of commit 1d50852
that holds the whole run's build.

pcl_part, 27 checks passed (about 13 minutes)::

    SIGNOFF PASS pcl_part: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults

pcl_top, 29 checks passed (56 minutes, 32 of them in DRC)::

    PASS  drc          3 of 3 items passed, 1929 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pcl_top: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults

The figures equal those of the whole runs (setup +52.6 ps and +29.0 ps,
hold +12.4 ps and +8.6 ps). The lock check had nothing to compare in the
clone, which has no specification folder beside it; in the project's
checkout ``signoff lock`` found every locked file equal.
