.. ------------------------------------------------------------------------
.. 2026-12-23-reset-scan-ir.rst  Reset order, scan enable, top IR drop
.. ------------------------------------------------------------------------

=====================================================
Core reset order, scan enable in shift, top's IR drop
=====================================================

Release 1.2 answered a ``COMMIT`` with OKAY after the core's control state
had been reset, left ``scan_en`` untimed in every sign-off mode, and met the
top's 2% share of IR drop only on a bump array twice as dense as the plan's.
This record gives the cause and fix of each, the trials that chose the
grid, and the new layout of both levels with its sign-off at 769 and
840 ps. The changes are commits 547fd78 (scan enable), 2366903 (grid and
bumps), 1e7a991 (reset order) and 0df6668 (documents), and the layouts
were built again from RTL.

1 Core reset order
==================

In release 1.2, ``rst_n`` reached ``clk`` through ``u_reset_sync`` and
``hclk`` through ``u_core_reset_sync``, two flops each. The ``clk`` period
is less than half the ``hclk`` period, so the core always entered reset
first, and the register block refused a ``COMMIT`` only two ``hclk`` edges
after the pin. A ``COMMIT`` whose address phase ended in between was
answered OKAY, its request was dropped at the next edge and nothing was
written.

Now ``rst_n`` enters through ``u_core_reset_sync`` alone. The ``hclk``
register ``core_release`` falls with its output and rises only once the
``clk`` side is seen in reset, the ``clk`` side takes its reset from
``core_release`` through ``u_reset_sync``, and ``u_core_ready_sync`` brings
the ``clk`` side's reset back to ``hclk``. The register block counts the
core as running only when all three allow it. A first form of the change
had no ``core_release``: the ``clk`` side took the synchronizer's output
directly. With a short pulse that form let the synchronized pin rise again
before the returned reset fell, so the core counted as running for a few
``hclk`` cycles while the ``clk`` side was in reset.

The bench (``tb/pcl_tb.sv``) follows the new reset path with a copy of it in
bench flops, and ``commit_reset`` gained two directed cases. The first
issues a ``COMMIT`` whose address phase ends at S, S+1 or S+2 of the
``hclk`` synchronizer, with the pin's fall in each eighth of the ``hclk``
period and keys flowing, and fails on an OKAY whose address phase ends at
or after the ``clk`` side's reset edge, read from ``key_ready``. The second
runs ``COMMIT`` after ``COMMIT`` from S+2 or S+3 until ``CORE_RESET`` clears
around pulses of 1 to 4 ``clk`` cycles at four phases each, and fails on an
OKAY whose address phase ends while ``key_ready`` shows the ``clk`` side in
reset.

The first case was run on release 1.2's RTL with release 1.2's bench and
that case added, since the new bench's reset model stops the old RTL at
power-up. 16 of 24 commits at 769 ps and 15 of 24 at 840 ps broke the rule,
every one at S+1 and those at S when the pin fell early in the period::

    0.769  13368.740 ns ERROR COMMIT answered OKAY with its address phase at 13355.930 ns,
           the clk side in reset from 13355.265 ns
    0.840  14421.120 ns ERROR COMMIT answered OKAY with its address phase at 14407.930 ns,
           the clk side in reset from 14407.260 ns

The second case was run on the first form of the change in ``ratio_reset``
(``hclk`` 0.37 ns). With the committed bench that RTL fails every run
earlier, on the bench's reset model (``key_ready 1 res_valid 0 while rst_n
is in effect``), so the case's own line was seen with a scratch copy of the
bench whose reset-path copy is that of the first form::

    0.769  13379.520 ns ERROR COMMIT answered OKAY with its address phase at 13377.395 ns,
           the clk side in reset from 13376.825 ns to 13378.365 ns
    0.840  14371.560 ns ERROR COMMIT answered OKAY with its address phase at 14368.995 ns,
           the clk side in reset from 14368.620 ns to 14370.300 ns

On the committed RTL the twelve runs passed in the four-state simulator and
in Verilator at 769 and 840 ps, as did the four-state run, Verilator's
``core_reset`` with seeds 1 to 20 at both periods, 240 runs of
``commit_reset``, ``core_reset`` and ``bus_reset`` with seeds 1 to 20 at
``hclk`` 2 and 0.37 ns, and the twelve runs from three random initial states
in Verilator. The first case reads OKAY at S in 8 of 8 phases, at S+1 in 8
of 8 and at S+2 in none, and the nearest OKAY came 0.825 ns before the
``clk`` side's reset edge.

Two other expectations of the bench had to follow the synchronizers:

- For a core reset shorter than 2.5 ``hclk`` cycles, which the ``hclk``
  synchronizer may miss, ``LOST`` may now read either value unless it was
  already set before the pulse. With the new reset model Verilator's
  ``core_reset`` at 840 ps (seed 1) failed with ``STATUS.LOST reads 0``. This
  is the fault that the README listed as open while the bench was locked.
