.. ------------------------------------------------------------------------
.. 2026-12-22-leaf-spread.rst  The top tree's leaf spread closed
.. ------------------------------------------------------------------------

=======================================
Release 1.2: the top tree's leaf spread
=======================================

The release 1.2 layouts of commit d9e987c missed one project check: the
top tree's leaf spread was 41.3 ps at SS against its 25 ps share of the
skew (runs/2026-12-21-grade-full-pass.rst, section 4). This record gives
the causes read on that routed top, the fix of commit 243b286 and the
figures of its layout. The partition is not changed by it.

1 Causes
========

The routed top of commit d9e987c was read with its final parasitics at
SS, the top's func constraints and the partition's slow view, sink by
sink with the chain of clock cells above each.

A. **Routing again after a round taken back.** After detailed routing the
   trim read 33.3 ps on the extracted wires. Its one round resized 56
   buffers together, which took the spread to 34.7 ps, and so the round
   was taken back. The procedure still returned the 56 buffers as
   resized, and the stage destroyed and routed again their 85 nets with
   the original sizes. The new routes took the spread from 33.3 to
   41.2 ps (the stage's own tap report after them), which the final
   extraction and flat timing read as 41.3 ps. The 8 ps were routing,
   not extraction.

B. **A buffer off its branch.** The latest sinks, ``action_rules[6]`` to
   ``action_rules[9]`` at 477.6 to 478.9 ps, hung from a leaf buffer at
   y = 278 um whose parent stood at y = 344 um, 68.7 um outside the box
   of its own driver (y = 251 um) and its one load. The clock ran up and
   back: 421.3 ps at the parent's input, 454.7 ps at the leaf's. The
   action stage's gate clocks four registers 55 to 70 um south of it and
   the rest 65 to 170 um north, and the tree builder placed the branch's
   buffers at the points of its own topology. All 26 registers of that
   gate came 15 to 29 ps after the top's mean.

C. **Gated branches uneven after extraction.** The trim on global routes
   after the tree's repair ended at 25.7 ps, and the extracted wires read
   33.3 ps. The result FIFO's split slot gates were the rest of the
   spread: a gate whose 20 registers hang from one buffer came about
   14 ps after the top's mean of 450.1 ps (``slot[8]``'s
   ``u_icg_split_0``, up to 464.5 ps), and one with two levels below it
   up to 12.5 ps before (``slot[8]``'s ``u_icg_split_3``, 437.6 ps).

An experiment on the same routed top, in a scratch session and not
written back, changed only the threshold flavours of the tree's buffers
(same footprint and pins, so no wire changes): the spread fell from 41.3
to 23.6 ps, but 591 buffers had to change, since every leaf was brought
up to the action gate's late registers, which would have moved the top's
mean insertion about 15 ps later, beyond its 10 ps share against the
partitions' mean.

2 Fix (commit 243b286)
======================

- After the tree is built, each tree buffer that stands more than
  ``CLOCK_BUFFER_REACH`` (20 um) outside the box of its driver's output
  and its loads moves to the nearest point of that box, and is legalized
  (flow/pcl_top/post_cts.tcl, flow/common/clock_trim.tcl). On this top
  one buffer moved, the action branch's, by 68.7 um.
- After detailed routing the trim changes only threshold flavours of the
  tree's buffers, so no clock net is routed again and the arrivals that it
  reads on the extracted wires are those of the final layout. A slower
  flavour can only delay a leaf, so its window ends at the latest sink,
  and each change is kept only if the whole tree then stands less far
  outside the window and its spread does not grow
  (flow/pcl_top/post_detail_route.tcl).
- A round of the trim that is taken back no longer counts its cells as
  resized; the procedure returns only cells that end on another master
  than they started with.

The partition's routing stage ran again, since it reads the same trim
script. Its DEF, database, netlist, SPEF and the three timing views came
out byte-equal to those of commit d9e987c, so its sign-off runs of that
layout stand for it. A second build of the top after comment-only edits
gave byte-equal DEF, database, netlist, SPEF and views.

3 Figures
=========

The trim's own figures in the top's flow log, in ps::

    after the tree, global routes        24.5 to 20.2   (10 buffers resized)
    after repair, global routes          34.2 to 20.6   (11 buffers resized)
    after routing, extracted             27.7 to 20.1   (215 buffers changed flavour)

``make checks`` on the layouts of commit 243b286 passed every check::

    PASS clocks SS: insertion 458.5 ps (limit 595), skew 20.2 ps (limit 100), tap spread 2.3 ps over
         5 taps (limit 20), leaf spread 20.2 ps at top (share 25), top's tree -1.2 ps from the
         partitions' mean (share 10)
    PASS clocks FF: insertion 318.0 ps (limit 595), skew 31.7 ps (limit 100), tap spread 11.8 ps over
         5 taps (limit 20), leaf spread 27.4 ps at top (share 25), top's tree +17.0 ps from the
         partitions' mean (share 10); shares not judged
    PASS budgets: 8 port groups of 4 copies, worst setup 60.0 ps (u_part2 wr), worst hold 26.0 ps
         (u_part0 scan_in)
    PASS hold buffers: 236 cells, 18.1 um2, 0.54% of cell area, limit under 10%       (top)
    PASS SLVT share: 3594 of 16326 cells, 22.01%, limit 32%                           (top)

    Corner  Mode    Setup WNS    Setup TNS   Hold WNS     Hold TNS
    SS      func         24.7          0.0       32.7          0.0
    SS      shift       133.5          0.0       32.7          0.0
    FF      func        173.4          0.0       10.4          0.0
    FF      shift       344.9          0.0       10.4          0.0
    SS      func (840)   95.7          0.0

Against commit d9e987c: the top's leaf spread fell from 41.3 to 20.2 ps,
insertion from 478.9 to 458.5 ps, the thinnest flat hold rose from +5.4
to +10.4 ps, and the worst flat setup (a partition path) is unchanged.
The action branch's registers now arrive at 443 to 444 ps; the latest
sink is the top's group-select SRAM (458.5 ps), whose leaf buffer the
flow sizes to clock it at or just after the registers' mean. The
partitions' spreads (16.5 ps) are unchanged.

4 Sign-off
==========

The sign-off command was run on the layouts of commit 243b286 in the
project's checkout, each top configuration beside the other.

- The top's whole runs, ``pcl_top`` and ``pcl_top_1300`` with
  ``--record``, passed 28 checks each and failed ``levels`` alone: "no run
  of its own has judged this GDS". The partition's routing stage had run
  again and written its GDS anew; its DEF, database, netlist, parasitics
  and views are byte-equal to those of commit d9e987c, but the GDS file
  is not, so the partition's earlier runs no longer stood for it. With
  ``levels`` failed, power counted the top alone (38.8 and 40.9 mW), and
  those rows of runs/signoff.csv were not kept. DRC took 90 minutes in
  each, beside the other.
- The partition's runs on the new GDS, ``pcl_part`` and ``pcl_part_1300``
  with ``--record``: SIGNOFF PASS, 28 checks each, with the figures of
  commit d9e987c's runs to the last digit (setup +100.6 and +29.6 ps,
  hold +14.5 ps, 138.0 and 143.7 mW).
