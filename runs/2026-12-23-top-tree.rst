.. ------------------------------------------------------------------------
.. 2026-12-23-top-tree.rst  The top's clock tree matched to the partitions'
.. ------------------------------------------------------------------------

=============================================
The top's clock tree matched to the partitions
=============================================

The layouts of commit 0df6668 missed the clock check's share for the top's
tree: at SS the top's tree below its tap read 244.8 ps against the
partitions' mean of 256.5 ps, -11.7 ps against a share of 10 ps
(Specification, section 10.4), so ``make signoff`` failed its
``check-clocks`` step. This record gives the cause, the flow change of
commits cf32583 and e8186cd, the scratch build that judged it, and the
new top layout with its sign-off at 769 and 840 ps.

1 Cause
=======

The clock check measures each tree from its own tap: the mean late
arrival at the tree's flops and SRAMs less the tap's, at SS with derates,
on flat timing. The flow tuned something else in two ways.

- **The partitions' mean.** A partition enters the top as a timing view,
  which gives only its earliest and latest register behind the clock pin.
  The tap report took the partitions' mean as the midpoint of the two
  (249.8 ps below the pin on that layout), while the mean of the
  registers in flat timing is 256.5 ps: the registers crowd towards the
  latest, 7.2 ps before it and 9.2 ps after the earliest.
- **Whole insertion against the tree below the tap.** The tree step
  matched the top's whole mean insertion to the partitions', and let the
  tap stand up to 8 ps off the partition pins. The tap came 6.9 ps after
  the pins, so the tree below it could be that much shallower with the
  insertions still matched.

Routing then made the top's tree 2.4 ps shallower than the tree step's
last estimate on global routes (247.2 ps), which no later step corrected.

2 Change
========

- The partition's routed report at each corner gives min, mean and max
  over all its register and SRAM clock pins with derates. The tap report
  now takes a partition's mean insertion as its view's latest register at
  the pin's slew, with the late derate, less the lag of the mean behind
  the latest from that report (7.3 ps at SS, 14.3 ps at FF). On the layout
  of commit 0df6668 this reads the partitions' tree as 256.7 ps against
  flat timing's 256.5 ps.
- The tree step sizes each delay stage below the tap for the top's tree
  nearest the partitions' mean tree, adds one only while it brings the
  tree nearer, and sizes the branch above the tap for the tap to arrive
  with the partition pins' mean.
- After detailed routing, on the extracted wires, the buffers from the tap
  down to the tree's first branch take the threshold flavours (same
  footprint, pins and wires) that bring the top's tree nearest the
  partitions' mean, and keep their flavours unless another choice gains
  half a ps.
- The tree step runs again when the partition's routed slow report
  changes.

The report's reader stops with an error on a missing report and on one
without the line of all clock pins; both were seen on a missing file and
on the top's own tap report given in its place.

Before the flow ran, a scratch run on the routed top of commit
0df6668 read the new figures and ran the routed step alone: the tap report
read the top's tree -11.8 ps from the partitions' mean (flat timing
-11.7 ps), and the step chose ``BUFx4_ASAP7_75t_R``, ``BUFx6f_ASAP7_75t_SL``
and ``BUFx8_ASAP7_75t_L`` for the two delay stages and the tree's first
buffer, reading +0.8 ps. That run changed no committed database.

3 Scratch build
===============

A copy of the build of commit 0df6668 ran the top's flow again from the
tree step with the change (its partition unchanged), and then flat timing
and the clock, budget and cell checks. The tree step sized two delay
stages below the tap, the second at ``BUFx4_ASAP7_75t_L`` after repair
(-0.3 ps on global-route estimates); a third stage would have put the tree
16.4 ps over and was taken out again. After routing the tree read -0.5 ps,
and the routed step kept the flavours it had::

    SS  top's tree -0.4 ps from the partitions' mean (256.1 against 256.5 ps), share 10 ps
        taps 3.3 ps apart, leaf spread 20.2 ps at the top, skew 24.7 ps, insertion 467.2 ps
    FF  top's tree +15.2 ps (not judged at FF), taps 9.3 ps apart, skew 27.5 ps
    flat timing, func: setup +24.7 ps (SS), hold +11.9 ps (FF); shift setup +254.7 ps
    budgets: worst setup +73.0 ps (u_part2 wr), worst hold +25.9 ps (u_part0 scan_in)
    hold cells 0.77%, SLVT 22.33% of the top's cells

At FF the top's tree is 15.2 ps deeper than the partitions' (+8.7 ps
before). The likely cause, not traced further: the top's tree has SLVT
buffers and longer wires, since its sinks stand along the column and the
channel, and the partitions' trees have LVT buffers; the extracted wires
are the same at both corners, so their share of the delay does not
shrink at FF as the cells' does, and trees matched at SS part at FF. The
specification judges the share at SS.

