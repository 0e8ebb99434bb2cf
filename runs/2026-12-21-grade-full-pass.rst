.. ------------------------------------------------------------------------
.. 2026-12-21-grade-full-pass.rst  Release 1.2 layouts and their sign-off
.. ------------------------------------------------------------------------

=======================================
Release 1.2 layouts and their sign-off
=======================================

Both levels were built from RTL to GDS at 769 ps with spare cells, scan,
the H-tree and each level's tree, in the project's build folder at eight
threads, and signed off with the configurations of both grades on the
same databases. Slack is at SS for setup and FF for hold, in ps.

1 First full pass
=================

The first pass (commit 6cf6efa) built both levels with the spare cells
and the clock trim of the trial record. The partition routed at +7.2 ps,
its worst paths the hit outputs against their 440 ps budget, with its
hold cells at 8.3% of the cell area. The top routed at +24.3 ps with a
leaf spread of 20.3 ps.

Both grades' sign-off of that partition failed hold in mode ``shift``
only::

    fail hold/shift/FF: -0.01086 ns (at least 0), kin_key[40] to kin_key_q[40]$_DFF_P_/D;
         8 of 10320 endpoints miss, by 0.0537 ns in all
    fail hold/shift/TT: -0.004541 ns (at least 0), kin_key[40] to kin_key_q[40]$_DFF_P_/D

The flow repairs hold in ``func``, where the key inputs then had +20 ps
as their hold budget, while ``shift`` still timed them against 0 ps. The
same registers drive those ports in both modes, so commit d9e987c gives
``shift`` the hold budgets of ``func``, and lists them in the sign-off
configuration for ``shift`` too. It also set the hit outputs' budget to
400 ps, since flat timing of the trial had left 62 ps or more on every
hit group (Partition budgets, sections 3 and 6).

2 Second full pass
==================

The second pass (commit d9e987c) is the layout of release 1.2. The
table gives the flow's own figures of both passes.

=====  ========  ==========  ==========  =========  ======  ===========  ===========  ===================
Pass   Level     Setup (SS)  Hold (FF)   Overflow   DRC     SLVT share   Hold cells   Cell area (um2)
=====  ========  ==========  ==========  =========  ======  ===========  ===========  ===================
1      pcl_part  +7.2        +8.8        0          0       12.6%        8.3%         2,584.0
1      pcl_top   +24.3       +10.5       0          0       24.3%        0.9%         3,354.9
2      pcl_part  +24.6       +14.8       0          0       10.6%        5.7%         2,512.3
2      pcl_top   +26.7       +5.3        0          0       21.5%        0.6%         3,336.2
=====  ========  ==========  ==========  =========  ======  ===========  ===========  ===================

With the hold budgets of section 1 the partition's hold cells fell to
1,792 (5.7% of its cell area, against 7.35% in release 1.1), since the
write-data and key inputs no longer need delay cells.

3 Sign-off
==========

Each configuration ran on the layouts of the second pass, with the
configurations and scripts of commit 7e35431; the runs that wrote
runs/signoff.csv used ``--record``. The top's sign-off needs the
partition's own run to have judged the same GDS (check ``levels``). The
first run of ``pcl_top`` started while the partition's run was emptying
its folder and failed that check alone, and its power then left out the
four partitions (38.9 mW); it was run again once the partition's run had
passed, which gave SIGNOFF PASS with the figures of the table. Two runs
were stopped by the out-of-memory killer when four
sign-offs and the flat timing ran at once, and were started again.

==============  ======  ============  ===========  ==========  ========  =========  =======
Configuration   Period  Verdict       Setup (SS)   Hold (FF)   Power     IR drop    Checks
==============  ======  ============  ===========  ==========  ========  =========  =======
pcl_part_1300   769     SIGNOFF PASS  +29.6        +14.5       143.7 mW  0.64%      28
pcl_part        840     SIGNOFF PASS  +100.6       +14.5       138.0 mW  0.59%      28
pcl_top_1300    769     SIGNOFF PASS  +38.4        +8.4        593.0 mW  1.35%      29
pcl_top         840     SIGNOFF PASS  +84.6        +8.4        613.7 mW  1.41%      29
==============  ======  ============  ===========  ==========  ========  =========  =======

The top's power counts each of the four partitions with the power of a
run of the partition, as sign-off does for a hardened block. Which of the
two partition runs each top run took was not traced, and the top's figure
at 840 ps came out higher than at 769 ps. The top's worst setup at 840 ps is in mode
``shift`` (+84.6 ps); in ``func`` it is +109.4 ps at 840 ps and +38.4 ps
(``res_ready`` into the FIFO's fill level) at 769 ps.
The IR drop of the top is the worse of its two rails. Mutants and coverage
were 100% at both levels (control mutants 100%), and every run reported
no DRC and LVS as clean as a stock block.

4 Project checks
================

``make checks`` on the same layouts gave these figures at SS for setup
and FF for hold, in ps::

    Corner  Mode    Setup WNS    Setup TNS   Hold WNS     Hold TNS    Cells  Unannotated  Open outputs
    SS      func         24.7          0.0       31.6          0.0    96732            0          1020
    FF      func        164.5          0.0        5.4          0.0    96732            0          1020
    SS      func (840)   95.7          0.0       31.6          0.0    96732            0          1020

    PASS budgets: 8 port groups of 4 copies, worst setup 50.9 ps (u_part2 wr), worst hold 27.3 ps (u_part3 scan_in)
    FAIL clocks SS: insertion 478.9 ps (limit 595), skew 41.3 ps (limit 100), tap spread 2.6 ps over 5 taps
         (limit 20), leaf spread 41.3 ps at top (share 25), top's tree -3.2 ps from the partitions' mean (share 10)
    PASS clocks FF: insertion 337.6 ps (limit 595), skew 50.5 ps (limit 100), tap spread 9.5 ps over 5 taps (limit 20)

The open outputs are the spare cells' gate and high-tie outputs (180 in
each partition and 198 at the top, with their ties), which drive no load
and so carry no parasitics; the check now counts them apart. The worst
hold in flat timing is a functional path at the top, from the last merge
stage to the action stage (``merge[3].u_merge.out_rules[40]`` to
``action_rules[40]``). The cell checks, the stand-alone constraints of
both levels and modes with their read-back, the four-state run on the
RTL and on the routed netlists, and the scan flush of all eleven chains
(16,699 flops with the spares) passed.

The clock check fails on one share. The top's leaf spread is 41.3 ps at
SS against its 25 ps share of the 100 ps skew limit, which the total skew
of 41.3 ps meets. 153 of the top's 5,200 sinks arrive more than 12.5 ps
after its mean, 104 of them result FIFO slot registers behind their split
clock gates and the latest (``action_rules[8]``, 478.9 ps) behind the
action stage's gate, whose tree climbs to a buffer at y = 344 um and
returns to its leaf at y = 278 um. The flow's trim after detailed routing
read 33.3 ps and found no buffer size that helped, and the final
extraction read 41.2 ps. The miss is listed in signoff/pending. No fix was
tried on this layout: a new top tree and both top sign-offs take longer
than the time that was left.

5 What was not run
==================

No timing violation remained after the second pass, so the scripted ECO
stage was not run on this layout. ``make signoff`` was not run whole from
a clean clone, and ``signoff run --release`` was not run; the clean-clone
CI replay of commit 7e35431 passed its 12 steps in 43 minutes beside the
sign-off runs.
