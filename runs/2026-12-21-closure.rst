.. ------------------------------------------------------------------------
.. 2026-12-21-closure.rst  Outline goals, clocks at FF, paths, scan, crossing
.. ------------------------------------------------------------------------

============================================================
Closure margins: outline, clocks at FF, paths, scan, reserve
============================================================

These runs took the outline goals into the limits, measured the clock
targets at FF as well, traced the worst paths, balanced the top's scan
chains and tried the routing reserve at the centre crossing again. The
partition's layout is that of commit e56345d, built again unchanged. The
top was rebuilt with the balanced chains, by the scripts of commit
5eaecce. Trials ran in scratch copies of the repository with their own
build folders, at four threads.

===  =============================  ======================  ================  ===========  ======================
Run  Top layout                     Global route            Top's tree as     Hops (um)    Result
                                    (M2, M3, M4 reserve)    routed, SS
===  =============================  ======================  ================  ===========  ======================
C1   balanced scan, keep-outs       0 (15%, 15%, 15%)       26.8 ps           49.3, 41.2,  clock check fails,
     filled                                                                   47.5         share 25 ps
C2   balanced scan                  0 (15%, 0, 15%)         19.9 ps           49.2, 40.9,  every check passes,
                                                                              46.0         landed
C3   as C2, partition budgets       1 track over            26.7 ps before    not routed   stopped at global
     changed                        (15%, 0, 15%)           routing                        route
===  =============================  ======================  ================  ===========  ======================

The tree's figure is the leaf spread of the top's tree in the routed tap
arrival report; flat timing gives 26.7 ps for C1 and 19.8 ps for C2.

1 Outline goals
===============

The locked limits now carry the outline as a goal on ``die_area_um2``.
Both files were copied unchanged and ``signoff lock`` passed. The
partition's die is 261.36 um square (68,309 um2, goal 66,500 to 69,500)
and the top's 562.68 by 534.60 um (300,809 um2, at most 306,000), and the
goals check of each level's sign-off judged them (section 6).

2 Clock targets at both corners
===============================

The FF session of flat timing now writes its clock sinks too, and
``make check-clocks`` reads both corners. Insertion, skew and tap spread
are held to their limits at both. The two shares of the skew budget are
judged at SS, where the specification reads them, and printed as notes at
FF. On layout C2:

::

    Corner    Insertion     Skew  Tap spread  Leaf spread  Top tree
    Limit           595      100          20           25        10
    SS            453.4     30.2         3.7         22.6      -6.4
    FF            307.6     23.0        12.5         21.9     +17.3

    note clocks FF top's tree +17.3 ps from the partitions' mean tree, share 10 ps, not judged at FF
    PASS clocks: every limit met at SS and FF

At FF the top's tap arrives about 13 ps ahead of the partitions' pins and
the tree below it runs 17.3 ps longer than theirs. The likely cause, not
tested, is that its delay stages below the tap are LVT cells, which speed
up less from SS to FF than the SLVT buffers of the partitions' trees. The mean insertions agree to within a
few ps at both corners. ``make test-checks`` holds the report to a bad FF
input: with FF insertion at 652 ps the FF corner fails while SS passes,
and a tap spread of 22 ps at FF fails.

While this was built, the read-back of the stand-alone constraints found
that the flat sessions loaded the kit's own sequential libraries beside
the edited copies, so that registers behind a clock gate held open in
shift had no clock. The library filter now names each threshold voltage,
and the sessions count unconstrained endpoints, which the report fails.
On C2 no session has any.

3 Worst paths
=============

The excerpts below give the worst setup path at SS and the worst hold
path at FF of each level's sign-off (layout C2, both modes) and of flat
timing, written by ``scripts/path_summary.py`` from the timer's reports.
Times are in ps; launch is the clock or input arrival at the start, and
capture the clock at the end. In ``shift`` the worst hold path of each is
the same as in ``func``, and the worst setup paths have over 200 ps.