4 Layout and sign-off
=====================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
e8186cd, with the build folder an empty link, and built both levels from
RTL. The partition's layout came out as before (setup, hold, IR drop and
cell area equal; power 0.003 mW lower), and the top's reproduced the
scratch build's figures of section 3 to the tenth of a ps. Both levels
routed with no overflow and no DRC from the router.

``pcl_top``'s run stopped after 101 s, killed by the kernel for want of
memory while the two top runs and a CI run stood side by side, and left no
verdict; the step runner reported it as ``exit 2, no verdict``. It was
run again alone in the same clone on the same layout, with ``--record``::

    checkout                 PASS        0s  commit e8186cd, 0 files differ from it
    signoff-pcl_part         PASS      842s  SIGNOFF PASS pcl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-pcl_part_1300    PASS      838s  SIGNOFF PASS pcl_part_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-pcl_top          FAIL      101s  exit 2, no verdict
    signoff-pcl_top_1300     PASS     1659s  SIGNOFF PASS pcl_top_1300: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    (run again)              SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project step of that run passed: flat timing at 769 and 840 ps, the
clock check, the budgets, the cell checks, the stand-alone constraints
and their check with its bad input, the four-state runs and both scan
flushes. With ``--record`` the record check compares nothing, and the
runs wrote their figures to ``runs/signoff.csv``; against the figures
recorded before, the partition's power moved by 0.003 to 0.004 mW and the
top's setup, hold, power, cell area and wire length moved with the new
tree.

=============  ========  ========  ==========  =============  ====================  =====
Run            Setup     Hold      Power       Drop VDD/VSS   Mutants (control)     DRC
=============  ========  ========  ==========  =============  ====================  =====
pcl_part_1300  +29.6     +14.5     143.7 mW    0.52%/0.64%    100% (100%)           0
pcl_part       +100.6    +14.5     138.0 mW    0.47%/0.59%    100% (100%)           0
pcl_top_1300   +48.1     +11.1     615.6 mW    1.30%/1.63%    100% (100%)           0
pcl_top        +119.1    +11.1     590.6 mW    1.24%/1.56%    100% (100%)           0
=============  ========  ========  ==========  =============  ====================  =====

Slack is in ps, setup at SS in mode ``func`` (the top's ``shift`` +265.8
ps) and hold at FF. The top's worst setup is ``key_valid`` into the input
stage's credit counter, and its thinnest hold the scan path from the
result FIFO's ``slot[20].word[74]`` to the scan input of
``slot[9].word[133]``, the same path as in flat timing. The stock DRC
markers that sign-off leaves out number 1,584,283.

The project's checks read, on flat timing::

    SS  func setup +24.7 ps (840 ps: +95.7), shift setup +254.7 ps, hold +35.4 ps
    FF  func hold +11.9 ps; scan_en in shift setup +7,001.9 ps (SS), hold +44.0 ps (FF)
    PASS clocks SS: insertion 467.2 ps (limit 595), skew 24.7 ps (limit 100), tap spread 3.3 ps
         over 5 taps (limit 20), leaf spread 20.2 ps at top (share 25), top's tree -0.4 ps
         from the partitions' mean (share 10)
    PASS budgets: 8 port groups of 4 copies, worst setup 73.0 ps (u_part2 wr), worst hold
         25.9 ps (u_part0 scan_in)
    PASS hold buffers: 336 cells, 25.7 um2, 0.77% of cell area (top); 5.74% (partition)
    PASS SLVT share: 3655 of 16366 cells, 22.33% (top); 10.58% (partition)

``make spares`` gave the spare tables of the README unchanged (1.04% and
0.87%), and the pictures were drawn again from this build's GDS and DEF.
The CI entry point passed 12 of 12 steps in a clean clone of commit
e8186cd with an empty home folder.

5 Sign-off again against the recorded figures
=============================================

With the figures recorded (commit dd09816), ``make signoff`` ran without
``--record`` in another clean clone, an empty build folder behind its
link, and with nothing else on the machine. It built both levels from RTL
again and passed every step::

    checkout                 PASS        0s  commit dd09816, 0 files differ from it
    part                     PASS      172s
    top                      PASS     1306s
    signoff-pcl_part         PASS     1144s  SIGNOFF PASS pcl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-pcl_part_1300    PASS     1154s  SIGNOFF PASS pcl_part_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-pcl_top          PASS     3044s  SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-pcl_top_1300     PASS     3025s  SIGNOFF PASS pcl_top_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-flat-timing ... scan-sim-top   PASS (15 steps)
    signoff: every level passed the sign-off command and the project's checks

The record check compared each run with ``runs/signoff.csv`` and passed.
The top's setup, hold and power and the clock check's figures equal those
of section 4 (top's tree -0.4 ps at SS, +15.2 ps at FF).

6 Not run
=========

- No release was made, and the runs did not use the release bars.
- The top's tree at FF (+15.2 ps) was not tuned; the specification
  judges the share at SS.
- The scripted ECO stage was not run: the layout left no violation.
