.. ------------------------------------------------------------------------
.. 2026-12-20-part-synthesis.rst  First synthesis and the encoder stage count
.. ------------------------------------------------------------------------

=======================================
Partition synthesis and HIT_STAGES
=======================================

The partition was synthesized alone at the slow corner (SS, LVT, RVT and
SLVT Liberty, the match SRAM's view last) with eight, seven and six
find-first-and-clear stages, to choose the stage count that comes nearest to
the planned 22,000 cells. The runs were made on the RTL of commit 420a0ef,
with a 840 ps clock and the partition's own port budgets.

The table gives the counts. Cells include the 18 SRAMs, and the slack is
the synthesis tool's own path report before any layout.

==========  =======  =====  ===========  ==========  ============
HIT_STAGES  Cells    Flops  Clock gates  Cell area   Worst slack
==========  =======  =====  ===========  ==========  ============
6           10,562   2,110  10           1,350 um2   -55.9 ps
7           11,885   2,421  11           1,527 um2   -55.2 ps
8           13,452   2,739  12           1,721 um2   -69.6 ps
==========  =======  =====  ===========  ==========  ============

Each stage costs about 1,450 cells, so even eight stages leave the partition
well below the estimate of 22,000. HIT_STAGES stays at 8, the planned value
and the one nearest the estimate. The estimate counted a wider encoder than
the Sklansky prefix OR and OR-tree encoder that the RTL uses.

The worst path runs from one stage's vector register to the next stage's
index register. The tool sizes for its own layout estimate, which met the
period; its path report, with wires from the design's area, came out about
60 ps slower. A run at a 700 ps target timed at 840 ps gave +62 ps at the
same area, so the logic depth is not the limit. The flow's synthesis
(commit 948e53e, 13,394 cells) met 840 ps after placement (see the
placement record).