::

    pcl_part, func, SS setup                        pcl_part, func and shift, FF hold
      start   wr_en (input, 500 ps budget)            start   kin_key_q[67]
      end     u_gate_write.u_icg (clock gate)          end     kin_key_q[64] (SI, scan link)
      slack   +52.6                                   slack   +12.4
      launch  751.7, data 25.2 in 2 stages            launch  122.9, data 32.2
      capture 919.2 (gate near the tree root)         capture 143.5
      stage   20.6 input394/Y (BUFx6f)                stage   32.0 kin_key_q[67]/QN

    pcl_top, func, SS setup                         pcl_top, func and shift, FF hold
      start   res_ready (input)                       start   action_select[0]
      end     u_result_fifo.slot[13].u_gate.u_icg     end     u_result_fifo.slot[0].word[6] (SI)
      slack   +44.4                                   slack   +11.1
      launch  788.0, data 221.0 in 8 stages           launch  270.5, data 39.0
      capture 1150.6                                  capture 311.2
      stage   39.5 rebuffer3583/Y (BUFx12f)           stage   38.8 action_select[0]/QN
      stage   36.4 remap4363/Y (OAI21x1)
      stage   35.4 rebuffer3747/Y (BUFx6f)

    Flat, func, SS setup                            Flat, func and shift, FF hold
      start   res_ready (input)                       start   u_result_fifo.slot[19].word[20]
      end     u_result_fifo.slot[5].u_gate.u_icg      end     u_result_fifo.slot[18].word[20] (SI)
      slack   +45.6                                   slack   +11.6
      launch  779.9, data 217.7 in 9 stages           launch  262.2, data 34.5
      capture 1139.4                                  capture 302.6
      stage   37.1 rebuffer3583/Y (BUFx12f)           stage   34.5 slot[19].word[20]/QN
      stage   35.1 remap4363/Y (OAI21x1)

    Shift, SS setup: pcl_part +7712.6 (the same wr_en path at 2000 ps), pcl_top
    +215.0 and flat +223.7 (rst_n to u_core_reset_sync.first under its 840 ps
    maximum delay).

The partition's setup is set by the ``wr_en`` budget of 500 ps against a
clock gate that sits near the root of its tree and so sees its clock about
125 ps before the registers' mean. Flat timing leaves about 100 ps of that
budget unused (Partition budgets, section 6), so a smaller ``wr_*``
budget, or ``wr_en`` registered once more inside the partition, would be
tried next. The top's setup is the ``res_ready`` input fanning out through
eight stages to the clock gates of the twenty result FIFO slots along the
column; the next step would be to place those gates closer together or
duplicate the enable logic per half of the column.

Every worst hold path is a scan link from QN to SI between two registers on
different leaves of their tree, where the capture clock arrives 20 to 41
ps after the launch clock and the data path is the flop alone. The top's
figures (+11.1 ps in sign-off, +11.6 ps flat) are such links in the
result FIFO and in a partition chain's tail, which the order after the
tree leaves where one leaf's flops hand over to the next. The repair after
the tree keeps 8 ps of hold margin. A larger margin there, or a delay cell
on the links that cross between leaves, would be tried next. Before the
chains were balanced the top's hold read +8.6 ps in sign-off and +7.9 ps
flat, on links of the same kind.

4 Scan chain balance
====================

The top's two ``clk`` chains held 2,591 and 2,587 flops against the
partitions' 1,386 and 1,387, so every pattern needed 2,591 shift cycles.
Each partition chain now continues from its ``scan_out`` pin through top
flops to the top's scan output port, and the top's own two chains take
the rest. Bands of top flops are cut from south to north in the order of
the partition pins: ``u_part0`` and ``u_part3`` have theirs in the south
half, ``u_part1`` and ``u_part2`` in the north half. The scan ports are
those of the RTL.

==========  ==============================  ==============================
Chains      Before                          After
==========  ==============================  ==============================
0 to 7      1,386 and 1,387                 1,386 + 241 and 1,387 + 240
8, 9        2,591 and 2,587                 1,627 and 1,627
10 (hclk)   327                             327
Longest     2,591, 159% of the mean         1,627, 100% of the mean
==========  ==============================  ==============================

The top's shift bench takes each tail's length from the stitching report
line that names its partition pin and port, and fails when the longest
``clk`` chain is over 110% of their mean. On the final netlists of C2:

::

    scan shift: 11 chains of 16597 flops in all, top 5505, partitions 4 x 2773
    scan shift: longest chain 1627 flops, clk chains' mean 1627.0
    scan shift: chain  0  clk   u_part0 chain 0 + top  length  1627  checked  301  unknown    0  mismatches    0  pass
    scan shift: PASS, 11 chains, 16597 flops, 1927 shift edges