- The ``clk`` side now enters reset one ``hclk`` cycle later and can still
  take a request that S+2 dropped, so ``BUSY`` can read 1 again for a few
  cycles while ``CORE_RESET`` is set (Specification, section 7.2). The
  bench's window for that grew to 6 ``hclk`` and 2 ``clk`` cycles after the
  fall. Without it ``commit_reset`` at ``hclk`` 0.37 ns failed with other
  seeds than the sign-off run's.

Not shown: a pulse under the 6 ns minimum that arrives while the returned
reset is still low after an earlier release could hold ``core_release`` low
for only two ``hclk`` cycles, which the ``clk`` side could miss at an
``hclk`` faster than ``clk``. A sweep of nine pin offsets never produced it.

2 Scan enable in shift
======================

Both levels held ``scan_en`` by case analysis, at 0 in ``func`` and at 1 in
``shift``, and flat timing did the same, so no sign-off check timed its
tree to the scan flops' SE pins and the clock gates' test enables. Mode
``shift`` now gives ``scan_en`` an input delay of 0 to 2 ns from the mean
clock arrival, against ``clk`` and, at the top, against ``hclk`` for the
``hclk`` registers, with each copy into the other clock bounded by the
shift period and its hold left to the copy of that clock
(Specification, section 10.6). Flat timing writes the worst ``scan_en``
setup and hold as figures.

On the first layout with the new constraints (release 1.2's grid), the
partition's and the top's timing groups passed, and flat timing read
``scan_en`` setup +7.0 ns at SS and hold +53.9 ps at FF. Nothing needed
repair, because the flow already timed ``scan_en`` in ``func`` for hold.
Once ``scan_en`` was free in ``shift``, sign-off's crossing search found
the reset pins' synchronizers in that mode too, and their entries now hold
in every mode. A false path between the two copies first left the
crossing from ``clk`` into ``hclk`` registers without a bound, which the
``constrained`` check refused; a maximum delay of one shift period
replaced it.

3 Top's IR drop on the plan's bump array
========================================

The plan puts each rail's bumps on a 100 um square pitch. Release 1.2 used
columns 100 um apart over the partitions' centre lines with a bump of each
rail every 50 um along a column. The trials below rebuilt release 1.2's
design with each grid and ran sign-off's power and IR analysis alone at
769 ps (615.8 mW), with the partition's run of that grade. The analysis
draws each partition's power at the middle of its M6 straps, a line down
its centre, so the partitions' centre lines decide the array.

==============================================  =========  ======  ======
Grid                                            Array      VDD     VSS
==============================================  =========  ======  ======
Release 1.2 (M8, M9 1.8 um; partition M7 /25)   50 um      1.32%   1.41%
Same                                            A          1.88%   3.99%
Same                                            B          1.88%   2.32%
Same                                            C          3.35%   3.38%
M8, M9 2.0 um, 1.0 um apart                     A          1.72%   3.59%
Same                                            B          1.72%   2.12%
Same                                            C          3.00%   3.05%
Same, partition M7 at a fiftieth of the side    B          1.54%   1.93%
Same, partition M7 at a hundredth of the side   B          1.30%   1.63%
==============================================  =========  ======  ======

Array A has VDD's columns over the centre lines and VSS 50 um east of VDD,
array B both rails' columns over the lines with VSS 50 um north of VDD, and
array C each rail's columns 25 um from the lines. With a bump every 100 um
along a line, the partition's current runs along the line to it. The wider
M8 and M9 straps and M7 straps at a hundredth of the partition's side,
which carry that current beside M9, brought VSS from 2.32% to 1.63%. The
last grid passed sign-off's DRC on that trial layout (3 of 3 items) before
it was committed. Array B with that grid is the one now built; the top
routes only its four clock legs over the partitions, between the M7 pairs.

4 Layout and sign-off
=====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
0df6668 and built both levels from RTL. Both levels routed with no
overflow left and no DRC from the router. The partition's layout came out
with the figures of release 1.2's (setup, hold, power, cell area and wire
length equal), and its two sign-offs failed only the record check, which
compares the run with ``runs/signoff.csv``::

    fail exceptions: 1, recorded as 2 (within 0.02)
    fail timed_endpoints: 23807, recorded as 21002 (within 420)

The new ``shift`` constraints time ``scan_en`` and drop its case analysis,
which accounts for both. The partition's timing figures were recorded again
(``--only timing --record``, commit 3daec3c). The top's sign-offs of that
run were stopped, since with the partition's runs failed its ``levels``
check would fail and its power would count the top alone. In the same
clone at commit 3daec3c, on the same layouts:

::

    signoff-pcl_part         SIGNOFF PASS pcl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-pcl_part_1300    SIGNOFF PASS pcl_part_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-pcl_top          SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff-pcl_top_1300     SIGNOFF PASS pcl_top_1300: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack is in ps; the top's setup at 840 ps is mode ``func`` (``shift``
