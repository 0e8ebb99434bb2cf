.. ------------------------------------------------------------------------
.. 2026-12-20-top-backend.rst  Top level from placement to sign-off
.. ------------------------------------------------------------------------

==================================
Top: scan, H-tree, routing, checks
==================================

The top was taken from its placement to a routed, filled and merged layout
on the partition's views. Its first routed layout (16:26) and a second one
(18:44), after the column logic was kept out of the channel, decided the
figures below. The scripts landed at commit 00d5944; ``htree.tcl``, ``post_cts.tcl``
and ``tap_arrival.tcl`` there were changed after the 18:44 layout, and
that change has not been routed and signed off yet.

Scan and size
=============

The top's flops are stitched by location into two clk chains and one hclk
chain, and the swap's tie cells are gone. The top came to 16,336 placed
cells (11,558 synthesized), under its limit of 24,000; the five scan-port
paths that missed at placement (-144.6 ps) are met after the repair that
follows the tree.

Clock
=====

The H-tree runs from the mid-west ``clk`` pin along the channel on M6 and
over the partitions on M7 to the four partition pins and the top's tap,
whose tree is built below it. The flow's tap report (late arrival at SS
with derates, partitions by their views) of the 16:26 layout:

::

    Tap                       Arrival   Slew  View min  View max  Mean ins.   Max ins.
    u_part0/clk                 191.0   46.3     225.8     269.2      438.5      460.2
    u_part1/clk                 190.9   46.3     225.8     269.2      438.4      460.1
    u_part2/clk                 192.4   45.9     225.7     269.1      439.9      461.6
    u_part3/clk                 192.4   46.0     225.7     269.2      439.9      461.6
    htree_top_tap/Y             198.4    9.2     227.3     259.2      438.5      457.5
    Spread of the five taps                                       7.5   limit  20

The project's flat clock check on the 18:44 layout, with both levels'
netlists and parasitics, reads the partitions' pins at 91.6 to 96.2 ps and
the top's tap net at its load (``htree_top_delay_0/A``) at 135.2 ps, a
spread of 43.6 ps against 20. The two readings differ by where the top's
tap is taken and by the partitions' view latencies against their own
extracted trees; the flat reading binds, so the tap target is open.
Insertion (386.0 ps, limit 595) and skew over all 16,347 flop and SRAM
clock pins (63.0 ps, limit 100) meet.

Routing and timing
==================

Routing closed with no overflow and no router violation on M2 to M7, with
M8 and M9 carrying only the grid. Flat timing across both levels on the
18:44 layout:

::

    Corner  Mode    Setup WNS    Setup TNS   Hold WNS     Hold TNS    Cells  Unannotated
    SS      func         43.9          0.0       35.7          0.0    95593            0
    SS      shift       298.0          0.0       58.1          0.0    95593            0
    FF      func        203.4          0.0       12.0          0.0    95593            0
    FF      shift       493.9          0.0       16.6          0.0    95593            0

Cell checks of the 18:44 layout: hold buffers 1.19% of cell area, SLVT
16.1% of cells, channel 11.88 um with no logic in it, pins on their
planned edges, both rails on M8 and M9. The routed key hop from u_part1 to
u_part2 reaches 78.3 um against the 76 um that the key budgets leave for
wire (the other two hops 50.3 um); flat timing of the hop meets.

Sign-off
========

