.. ------------------------------------------------------------------------
.. 2026-12-21-grade-trial.rst  First layouts of both levels at 769 ps
.. ------------------------------------------------------------------------

=====================================
First layouts of both levels at 769 ps
=====================================

Release 1.1's RTL, with ECO 1 merged, was synthesized, placed and routed
at a core clock of 769 ps on the released floorplans, with scan flops,
clock gates, OCV and uncertainty in and no spare cells yet. Each run used
eight threads in a build folder of its own. Slack is the flow's own
figure, setup at SS and hold at FF, in ps. The placed figures are read
with ideal clocks before the tree; the scan enable, which the flow leaves
free and sign-off holds in both modes, is left out of them, since the
flow gives it two cycles once the tree is built.

1 Runs
======

The table gives each level's figures before and after the changes that
the first run called for, beside release 1.1 at 840 ps.

====  ===============  =========  ============  ============  ===========  ======  ===========  ===========
Run   Level, commit    Period     Placed        Routed        Routed       SLVT    Hold cells   Cell area
                                  setup         setup         hold (FF)    share   (of area)    (um2)
====  ===============  =========  ============  ============  ===========  ======  ===========  ===========
R11   part, bd75a27    840        +3.9          +44.5         +13.0        6.6%    7.3%         2,495.2
T1    part, 72290b2    769        +20.2         -51.1         +14.6        22.8%   8.7%         2,602.1
T2    part, 81c6a3e    769        +40.2         +2.5          +16.1        20.9%   6.6%         2,524.8
R11   top, bd75a27     840        -6.9          +43.2         +11.6        17.5%   0.7%         3,301.5
T2    top, 3e46f82     769        -23.9         +20.9         +10.1        21.8%   0.7%         3,287.5
T3    top, 3e46f82     769        -23.9         +31.1         +9.6         23.3%   0.7%         3,286.4
====  ===============  =========  ============  ============  ===========  ======  ===========  ===========

T1 is the partition with release 1.1's port budgets. T2 adds the
budgets of commit 81c6a3e and the top's result FIFO change of commit
3e46f82, which does not touch the partition. T3 is T2's top with the
clock trim of section 4. The placed figures stay within the 38 ps (5% of
the period) that the plan allows before the tree.

2 Partition
===========

T1 missed by 51.1 ps on one path, and had four more within 1 ps of zero,
all from the table-write inputs::

    Startpoint: wr_en (input port clocked by clk)
    Endpoint: u_gate_write.u_icg (rising clock gating-check end-point clocked by clk)
     261.6  clock network delay (propagated)
     500.0  input external delay
     827.1  data arrival time
      95.6  clock network delay (propagated), at the gate
     -63.6  library setup time
     -51.1  slack (VIOLATED)

The write register's clock gate sits near the root of the partition's
tree, 166 ps ahead of the registers' mean, and its enable came through the
500 ps input budget. The write-data inputs each carried two to four hold
buffers, because the input hold budget of 0 ps let the data change at the
mean edge while the registers are clocked up to 32 ps earlier. Release
1.0's flat timing had shown both budgets conservative (Partition budgets,
section 6). Commit 81c6a3e set the table-write budget to 420 ps and the
input hold budgets to +20 ps from registers and -10 ps on scan_in, with
the key outputs held for 45 ps so that a hop keeps its hold sum. In T2
the write paths had +38.9 ps or more and the hold cells fell from 8.7% to
6.6% of the cell area.

T2's worst paths were then the key outputs (+2.5 ps), each now behind two
hold buffers, and a scan output in mode func (+4.9 ps). Commit eb1fba4
set the key budgets to 400 ps in and 380 ps out, whose 780 ps still
exceed the 724 ps that a hop needs, and the scan output's func budget to
300 ps, since flat timing of release 1.0 left 465 ps on it. The partition
built again with these budgets is the one of the full pass.

In T2 the clock stage first stopped, since the tree builder started the
tree with two buffers on the clock pin, where the SRAM branch expected
one. Commit eb1fba4 lets the branch join the pin's net in that case.

The find-first-and-clear stage, which the plan expected at about +50 ps
less 71, came out at +51.2 ps in T1 and T2 with SLVT cells that the flow
chose itself (22.8% and 20.9% of the cells against 6.6% at 840 ps), so it
needed no change of its own.

3 Top
=====

With the slot gates off ``res_ready`` (commit 3e46f82) the top routed at
+20.9 ps. Its worst paths are the result outputs (``res_data`` at +20.9
ps), ``res_ready`` into the pointers (+29.6 ps) and the key inputs. Flat
timing of T2's two levels at 769 ps gave setup +19.8 ps at SS and hold
+10.1 ps at FF in func, with no negative slack in any mode or corner.

4 Leaf spread of the top's tree
===============================

The project's clock check failed T2 on the top tree's leaf spread, 31.2 ps
at SS against its 25 ps share (Specification, Clocking). The latest sinks
were registers of result FIFO slot 4 and the earliest those of slot 18.
Each slot's gate is split by location into gates of at most 40 registers,
and the tree builder balances the gates' inputs with the registers. A
gated branch then carries the gate and its own buffers below the balance
point, and its arrival depends on how deep the gate stands::

    slot 4, split 4:  5 tree buffers, gate ICGx6p67DC, 1 leaf buffer  (late)
    slot 18, split 3: 3 tree buffers, gate ICGx6p67DC, 2 leaf buffers (early)

The leaf trim resized a leaf buffer and the buffer above it only, and
stopped at a clock gate, so the late branch had only its leaf buffer to
speed up, which was not enough (31.1 to 31.1 ps on the routed top). The
trim now passes a gate and may resize the buffer above it, up to three
buffers above a leaf, and counts the registers behind a gate as that
buffer's sinks. In T3 the routed top's own estimate of the spread came
down from 31.1 to 24.2 ps.
