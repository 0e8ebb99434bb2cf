.. ------------------------------------------------------------------------
.. 2026-12-21-release-1.1.rst  Release 1.1 of Sanicle-PCL
.. ------------------------------------------------------------------------

=======================
Release 1.1: runs
=======================

Release 1.1 is commit bd75a27: release 1.0 with ECO 1 on the routed top
(ECO 1: unmapped offsets and INFO). These runs were made on clean clones
of it with empty build folders, at the thread counts that the Makefile
pins.

1 Whole run
===========

``make signoff`` removed the build folders, rebuilt both levels of
release 1.0 from RTL to GDS, made ECO 1 on the top, ran the sign-off
command on the partition and then on the ECO top, and ran the project's
checks, the four-state run and the scan flushes on the ECO layout. Its
summary:

::

    Step                 Result    Time  Note
    checkout             PASS        0s  commit bd75a27, 0 files differ from it
    part                 PASS      449s  
    top                  PASS      626s  
    eco1                 PASS      307s  
    signoff-pcl_part     PASS     2249s  SIGNOFF PASS pcl_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff-pcl_top_eco1 PASS     4433s  SIGNOFF PASS pcl_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    eco1-checks          PASS      514s  
    eco1-xprop           PASS        3s  
    scan-sim-part        PASS        0s  
    eco1-scan-sim        PASS        3s  
    signoff: every level passed the sign-off command and the project's checks

The run took 143 minutes, 74 of them in the ECO top's sign-off, whose
first 42 minutes ran beside the release-mode run of the same level. While it ran, the project's checks, the four-state run and the
scan flush were also run by hand on the same clone's ECO layout into a
folder of their own, and passed too.

A first whole run in another clone of the same commit lost its ECO
sign-off step after 388 s: the kernel stopped it for want of memory while
both release-mode runs (section 2) ran beside it and a bench build of
other work used four more cores. Its part, top and ECO steps had passed.
The run above was started afresh in a new clone, with the release-mode
runs still beside it for its first hour.

2 Release mode
==============

``signoff run --release`` judges every check with the release bars and
lets nothing stand open. Each level ran in the first clone, on the
layouts of its whole run, with its own output folder.

::

    pcl_part, 32 minutes, beside the other runs
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: synth_cells=13376 die_area_um2=68309 cell_area_um2=2495.7 power_mw=137.73
             setup_slack_ns=0.0526 hold_slack_ns=0.012447 timed_endpoints=20962
    SIGNOFF PASS pcl_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    pcl_top_eco1, 110 minutes, 110 of them in DRC beside the whole run
    PASS  frozen       7 of 7 items passed
    PASS  drc          3 of 3 items passed, 6593 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=11539 die_area_um2=3.0081e+05 cell_area_um2=3308.3 wire_length_um=3.824e+05
             power_mw=589.09 setup_slack_ns=0.03983 hold_slack_ns=0.010943 timed_endpoints=26668
    SIGNOFF PASS pcl_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

3 Figures against the records
=============================

The release-mode figures equal those of the ECO runs (ECO 1: unmapped
offsets and INFO, section 6) and of runs/signoff.csv, to the last digit
printed: at the ECO top setup +39.83 ps, hold +10.94 ps, 589.09 mW, 11,539
synthesized cells and 300,809 um2; at the partition those of release 1.0.
Both record checks passed (16 of 16 and 17 of 17 figures within 2%), and
the goals of the ECO top, the frozen figures among them, passed 8 of 8.
The README's table of targets therefore stands as written.

The ECO top's DRC took 110 minutes beside the whole run's, against 57
minutes alone in the ECO runs.

4 After the release
===================

Commit 208994b changes only the ECO's bench patch: every register offset
with one index bit from 3 to 9 inverted is written and read, and the
traffic test sends unmapped transfers. With it, the ECO configuration's
lock, design, bench, coverage and mutant checks (30 of 30, control 20 of
20, coverage 100%) and its gate simulation (24 of 24) passed on the same
layout. The release itself used the bench patch of commit 6b076fd.

