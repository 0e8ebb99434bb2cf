.. ------------------------------------------------------------------------
.. 2026-12-22-release-1.2.rst  Release 1.2 of Sanicle-PCL
.. ------------------------------------------------------------------------

===================
Release 1.2: runs
===================

Release 1.2's candidate is commit b35ce22: release 1.1's function implemented again
from RTL for the 1.30 GHz grade (769 ps), with spare cells, signed off at
769 ps and at the specification's 840 ps. The run below was made on a
clean clone of it beside the project's checkout, so that the sign-off
command's lock check compared the locked files, with the build folder a
link to an empty folder, at the thread counts that the Makefile pins.

1 Whole run with the release bars
=================================

``make signoff SIGNOFF_FLAGS=--release`` removed the build folders,
rebuilt both levels from RTL to GDS, ran the sign-off command on the
partition with both grades' configurations while the top was built, then
on the top with both, each as ``signoff run --release``, and then the
project's checks at 769 and 840 ps, the four-state runs and the scan
flushes. Its summary:

::

    Step                     Result    Time  Note
    checkout                 PASS        0s  commit b35ce22, 0 files differ from it
    part                     PASS      233s
    top                      PASS      640s
    signoff-pcl_part         PASS     1577s  SIGNOFF PASS pcl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-pcl_part_1300    PASS     1578s  SIGNOFF PASS pcl_part_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-pcl_top          PASS     6431s  SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-pcl_top_1300     FAIL     6449s  SIGNOFF FAIL pcl_top_1300 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    check-flat-timing        PASS      330s
    check-flat-timing-840    PASS      314s
    check-clocks             PASS        0s
    check-budgets            PASS        0s
    check-cells-part         PASS        7s
    check-cells-top          PASS        6s
    sdc-part                 PASS       46s
    sdc-top                  PASS       38s
    check-sdc                PASS      186s
    check-sdc-bad            PASS       79s
    xprop                    PASS        1s
    xprop-final              PASS        4s
    scan-sim-part            PASS        2s
    scan-sim-top             PASS        4s

The run took 155 minutes, 107 of them in the top's pair of sign-offs,
whose DRC took 107 minutes each beside the other. One step failed:
``pcl_top_1300`` passed 29 checks, and its mutant check stopped before
its bench ran, with the sign-off command's own launcher reporting
``prlimit: failed to execute .../mutants/bench0/test=core_reset.sh: Text
file busy``. That is an error in starting the check's simulation, not a
surviving mutant; the same check passed in ``pcl_top`` beside it (2 of 2
items) and in every earlier run of this RTL and bench. A check that cannot
run fails, so this run does not sign off ``pcl_top_1300`` and release 1.2
is not made. The release mode refuses a run limited to one check, so the
check alone was started again without the release bars (section 3).

The rebuilt DEF, database, netlist, parasitics, LEF and timing views of
both levels are byte-equal to those of the project's checkout at the same
commit, on which the figures of runs/2026-12-22-leaf-spread.rst were
made; the GDS files differ in their time stamps.

2 Sign-off figures
==================

Setup at SS with 5% OCV, hold at FF, in ps; each configuration judged
with the release bars and nothing open::

    Configuration   Checks   Setup    Hold    Power       IR drop            DRC
    pcl_part_1300   29 PASS  +29.6    +14.5   143.7 mW    0.52% / 0.64%      0
    pcl_part        29 PASS  +100.6   +14.5   138.0 mW    0.47% / 0.59%      0
    pcl_top_1300    29 PASS, +43.6    +8.6    615.8 mW    1.32% / 1.41%      0
                    mutants error
    pcl_top         30 PASS  +113.1 func, +106.8 shift
                                      +8.6    590.7 mW    1.27% / 1.35%      0

The lock check passed in each run (10 locked files unchanged, no pending
row outside the locked list, the configuration's locked limits
included). The record check compared each run's main figures with
runs/signoff.csv and passed. The top at 840 ps counts each
partition at the 138.0 mW of the partition's 840 ps run, and the top at
769 ps at 143.7 mW, as the configurations of commit 208ad72 pair them.

3 The mutant check again
========================

``signoff run signoff/pcl_top_1300.toml --only mutants`` on the same
clone and build, started after the whole run, gave no result: the machine was shut down
while it ran, and its log and the clone's build folder were lost with
the machine's cache. No figure of it is used here.

4 What was not run
==================

The whole release run of ``pcl_top_1300`` was not repeated in this run;
a second whole run of the release mode follows in a later record. The CI
replay was not run on this commit. Releases 1.0 and 1.1 were not rebuilt.
