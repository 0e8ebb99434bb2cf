.. ------------------------------------------------------------------------
.. 2026-12-20-top-power.rst  Top power grid, bumps and key pins
.. ------------------------------------------------------------------------

=====================================
Top: power grid, bumps and key pins
=====================================

The top's second whole sign-off run failed only on static IR drop (VSS
35.8%, VDD 18.6% against 2%). These runs rebuilt the top's grid and bump
model, reordered the partition's key pins and trimmed its clock leaves.
The partition was rebuilt at commit 621a4dd and the top at f84edcb; the
table gives the runs.

===  ========  =======  ===========================  ============  ============  ==================
Run  Level     Commit   Change                       Setup (ps)    Hold (ps)     IR drop VDD / VSS
===  ========  =======  ===========================  ============  ============  ==================
A    pcl_part  621a4dd  key pin order, leaf trim     +40.5         +12.6         0.56% (one figure)
B    pcl_top   7d8bb48  M8/M9 grid, bump pads        +20.2         +11.4         4.34% / 4.60%
C    pcl_top   f84edcb  partition M7 pairs, bumps    +29.8         +11.8         1.27% / 1.35%
===  ========  =======  ===========================  ============  ============  ==================

Slack and drop are sign-off's. Run B also failed its record check, since
the top had no figures in ``runs/signoff.csv`` before it; it wrote them.

1 Grid and bump pads
====================

Each bump of the old model fed one 1.6 um box on a 1.6 um M9 strap, 16 um
from the nearest M8 crossing of its rail, and the straps stood 20 um
apart. One VSS bump's 44 mA crossed that 16 um of strap (4 ohm), which
alone gave most of the 250 mV. M8 and M9 now carry 1.8 um straps on a 6 um
pitch, and every bump is a 16 um pad that feeds its rail at each crossing
of its M8 and M9 straps under it. The top's SRAMs drew 5 to 6 mW each
through the core's sparse M5 and M6 straps, 1.2% of drop on their own, and
now have a grid of their own on M5 to M7. A trial analysis by the layout
tool on the placed layout read 1.44% on both rails, but run B read 4.3%
and 4.6%.

2 Where sign-off draws a partition's power
==========================================

In run B the currents of each partition's M6 straps all flowed away from
the partition's centre line (x = 130.68 um and 432.00 um): sign-off's
analysis draws a hardened block's power at the middle of each of its supply
pin shapes. Each of the 48 straps of a rail then carried about 4 mA over up
to 6 um of 0.288 um M6 to the nearest M7 via (15 mV), and the line's
current spread to bumps up to 25 um away. The same analysis on the layout
of run B, in the open analysis that sign-off runs, with the grid redrawn
on it, gave these drops on VSS.

=======================================================  ========
Grid and bumps                                           VSS drop
=======================================================  ========
As run B                                                 4.60%
M6 and V6 without resistance                             0.90%
M7 pair on each partition's centre line, bumps as B      3.25%
Same, plan's 100 um pitch with columns on the lines      2.24%
Same, columns on the lines, a bump each 50 um of column  1.35%
=======================================================  ========

The top now gives each partition M7 straps of its own, with a pair on its
centre line and the rest 4.7 um clear of its edges, and the bump columns
stand 100 um apart over the two lines, with rows 25 um apart and the rails
in turn. Run C read 1.27% on VDD and 1.35% on VSS, as the trial had.

3 Partition
===========

The key buses now stand in opposite bit order from the partition's corner,
so that the pins of one bit are the same distance apart across every hop:
18.6 um of pin offsets against up to 25.9 um. The routed hop from
``u_part1`` to ``u_part2`` came down from 78.3 um only to 77.5 um against
its 76 um bound, because the buses into and out of ``u_part1`` cross at its
inner corner and the router takes the outer bits down the channel. That
miss stays open. Spreading the key pins over 12 um instead of 15 changed
the clock tree's root, which the partition's clock script then refused.

