.. ------------------------------------------------------------------------
.. 2026-12-20-part-routing.rst  Partition from placement to sign-off
.. ------------------------------------------------------------------------

==================================
Partition: scan, clock and routing
==================================

The partition was taken from its placement to a routed, filled and merged
layout with its views, at commits 0dadaf9 and 577835a. Five runs decided
the scripts, as this table gives. Slack is the flow's own at SS for setup
and FF for hold.

===  ======================  ====================  =========  ========  =====  ==========
Run  Stage reached           WNS / TNS (ps)        Hold (ps)  Overflow  DRC    Cell area
===  ======================  ====================  =========  ========  =====  ==========
A    placed, chains stitched -25.7 / -82.3         +1.6       n/a       n/a    2,400 um2
B    clock tree              -60.1, then +31.6     +14.9      n/a       n/a    2,422 um2
C    global route            +14.3                 n/a        534, 0    n/a    n/a
D    detailed route          n/a                   n/a        0         1, 0   n/a
E    final, sign-off         +42.2 / 0             +13.0      0         0      2,552 um2
===  ======================  ====================  =========  ========  =====  ==========

A. Stitching the chains on the global placement moved the placed WNS from
+66.7 to -25.7 ps. Every failing path runs from ``scan_en`` (500 ps input
budget in the flow's func view, where ``scan_en`` is free) to a scan flop's
SE pin.

B. The default tree was RVT with 236 to 258 ps of insertion and 26.9 ps of
spread; LVT buffers with a 15 ps skew bound gave 248 to 255 ps and 7.7 ps.
SRAMs on per-column buffers arrived at 252 to 345 ps; on a branch of their
own from the root they came to 252 to 261 ps, not ahead of the registers.
The ``scan_en`` path into the clock gates' SE pins missed by 60.1 ps
(required 841.7, arrival 901.8). ``scan_en`` is held at 0 in func, where
sign-off does not time it, and the shift mode runs at 10 ns; the flow gives
it two cycles for setup after the tree, keeping its hold check, and WNS
became +31.6 ps.

C. The first global route overflowed by 534 tracks on 511 edges (M6 364,
M3 71, M4 39, M5 32, M2 28), at x 140 to 150 um and y 90 to 100 um, where
the west pair's 256 AND results cross the second column on M6 beside one
SRAM's read pins. The fixes were a lower routing reserve over the SRAMs
(10% on M5 and M6), gaps of 3.84 um between stacked SRAMs, which separate
control and read pins and add tracks across each column, site padding,
and a full global route after the repairs, which stops the flow on any
overflow left. The overflow came to zero.

D. One violation was left after 24 rounds, ``RightWayOnGridOnly`` on the
M6 clock pin at (173.687, 128.605), which lay off the track grid. The pin
is now snapped to an M6 track, and routing ends with no violation.

E. The routed leaf spread was 36.7 ps; clock repair on the routed wires
brought it to 29.5 ps. A hold margin of 15 ps after routing took hold cells
to 11.4% of cell area, over the 10% target, so the margin is 8 ps (7.6%).

The whole sign-off run of this layout (10 min 22 s) passed every check
item; the failing lines were pending rows with nothing under them, since
removed, and two open checks (gatesim, record). Its main lines:

::

    setup_slack_ns 0.049475   hold_slack_ns 0.012676   clock_skew_ns 0.029691
    clock_slew_ps 26.5        port_skew_ns 0.013431    router_violations 0
    drc_violations 0 (51,255 stock markers)            ir_drop_pct 0.702
    power_mw 137.94           utilisation_pct 45.80    mutants_percent 86.7

The gate-level runs failed alike on the synthesized and the routed
netlists: the bench judged ``res_valid`` at the first clock edge, before
reset had acted, from a random start. Once the bench judged the links only
after the first reset, all 24 items passed.

Still missed: the partition's leaf spread of 29.4 ps against its 25 ps
share of the skew budget. The flat skew over the whole block is what the
limit binds (see the top's record).