+254.3 ps). The top's thinnest hold is a path between two of the result
FIFO's slot registers. Its DRC judged no violation, and the stock markers
that it leaves out rose to 1,584,359, with the denser M7, M8 and M9 straps.
The partitions' runs used the release bars. The top's ran with
``--record`` and wrote its new figures to ``runs/signoff.csv`` (the commit of this record), since the grid, the bumps and the constraints move them.

=============  ========  ========  ==========  =============  ====================  =====
Run            Setup     Hold      Power       Drop VDD/VSS   Mutants (control)     DRC
=============  ========  ========  ==========  =============  ====================  =====
pcl_part_1300  +29.6     +14.5     143.7 mW    0.64%          100% (95%)            0
pcl_part       +100.6    +14.5     138.0 mW    0.59%          100% (95%)            0
pcl_top_1300   +33.7     +11.5     615.7 mW    1.30%/1.63%    100% (100%)           0
pcl_top        +90.5     +11.5     590.7 mW    1.24%/1.56%    100% (100%)           0
=============  ========  ========  ==========  =============  ====================  =====

The project's checks ran on the layouts of that build, in the clone,
after the partition's runs::

    check-flat-timing        PASS      284s
    check-flat-timing-840    PASS      286s
    check-clocks             FAIL        1s  FAIL clocks SS top's tree -11.7 ps from the partitions' mean tree, share 10 ps
    check-budgets            PASS        0s
    check-cells-part         PASS        7s
    check-cells-top          PASS        5s
    sdc-part                 PASS       54s
    sdc-top                  PASS       50s
    check-sdc                PASS      236s
    check-sdc-bad            PASS      108s
    xprop                    PASS        2s
    xprop-final              PASS        6s
    scan-sim-part            PASS        2s
    scan-sim-top             PASS       11s

::

    Corner  Mode    Setup WNS    Setup TNS   Hold WNS     Hold TNS
    SS      func         24.7          0.0       46.2          0.0
    SS      shift       257.4          0.0       46.2          0.0
    FF      func        165.4          0.0       12.3          0.0
    FF      shift       482.8          0.0       12.3          0.0
    SS      func (840)   95.7          0.0
    scan_en in shift: setup +6919.4 ps (SS), hold +50.5 ps (FF)

    FAIL clocks SS: insertion 459.4 ps (limit 595), skew 21.4 ps (limit 100), tap spread 7.7 ps over
         5 taps (limit 20), leaf spread 19.5 ps at top (share 25), top's tree -11.7 ps from the
         partitions' mean (share 10)
    PASS budgets: 8 port groups of 4 copies, worst setup 50.9 ps (u_part2 scan_in), worst hold
         24.8 ps (u_part0 scan_in)
    PASS hold buffers: 291 cells, 22.3 um2, 0.67% of cell area, limit under 10%       (top)
    PASS SLVT share: 3607 of 16332 cells, 22.09%, limit 32%                           (top)

The CI entry point (``.ci/run``) passed 12 of 12 steps in a clean clone of
commit 0df6668 with an empty home folder, its top function step (bench,
coverage and mutants of ``pcl_top``) included.

5 The top's tree against the partitions'
========================================

The clock check's share for the top's tree below its tap (10 ps at SS) is
missed: 244.8 ps against the partitions' 256.5 ps. The tap arrives 6.9 ps
after the partitions' pins, so the mean insertions differ by only 4.8 ps.
The flow matches the top to the partitions by whole insertion, and it
takes a partition's mean latency as the midpoint of its timing view's
earliest and latest register (249.8 ps), 6.7 ps before the mean of its
registers. It added two delay stages below the tap at the tree step,
where it estimated the tree below the tap at 249.4 ps, and the routed tree
came out at 244.8 ps. A top built with the tap's leeway at 4 ps in place
of 8 ps got the same two stages and the same tree, and that change was
not kept.

In a scratch run of flat timing on the routed layout, the two delay
stages taken to their regular-threshold flavours (``BUFx4_ASAP7_75t_R``
and ``BUFx6f_ASAP7_75t_R``, same footprint) read::

    SS  top's tree +1.5 ps from the partitions' mean, insertion 470.8 ps, skew 29.4 ps
    FF  top's tree +12.9 ps, insertion 312.5 ps, skew 25.2 ps
    SS func setup +24.7 ps, FF func hold +12.3 ps (unchanged)

That change was not made to the layout, because the layout would then need
its sign-off again, and it stays open in the README.

6 Not run
=========

- No release was made. The top was not judged with the release bars on
  these layouts.
- Sign-off's IR figures are for the bump array and grid now committed; the
  trials of section 3 ran on release 1.2's design, not on these layouts.
- The image of the assembled block and the spare pictures were drawn again
  from this build's GDS and DEF; the spare tables did not change.