- The top's runs limited to levels, power, IR drop, slack, placement,
  routing, size, constrained endpoints, exceptions and bench, with
  ``--record``: every one passed in both configurations (SIGNOFF
  PARTIAL, as a limited run is). Their timing figures equal those of the
  whole runs.

  That run showed that both top configurations counted the partitions
  at 143.7 mW, the partition's power at 769 ps, so that ``pcl_top`` at
  840 ps read 613.6 mW; in the runs of commit d9e987c the two were
  crossed the other way (613.7 mW at 840 ps, 593.0 mW at 769 ps). The
  sign-off command takes the partition's run that it finds under the
  build folder unless the partition's ``[[macro]]`` names one. The
  partition's ``[[macro]]`` therefore moved from the shared top settings
  into each top configuration, naming the partition's run of the same
  grade (commit 208ad72), and the power of both tops was recorded
  again in runs limited to levels and power.

Figures of the top, setup at SS and hold at FF, in ps::

    Configuration   Setup func   Setup shift   Hold     Power      IR drop VDD / VSS    DRC
    pcl_top_1300       +43.6        +106.8     +8.6     615.8 mW   1.32% / 1.41%        0
    pcl_top (840)     +113.1        +106.8     +8.6     590.7 mW   1.32% / 1.41% (a)    0

(a) With the partitions counted at their 769 ps power; this limited run
of ``pcl_top`` was made before the pairing above, and IR drop was not
run again after it.

Against the runs of commit d9e987c's layout: setup at 769 ps from +38.4
to +43.6 ps, at 840 ps (shift) from +84.6 to +106.8 ps, hold from +8.4
to +8.6 ps. Sign-off's own clock skew figure of the top's registers is
26.2 ps and its latency 427.2 ps at SS.

5 What was not run
==================

The trim's flavour swaps were judged at SS only, as the share is; at FF
the top's spread is 27.4 ps, reported as a note. The experiment of
section 1 was a scratch session on the old layout and is not part of the
flow.
