.. ------------------------------------------------------------------------
.. 2026-12-21-key-pins.rst  Key pins, column rule and routed equivalence
.. ------------------------------------------------------------------------

===================================================
Key pins, column rule and equivalence of the top
===================================================

The last whole run left one miss: the routed key hop from ``u_part1`` to
``u_part2`` was 77.5 um against the 76 um bound derived from the key
budgets. These runs moved the partition's key pins, closed the column
rule's gap after global routing, made the partition's leaf trimming judge
each change on the whole tree, and proved the routed top equal to its RTL.
Trials ran in scratch copies of the repository with their own build
folders; the landed runs ran in the project's build.

===  ========================  =======================================  ===================  ===============  =====================
Run  Where                     Key pins                                 Hops (um)            Top overflow     Result
===  ========================  =======================================  ===================  ===============  =====================
T1   scratch, then commit      east and north, opposite order,          33.3, 62.9, 32.3     0                both levels SIGNOFF
     9d7c8e4                   one track apart, 8 um from the corner                                          PASS, all checks pass
T2   scratch                   both east, bit by bit in turn, one       49.6, 41.0, 46.7     0 (3 cells       all checks pass but
                               track apart, 12 um from the corner                            moved back)      the old pin sides
T3   scratch                   as T1, with the new leaf trimming        not routed           1 track          stopped at global
                                                                                                              route
T4   scratch                   as T2, with the new leaf trimming        49.6, 41.0, 46.7     0                all checks pass
D    commit e56345d            as T4                                    49.6, 41.0, 46.7     0 (3 cells       both levels SIGNOFF
                                                                                             moved back)      PASS, all checks pass
===  ========================  =======================================  ===================  ===============  =====================

Hops are the longest routed wire of each hop from the cell checks, in the
order ``u_part0`` to ``u_part1``, ``u_part1`` to ``u_part2`` and
``u_part2`` to ``u_part3``.

1 Key pins
==========

At two tracks apart each key bus took 10.5 um of its edge. With the pins
one track apart (run T1, 5.2 um a bus, both within 8 um of the corner) the
pins of a bit across the column came to 49.7 um apart at most, from
58.6, and the hop routed to 62.9 um. Run T1 was built and signed off at
both levels at commit 9d7c8e4:

::

    SIGNOFF PASS pcl_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns 0.049106   hold_slack_ns 0.012615   clock_skew_ns 0.025522   ir_drop_pct 0.50
    SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup_slack_ns 0.028385   hold_slack_ns 0.010988   clock_skew_ns 0.020201   ir_drop_pct 1.351

Flat timing of T1 met (SS func setup +24.5 ps, FF func hold +11.6 ps), and
every cell check passed. Two things kept it from being landed as the
answer. Run T3, the same pins with another clock tree in the partition,
stopped at the top's global route with one gcell edge one track over
capacity at ``u_part1``'s inner corner (x 261.06 to 261.63 um, y 273.03
to 273.60 um), on nine nets of the hop to ``u_part2``. The buses into and
out of ``u_part1`` both cross the column's edge inside the channel there,
in gcells that the partition half blocks, beside the key's input bus from
the west edge: the corner stays one track from overflow whatever the
detail. And the partition's leaf spread read 25.5 ps at sign-off against
its 25 ps share (section 3).

Each copy's east edge faces the column. With both buses on it at the
corner, bit by bit in turn (run T2), every hop runs in the column: up or
down across the channel between the copies of a row's ends, and straight
across the column between ``u_part1`` and ``u_part2``. No key bus then
turns into the channel at ``u_part1``'s corner. The plan had rejected a
single key-out edge (review R7) for a hop along the channel, which the
corner placement avoids. Run T2 and T4 routed the hops to 49.6, 41.0 and
46.7 um with no overflow. The pin side checks and the planned hop figures
moved with the pins (review L2).

2 Column rule after global routing
==================================

The top's global-route stage now moves logic cells that its own
legalization settled in a channel back into the column, inside an
incremental global route, before the overflow check. It moved 3 cells in
runs T2, T4 and D, and none in T1; the cell checks found no logic in a
channel in any of them.

3 Leaf trimming
===============

