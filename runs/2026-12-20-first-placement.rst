.. ------------------------------------------------------------------------
.. 2026-12-20-first-placement.rst  First placement of both levels
.. ------------------------------------------------------------------------

============================
First placement, both levels
============================

Both levels were placed on their designed floorplans with scan flops swapped
in and clock gates kept, timed at SS with 5% derates and 25 ps of setup
uncertainty on ideal clocks. The partition ran at commit d51ec4c and the
top, on the partition's abstract, at commit 59281bb.

The table gives the placed figures.

=========  ========  =========  ========  ===========  ========  ============
Level      Cells     SLVT       Util.     Setup WNS    TNS       Hold (FF)
=========  ========  =========  ========  ===========  ========  ============
pcl_part   22,494    3.3%       45.8%     +66.7 ps     0         +2.4 ps
pcl_top    25,374    2.9%       n/a       -144.6 ps    -406.9    +9.3 ps
=========  ========  =========  ========  ===========  ========  ============

Both counts include one tie cell for each scan flop (2,773 and 11,029),
which the stitching removes. Stitched, the top comes to about 14,400 cells,
under its limit of 24,000.

Partition
=========

The worst path is an encoder stage, from ``vector_out`` of one stage to the
next stage's ``index`` through about 19 levels. Kept as its own module, the
match AND of each SRAM pair stays in its own channel; flattened, about 500
reads from the west pair were pulled into the east channel, so the module
is kept at a cost of 254 cells.

Top
===

Every functional path meets at placement. The worst is the ``res_data[6]``
output at +34.2 ps. The five failing endpoints are scan ports into the
partitions, in func mode, where the flow leaves ``scan_en`` free:

===================================  ==========
Path                                 Slack
===================================  ==========
scan_en to u_part2                   -144.6 ps
scan_en to u_part1                   -140.5 ps
scan_en to u_part3                   -60.1 ps
scan_en to u_part0                   -57.1 ps
scan_in[4] to u_part2/scan_in[0]     -4.5 ps
===================================  ==========

The partition's view puts a 307 ps setup on ``scan_en`` for its enable
tree. The port carries the limits' 20% input delay in every mode and runs
about 270 um from the south edge. Sign-off holds ``scan_en`` at 0 in func,
where these paths do not exist, and shift runs at 10 ns. The flow's timing
repair after the clock tree buffers these nets; they are not an RTL fault.