The routed netlist was proved equal to the RTL with ``scan_en`` held low,
and sign-off's equivalence and crossing checks passed with the new
links.

5 Routing reserve at the centre crossing
========================================

Run C1 first repeated the overflow: with 15% on M3 one vertical gcell
edge stayed one track over after the stage's repairs, in the gcell at x
and y 261.06 to 261.63 um. Gcells are 0.57 um from the origin, so that
gcell straddles ``u_part0``'s north-east corner at 261.36 um and only a
0.27 um quadrant lies outside the partition, whose obstruction covers M1
to M6. Its vertical edge had 18 tracks (about 5 on M3 after the reserve,
5 on M5 and 9 on M7), all used. Of the nets in its route guides, 13
belonged to the hop from ``u_part0`` to ``u_part1`` and 4 were nets into
``u_part0``'s ``kin_key`` that came down past the corner. Those came from input-stage cells in a 1.1 um strip
beside the partition's edge in the channel, which the corner keep-outs
left open because each began beyond the end caps over its whole height.
About 100 cells had settled there.

C1 cut each keep-out into bands at the fixed cells' edges so that it
filled the strip. With 15% on M2, M3 and M4 no route of the stage
overflowed, the kin feeds across that corner row fell from 18 to 4, and
detailed routing ended clean. But the top's clock tree, built again on
the new placement, came out 31.2 ps wide after routing and 26.8 ps after
its trim, over the 25 ps share, where C2 on the old keep-outs gives
19.9 ps. C3, which also rebuilt the partition with the budgets that
flat timing suggested (Partition budgets, section 6), overflowed by one
track at the same gcell with the old reserves. The reserves and
keep-outs of e56345d therefore stand, and the item stays open with these
figures. The global-route check now also clears old overflow markers
before the stage's last route, which stores none when it has no
overflow, so that it counts that route alone; C2 rebuilt from it to a
byte-equal DEF, netlist and SPEF.

6 Sign-off
==========

The partition was signed off twice on its unchanged layout: alone in the
scratch copy of commit 5eaecce (with ``--record``), and as the first
sign-off step of ``make signoff`` in a clean clone of commit 60540e8. Both
gave the same figures and judged the new outline goal::

    PASS  goals        2 of 2 items passed, 0 s      (die_area_um2 68309, at least 66500, at most 69500)
    PASS  record       16 of 16 items passed, 0 s
    figures: synth_cells=13376 die_area_um2=68309 cell_area_um2=2495.7 power_mw=137.73
             setup_slack_ns=0.0526 hold_slack_ns=0.012447 timed_endpoints=20962
    SIGNOFF PASS pcl_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's layout C2 was signed off in the scratch copy beside the
partition's run rather than after it. Every check passed but one, with
setup +44.4 ps, hold +11.1 ps, DRC clean and the goal judged::

    PASS  drc          3 of 3 items passed, 5992 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail pcl_part: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s      (die_area_um2 3.0081e+05, at most 3.06e+05)
    SIGNOFF FAIL pcl_top (not signed off): 27 passed; failed: levels

The partition's run, started a minute later, had emptied the folder of
its report while the top's run read it, so the top's levels check found
no judgement of the partition's GDS, and its power and IR figures (38.2
mW, 0.94%) left out the partitions' own power. That run is therefore not
taken as the top's sign-off, and its record was not kept. The top's
sign-off of this layout is the release run, where ``make signoff`` runs
the levels one after the other (Release 1.0: runs, section 1).

``make checks`` on layout C2, in the scratch copy of commit 5eaecce, passed
every check: flat timing (SS func setup +45.6 ps, FF func hold +11.6 ps,
shift +223.7 and +11.6 ps, no unconstrained endpoint), the clocks at SS
and FF (section 2), the budgets (worst setup 92.1 ps, worst hold 26.4
ps), the cell checks of both levels (hops 49.2, 40.9 and 46.0 um, hold
cells 7.35% and 0.66% of cell area, SLVT 6.56% and 17.52%), and the four
stand-alone constraint files with their read-back, which also failed the
broken copy as it must.

7 Not run
=========

The top's tree was not tuned for FF, and the hold margin of the scan
links in the result FIFO was not raised. The partition budgets were not
changed (section 5).