In the partition of run T1 the tree's routed leaf spread was 25.9 ps at SS
against the 22 ps window. The trimming resized 17 leaf buffers in one
round, several under one parent, and the spread grew to 33.9 ps, so the
round was taken back. A resized leaf changes the load on the buffer above
it and so the arrival at its siblings. The partition's trimming now keeps
each change only if the tree's sinks then stand less far outside the
window and the spread does not grow: on the same layout (run T3) it took
the spread from 25.9 to 24.2 ps. The top keeps the old way: on the top's
tree of run T4 at the clock-tree stage the new way stopped at 33.5 ps and
then resized one buffer back and forth in every round up to the limit of
40, where the old way reached 30.9 ps in three rounds (the later stages
bring the top's tree to 21.0 ps). In the partitions of runs T4 and D the repair of the
tree already brought the spread to 20.7 ps, and the trimming had nothing
to do.

4 Equivalence of the routed top
===============================

The checker had given no answer on the routed top: it found no relation
between the registers. With the resets named (``rst_n`` and ``hresetn``
held low for six ticks), registers paired one to one, complemented
partners allowed (each SDFHx1 holds the complement of its register),
cloned clock gates allowed and clock gates taken as enables, it proved the
routed top of run T1 equal to its RTL in 35 s on four threads, in a
target that ``make top`` now runs (listed in the tools notes). A copy of that
netlist with one AND2 turned into an OR2 ended in exit 2, which fails the
target.

5 Landed run
============

Run D rebuilt both levels at commit e56345d (``make part``, ``make top``
and ``make checks``, then ``signoff run`` of each level with
``--record``). Its figures are the same as run T4's: the scratch copy and
the project's build gave the same layouts.

::

    SIGNOFF PASS pcl_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns 0.0526     hold_slack_ns 0.012447    clock_skew_ns 0.025463
    ir_drop_pct 0.508         power_mw 137.73           cell_area_um2 2495.7
    PASS  mutants  all: 100.0%; control: 95.0% by the design's own bench alone

    SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup_slack_ns 0.028993   hold_slack_ns 0.008558    clock_skew_ns 0.020934
    drop/VDD 1.2657 %, 8.86 mV at u_part3 (432, 128.877)
    drop/VSS 1.3479 %, 9.44 mV at u_part0 (130.68, 128.493)
    PASS  drc  3 of 3 items passed, 2124 s
          note: the deck ran on 616 of the die's 3078 windows; --seed draws others
          note: 614624 markers lie in 13 rules that stock blocks break too, and are not judged

    make checks
    SS  func   setup  34.0  hold 36.0     FF  func   setup 196.6  hold  7.9
    SS  shift  setup 219.6  hold 42.3     FF  shift  setup 415.5  hold 16.4
    clocks: insertion 460.2 ps (limit 595), skew 34.5 ps (limit 100), tap spread 9.2 ps
    hold buffers 7.35% (partition), 0.74% (top); SLVT 6.56% (partition), 19.91% (top)
    key hops 49.6, 41.0, 46.7 um (limit 76); channels 11.88 um, no other cells
    routed top against its RTL: equivalent, register by register

The top's hold slack at FF fell from 11.0 ps (T1) to 8.6 ps, and flat
timing's from 11.6 to 7.9 ps; both are positive. The partition's leaf
spread as the flow reports it (late arrivals at SS with derates over its
2,791 clock pins) is 20.7 ps against the 25 ps share, while sign-off's
clock skew figure of the partition reads 25.5 ps, as in run T1; the two
are not the same measure, and the flat skew across both levels is 34.5 ps
against the 100 ps limit.

6 Whole run
===========

``make signoff`` ran on a clean clone of commit 1d50852 (63 minutes). It
rebuilt both levels from their RTL, and its figures equal run D's. The
record check compared each level's figures with ``runs/signoff.csv`` and
passed; the lock check needs the specification's folder beside the
checkout and had nothing to compare in the clone.

::

    checkout             PASS        0s  commit 1d50852, 0 files differ from it
    part                 PASS      178s
    top                  PASS      231s
    signoff-pcl_part     PASS      745s  SIGNOFF PASS pcl_part: 27 passed; not applicable: lock, frozen, ...
    signoff-pcl_top      PASS     1997s  SIGNOFF PASS pcl_top: 29 passed; not applicable: lock, frozen, ...
    check-flat-timing    PASS      173s
    check-clocks         PASS        1s
    check-cells-part     PASS        3s
    check-cells-top      PASS        4s
    xprop                PASS        0s
    scan-sim-part        PASS        1s
    scan-sim-top         PASS        2s
    signoff: every level passed the sign-off command and the project's checks