The whole sign-off run of the 18:44 layout ended SIGNOFF FAIL. Every check
that could read the layout passed but for parasitics; the rows marked
"only its pending row" failed because their pending rows, now gone, had
nothing under them. Its lines:

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  gatesim      12 of 13 items passed; final/build: yosys exited with 1: /var/cache/pcl-build/signoff/pcl_top/layout/final.v:50157: ERROR: Cann
    PASS  size         2 of 2 items passed
    OPEN  equiv        0 of 1 items passed; run: yosys exited with 1: /var/cache/pcl-build/signoff/pcl_top/layout/final.v:50157: ERROR: Cannot add cel
    OPEN  rtl          0 of 1 items passed; run: yosys exited with 1: /var/cache/pcl-build/signoff/pcl_top/layout/final.v:50157: ERROR: Cannot add cel
    OPEN  structure    0 of 1 items passed; run: yosys exited with 1: /var/cache/pcl-build/signoff/pcl_top/layout/final.v:50157: ERROR: Cannot add cel
    OPEN  crossings    0 of 1 items passed; run: yosys exited with 1: /var/cache/pcl-build/signoff/pcl_top/layout/final.v:50157: ERROR: Cannot add cel
    N/A   frozen       0 of 0 items passed
    FAIL  placement    4 of 5 items passed; only its pending row, with nothing under it
    FAIL  macros       15 of 16 items passed; only its pending row, with nothing under it
    FAIL  grid         7 of 8 items passed; only its pending row, with nothing under it
    FAIL  routing      6 of 7 items passed; only its pending row, with nothing under it
    FAIL  antenna      0 of 1 items passed; only its pending row, with nothing under it
    OPEN  power        0 of 1 items passed; run: yosys exited with 1: /var/cache/pcl-build/signoff/pcl_top/layout/final.v:50157: ERROR: Cannot add cel
    OPEN  ir           0 of 1 items passed; run: yosys exited with 1: /var/cache/pcl-build/signoff/pcl_top/layout/final.v:50157: ERROR: Cannot add cel
    FAIL  drc          3 of 4 items passed; only its pending row, with nothing under it
    FAIL  lvs          7 of 8 items passed; only its pending row, with nothing under it
    FAIL  corners      11 of 12 items passed; only its pending row, with nothing under it
    OPEN  parasitics   0 of 3 items passed; SS: 13 of 17433 loaded nets have no or partial parasitics (unrouted or open?): htree_arm_east, htree_arm_w
    FAIL  slack        36 of 37 items passed; only its pending row, with nothing under it
    FAIL  clocks       16 of 17 items passed; only its pending row, with nothing under it
    FAIL  electrical   13 of 14 items passed; only its pending row, with nothing under it
    FAIL  sdc          21 of 22 items passed; only its pending row, with nothing under it
    FAIL  constrained  19 of 20 items passed; only its pending row, with nothing under it
    FAIL  exceptions   3 of 4 items passed; only its pending row, with nothing under it
    N/A   rebuilt      0 of 0 items passed
    FAIL  levels       1 of 2 items passed; only its pending row, with nothing under it
    PASS  goals        2 of 2 items passed
    N/A   faults       0 of 0 items passed
    OPEN  record       0 of 1 items passed; run: runs/signoff.csv has no row for pcl_top: run once with --record, and commit it

Main figures (times in ns):

::

    setup_slack_ns               0.041329
    hold_slack_ns                0.013364
    setup_slack_func_SS_ns       0.041329
    hold_slack_func_FF_ns        0.013364
    clock_latency_ns             0.345876
    clock_skew_ns                0.025083
    clock_slew_ps                33.427
    port_skew_ns                 0.00819641
    router_violations            0
    drc_violations               0
    utilisation_pct              93.0524
    synth_cells                  11558
    placed_cells                 16336
    cell_area_um2                3319.21
    all_levels_cells             65046
    mutants_percent              100
    control_mutants_percent      100
    bench_lookups_per_cycle      1
    bench_latency_cycles         19

Cause and fix. The H-tree script names each buffer and its output net
alike (``htree_arm_east``), which OpenROAD accepts and the netlist reader
of equivalence, gate-level simulation, structure, crossings and power
refuses, so those checks could not run. Thirteen H-tree nets also have no
or partial parasitics in sign-off's extraction. Both go back to the H-tree
script: it must give its instances and nets distinct names, and the reason
why thirteen of its nets lack parasitics has not been found yet. The top
then needs another route and another whole run. The utilisation figure (93%) counts the four
partitions as macros over the core.

Second run
==========

The H-tree's nets were renamed ``clk_*`` and the top routed again (layout
of 19:28, scripts as landed at commit 757afd2). Its whole sign-off run
passed every check that the first could not run, parasitics included, and
failed only on static IR drop:

::

    fail drop/VDD: 18.603 % (at most 2), 130 mV at u_part0 (130.68, 128.877)
    fail drop/VSS: 35.77 % (at most 2), 250 mV at u_part0 (130.68, 128.493)
    setup_slack_ns 0.032176   hold_slack_ns 0.013364   clock_skew_ns 0.025084
    power_mw 589.88

The flat checks on this layout: SS func setup +33.1 ps, FF func hold
+12.9 ps; insertion 465.0 ps, skew 31.2 ps over all sinks, taps within
6.7 ps. The 43.6 ps tap spread of the first layout came from the
misnamed nets. The IR drop comes from single 1.6 um feed points on thin
M9 straps 100 um apart under four partitions of 137.9 mW each; the bump
model, the strap widths and possibly the pitch must change.
