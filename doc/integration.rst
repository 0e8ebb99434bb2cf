.. ------------------------------------------------------------------------
.. integration.rst  Notes for placing pcl_top in the chip
.. ------------------------------------------------------------------------

===============================
Sanicle-PCL Integration Notes
===============================

1 Block
=======

Each ingress pipeline holds one ``pcl_top``, a hard block of 562.68 um by
534.60 um in ASAP7. It contains four copies of the hardened partition
``pcl_part`` and the top's own logic and SRAMs. The ports and their timing
are given in the Interface document, sections 1 and 5.

2 Views
=======

The Makefile builds every view from the repository, as this table gives.
The views are those of release 1.2, laid out for the 1.30 GHz grade and
signed off at both 769 ps and 840 ps on the same layout. The timing views
hold the block's own clock insertion in every arc and no driving cell at
its ports, so the chip's timer counts its own drivers once. Each corner's
view is written in a run with that corner alone.

=======================  ====================================================  ====================
View                     File                                                  Target
=======================  ====================================================  ====================
Layout                   ``build/pcl_top/final.gds``                           ``make top``
Abstract                 ``build/pcl_top/pcl_top.lef``                         ``make top``
Timing, SS, TT and FF    ``build/pcl_top/pcl_top_{slow,typical,fast}.lib``     ``make top``
Netlist                  ``build/pcl_top/final.v``                             ``make top``
Parasitics               ``build/pcl_top/final.spef``                          ``make top``
Constraints, func        ``build/pcl_top/pcl_top_func.sdc``                    ``make sdc-top``
Constraints, shift       ``build/pcl_top/pcl_top_shift.sdc``                   ``make sdc-top``
Constraint source        ``constraints/pcl_top.sdc``                           none
Partition views          ``build/pcl_part/``, the same names                   ``make part``
Partition constraints    ``build/pcl_part/pcl_part_{func,shift}.sdc``           ``make sdc-part``
=======================  ====================================================  ====================

The constraint source sets ``clk`` to 769 ps. Read with the environment
variable ``CLK_PERIOD_PS`` at 840, it gives the specification's 1.19 GHz,
which the same layout meets. The stand-alone files are written at 769 ps.
Release 1.2 is commit d88a6ad. Releases 1.0 and 1.1 are rebuilt from
their release commits, whose integration notes name their own files. The outline, ports and pins of
release 1.2 are those of release 1.1.

The constraint files of each mode stand alone and hold the constraints as
sign-off reads them on the routed layout, with clocks propagated, the
driving cells and loads, and every port delay counted from the clock pin of
the register nearest the mean clock arrival at SS. ``make check-sdc`` reads
each one back on the routed netlist and parasitics and requires the worst
setup slack at SS and hold slack at FF of the source constraints to within
0.1 ps, no unconstrained endpoint and no warning. The SRAMs have typical
timing views only, which the constraints derate by 10%, and no layout. They
stay black boxes in the GDS.

3 Pins and layers
=================

Signal pins are on M4 and M6 along the west and east edges and on M5 and M7
along the north and south edges. The block routes signals on M1 to M7. M8
and M9 carry only the power grid, and the supply pins ``VDD`` and ``VSS`` are
the M9 straps. The chip must not route signals over the block on M8 or M9.

4 Power
=======

The grid is fed from the chip's bump array above the block, on a 100 um
square pitch for each rail. Bump columns stand 100 um apart, two of them
over the partitions' centre lines (x = 130.68 um and 432.00 um), and VSS
stands 50 um north of VDD, as this table gives. Positions are bump centres
from the block's lower left corner.

=====  ======================  ==========================  ==========
Rail   First bump (um)         Pitch x by y (um)           Array
=====  ======================  ==========================  ==========
VDD    (30.68, 17.30)          100 by 100                  6 x 6
VSS    (30.68, 67.30)          100 by 100                  6 x 5
=====  ======================  ==========================  ==========

Each bump is taken as a 16 um pad that reaches its rail wherever an M9 strap
of that rail crosses an M8 strap of the same rail under the pad. The M8 and
M9 straps are 2 um wide on a 6 um pitch, VSS centred at 1.5 + 6 *k* um and
VDD at 4.5 + 6 *k* um. The static drop limit of 3% per rail is shared out
as 1% inside each partition and 2% at the top. A coarser array, columns away
from the partitions' centre lines or a bump that reaches fewer straps need
the top's analysis again.

5 Clocks and resets
===================

``clk`` (769 to 840 ps) enters at the middle of the west edge and ``hclk``
(2 ns or slower) at the south edge. Both are free running, and ``hclk``
must run during a core reset, because the ``clk`` side takes its reset
through ``hclk``. ``rst_n`` and ``hresetn`` are synchronized inside the
block on both edges, so they may change at any time. The sections on reset
in the Specification give what each does.

An H-tree carries ``clk`` from its pin to five taps, each partition's
``clk`` pin and the root of the top's own tree, as the Specification
describes in section 10. These files build it and report on it.

=============================  ==============================================  ======================
Item                           File                                            Target
=============================  ==============================================  ======================
H-tree script                  ``flow/pcl_top/htree.tcl``, run before the      ``make top``
                               tree step by ``flow/pcl_top/pre_cts.tcl``
Settings                       ``flow/pcl_top/clock.mk``, H-tree section
Tap arrival report, SS         ``build/pcl_top/tap_arrival.rpt``               ``make tap-report-top``
Tap arrival report, FF         ``build/pcl_top/tap_arrival_fast.rpt``          ``make tap-report-top``
=============================  ==============================================  ======================

The report gives the late arrival at each tap on the routed layout with
extracted parasitics and derates, each partition's internal latency from
its timing view, the spread of the five taps, the top's tree against the
partitions' and the largest insertion. ``make top`` writes both reports.

6 Scan
======

The block has eleven scan chains, each from ``scan_in[n]`` to
``scan_out[n]``, shifted with ``scan_en`` high at up to 100 MHz. Every link
inverts, because the kit's scan flop drives only QN, so a chain of odd
length returns its input inverted. Chains 0 to 7 start in a partition and
continue through top flops to their scan output, so that the ten ``clk``
chains are of equal length and the longest sets no more shift cycles than
needed. The scan ports are those of the RTL. The lengths in this table are
those of the stitching reports of the current layout.

==========  ======  ======================================  ==================================
Chains      Clock   Flops                                   Length
==========  ======  ======================================  ==================================
0 to 7      clk     ``u_part0`` to ``u_part3``, then top    1,627 (1,386 + 241, 1,387 + 240)
8, 9        clk     top                                     1,627 each
10          hclk    top                                     327
==========  ======  ======================================  ==================================
