.. ------------------------------------------------------------------------
.. 2026-12-22-release-1.2.rst  Release 1.2 of Sanicle-PCL
.. ------------------------------------------------------------------------

===================
Release 1.2: runs
===================

Release 1.2 is commit d88a6ad: release 1.1's function implemented again
from RTL for the 1.30 GHz grade (769 ps), with spare cells, signed off at
769 ps and at the specification's 840 ps. Its candidate, commit b35ce22,
had a first whole run that failed one step (sections 1 to 3); commit
d88a6ad, which differs from it only in the README and this record, had a
second that passed every step (section 4). Each run was made on a
clean clone beside the project's checkout, so that the sign-off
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

4 Release run of commit d88a6ad
===============================

``make signoff SIGNOFF_FLAGS=--release`` in a new clean clone of commit
d88a6ad, with the build folder a link to an empty folder, on a machine
with 15 cores and 47 GB, the Makefile's thread counts pinned as before.
It took 123 minutes (real 122m52s). Its summary:

::

    Step                     Result    Time  Note
    checkout                 PASS        0s  commit d88a6ad, 0 files differ from it
    part                     PASS      234s
    top                      PASS      565s
    signoff-pcl_part         PASS     1424s  SIGNOFF PASS pcl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-pcl_part_1300    PASS     1425s  SIGNOFF PASS pcl_part_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-pcl_top          PASS     4934s  SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-pcl_top_1300     PASS     4938s  SIGNOFF PASS pcl_top_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-flat-timing        PASS      235s
    check-flat-timing-840    PASS      267s
    check-clocks             PASS        0s
    check-budgets            PASS        1s
    check-cells-part         PASS        6s
    check-cells-top          PASS        5s
    sdc-part                 PASS       35s
    sdc-top                  PASS       25s
    check-sdc                PASS      124s
    check-sdc-bad            PASS       72s
    xprop                    PASS        1s
    xprop-final              PASS        5s
    scan-sim-part            PASS        1s
    scan-sim-top             PASS        4s
    signoff: every level passed the sign-off command and the project's checks

Each report of the four sign-offs says ``"release": true``, verdict PASS
and no check left unrun. Excerpt of ``pcl_top_1300``'s report, each
check with its status and time, and the items of the checks that failed
in the first run or bind the release:

::

    lock         pass      0s   0 of 10 locked files are missing or changed
    bench        pass    573s   12 runs, BENCH PASS each
    coverage     pass    852s
    mutants      pass   1072s   100 % (at least 85), 30 of 30 caught (0 others
                                proved equivalent, 1 set aside); 100 % (at least
                                70), 20 of 20 caught (0 others proved equivalent)
    gatesim      pass    963s
    equiv        pass    196s
    crossings    pass    122s
    macros       pass    958s
    grid         pass    187s
    routing      pass   1086s
    power        pass   1083s   615.8 mW
    ir           pass   1476s   1.3207 % (at most 2), 9.24 mV at u_part3;
                                1.4066 % (at most 2), 9.85 mV at u_part0
    drc          pass   4934s   0 wires, vias or pins of the database are missing
                                from the GDS; 0 cells differ; ran 258 rules
    lvs          pass   1669s
    slack        pass    209s   setup/func/SS 0.043608 ns (at least 0), res_ready
                                to u_result_fifo.u_output_gate.u_icg_split_1/ENA
                                hold/func/FF 0.008553 ns (at least 0), spare_03_9/QN
                                to action_select[2]$_DFF_P_/SI
    clocks       pass    817s   port_skew/func/SS/clk 0.0096207 ns (at most
                                0.03845); slew/func/TT 31.382 ps (at most 60)
    sdc          pass    906s
    levels       pass      0s   build/signoff/pcl_part_1300/report.json says PASS
    record       pass      0s   17 items

Every figure of the four reports equals the first run's (section 2) and
the rows of runs/signoff.csv to the digits kept there: setup +29.6,
+100.6, +43.6 and +106.8 ps (the top at 840 ps: +113.1 ps func, +106.8
shift), hold +14.5 ps at the partition and +8.6 ps at the top, power
143.7, 138.0, 615.8 and 590.7 mW, IR drop 0.64% and 0.59% at the
partition and 1.41% and 1.35% at the top (the larger rail), DRC 0. The
project checks gave the figures of runs/2026-12-22-leaf-spread.rst: flat
timing +24.7 / +10.4 ps at 769 ps (shift +133.5 ps), clocks at SS
insertion 458.5 ps, skew 20.2 ps, taps 2.3 ps, top leaf spread 20.2 ps,
top tree -1.2 ps, budgets worst setup +60.0 ps (``wr``) and hold +26.0 ps
(``scan_in``), hold cells 5.74% and 0.54%, SLVT 10.58% and 22.01%, and
scan shift over 11 chains of 16,699 flops. The build files of this run
were not compared byte by byte with the first run's, whose build folder
was lost with the machine's cache; the equal figures are the comparison
made.

5 What was not run
==================

The CI entry point was run once more, in a clean clone of commit ff8c108
(release 1.2's design, with this record's first form) and an empty home
folder: 12 steps passed, none failed, in 20 minutes. It was not run on
commit d88a6ad itself. Releases 1.0 and 1.1 were not rebuilt in this
record. The cause of the launcher's error in the
first run was not traced.