A trial build outside the repository put both key buses on the
partition's east edge, bit by bit in turn within 22 um of the corner, so
that every hop runs in the column. The routed hops came to 72.0, 40.9 and
68.0 um, all inside the bound, and the top's global route had no overflow,
but one logic cell of the top strayed into a channel (moved 0.4 um west
of the column by the legalization at the global-route stage, after which
the flow does not bring logic back to the column), the partition's
pin-side check still expects ``kout_*`` on the north edge, and neither
level was signed off with it. It was not landed.

The partition's routed repair hook moved to ``tools/`` and gained the
shared leaf trimming. Its leaf spread at SS was 24.4 ps as routed and
17.2 ps after the repair (sign-off's skew 16.3 ps, against 29.7 ps before),
inside the 25 ps share; the trimming found nothing to do below 22 ps. The
mean insertion rose from 254 to 281 ps (latest 289 ps, budget 290) with
the new placement; the flat insertion is 482.8 ps against 595.

4 Checks on run C
=================

::

    SS  func   setup  32.1  hold 32.2     FF  func   setup 195.0  hold 13.0
    SS  shift  setup 163.6  hold 42.8     FF  shift  setup 396.3  hold 15.7
    clocks: insertion 482.8 ps (limit 595), skew 23.5 ps (limit 100), tap spread 6.0 ps
    hold buffers 0.97% (top), 8.84% (partition); SLVT 18.8% (top), 4.4% (partition)
    scan shift: PASS, 11 chains, 16597 flops, 2891 shift edges

The global route of the first top layout on the new grid overflowed by one
track at ``u_part1``'s inner corner, as it had in two of three earlier
layouts, so M3 keeps no routing reserve and M2 and M4 keep 15%.

5 Sign-off lines
================

Run A (``signoff run signoff/pcl_part.toml --record``) and run C
(``signoff run signoff/pcl_top.toml --record``) ended as follows.

::

    SIGNOFF PASS pcl_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns 0.040525   hold_slack_ns 0.012635   clock_skew_ns 0.016281
    ir_drop_pct 0.56          power_mw 137.86          drc_violations 0 (49,880 stock markers)

    PASS  ir           2 of 2 items passed, 1044 s
            note: static, with ideal supplies: VDD at the 464 points of power.sources; VSS at the 432 points of power.sources
    PASS  drc          3 of 3 items passed, 2432 s
            note: the deck ran on 616 of the die's 3078 windows; --seed draws others
            note: 614683 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup_slack_ns 0.029769   hold_slack_ns 0.011787   clock_skew_ns 0.024462
    ir_drop_pct 1.349         ir_drop_mv 9.44          power_mw 589.93

The stock markers of the top rose from 294,079 in 13 rules to 614,683 in
15. The V7 rule that wants each via as wide as its M8 (334,001) grew with
the denser M8 straps; GATE.S.1 (11) and GATE.ACTIVE.S.4 (1) are new and lie
in standard cells. The deck judged 616 of 3,078 windows.

6 Whole run
===========

``make signoff`` ran on a clean clone of commit 207e593. It rebuilt both
levels from their RTL and gave this summary, in which the sign-off lines
and the key hop match the runs above. The lock check needs the
specification's folder beside the checkout and had nothing to compare in
the clone.

::

    checkout             PASS        0s  commit 207e593, 0 files differ from it
    part                 PASS      174s
    top                  PASS      221s
    signoff-pcl_part     PASS      745s  SIGNOFF PASS pcl_part: 27 passed; not applicable: lock, ...
    signoff-pcl_top      PASS     2148s  SIGNOFF PASS pcl_top: 29 passed; not applicable: lock, ...
    check-flat-timing    PASS      176s
    check-clocks         PASS        1s
    check-cells-part     PASS        4s
    check-cells-top      FAIL        5s  FAIL key hop u_part1 to u_part2: ... routed wire up to 77.5 um
    xprop                PASS        0s
    scan-sim-part        PASS        1s
    scan-sim-top         PASS        2s
