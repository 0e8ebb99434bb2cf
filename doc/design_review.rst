.. ------------------------------------------------------------------------
.. design_review.rst  Review findings on the plan and their fixes
.. ------------------------------------------------------------------------

=========================
Sanicle-PCL Design Review
=========================

1 Findings
==========

The plan was reviewed before design work, with only the requirements and
the plan as input. Concrete cases were worked through it, and each fault is
reported with the case that shows it (R1 to R14). A second reading of the
fixed plan found four more (C1 to C4). The plan changes that the layout
runs called for were read the same way, against the failing run (L1 and
L2). The plan's 1.30 GHz grade for release 1.2 was then reviewed against
the budgets, limits and mode changes that it brings in, with the
requirements and the whole plan as input, and six more were found (G1 to
G6). Every fix is now part of the specification. The table lists each
finding with the test or run that covers it. Testbench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Commit A is accepted and ``rst_n`` is then held for 10 us. The ``clk``
       side never acknowledges, the next staging write waits for A, and
       ``hreadyout`` stays low for about 5,000 ``hclk`` cycles, so the fabric
       is blocked.
     - serious
     - The core reset reaches ``hclk`` through its own synchronizer
       (``CORE_RESET``). While it is set a ``COMMIT`` gets ERROR at once, a
       pending request is dropped and ``LOST`` records the lost commit. Staging
       writes wait only for the copy, and every wait state is bounded.
     - ``+test=core_reset``, ``+test=commit_reset``
   * - R2
     - Commit A's token runs toward the action table when ``hresetn`` clears
       the ``hclk`` side. Commit B raises the request, A's acknowledge is taken
       as B's, and B is reported done but never written. A staging register
       cleared by ``hresetn`` could also commit zeros.
     - serious
     - The acknowledge rises when the word is copied and falls only after the
       token has passed the last table and the request is low. After
       ``hresetn`` the handshake counts as busy for two cycles while the
       acknowledge synchronizer fills, and no request is raised while the
       synchronized acknowledge is high. The staging register has no reset.
     - ``+test=bus_reset``, ``+test=commit_reset``
   * - R3
     - Taps 20 ps apart, the top's tree 30 ps off the partitions' and SRAM
       clocks 40 ps early gave 90 to 120 ps between sinks before leaf spread
       and OCV, against 100 ps. The early SRAM clocks also shrank to about
       21 ps at FF, short of the SRAMs' 50 ps hold.
     - serious
     - Skew is budgeted as 20 ps between taps, 10 ps between the top's and
       the partitions' trees, 25 ps of leaf spread and 40 ps of OCV (95 ps),
       measured over every flop and SRAM clock pin at SS with derates. SRAM
       clocks are not fed early, and SRAM hold is met by one delay cell on each
       shared net.
     - clock report (flat timing)
   * - R4
     - Partition leaves at 260 + 290 ps become 577 ps with the 5% derate, and
       a top tree 30 ps later reaches 609 ps, over the 595 ps limit.
     - moderate
     - The H-tree gets 240 ps, each partition at most 290 ps and the top 260
       to 290 ps, with 27 ps of derate and 38 ps in reserve. Insertion is read
       from derated late arrivals. The top's window is narrowed by G6.
     - clock report (flat timing)
   * - R5
     - A result FIFO sized to the 19 results in flight, with a 22-edge credit
       loop (latency, pop, registered return, registered ``key_ready``),
       gives 19/22 = 0.86 keys per cycle.
     - moderate
     - 22 credits and 22 FIFO entries, counting the output register, which is
       the result register. One more of each for every register added to the
       loop.
     - ``+test=workload``, ``+test=backpressure``
   * - R6
     - With ``HIT_STAGES`` at 6 and rules 0 to 6 and 256 matching, the result
       listed 0 to 5 and then 256, and rule 6 was missing.
     - moderate
     - Each partition raises ``hit_more`` when matches remain after its last
       stage, and the merge appends nothing after such a partition, so the
       result is always a correct prefix.
     - ``+test=partitions``, with 0, 1, ``HIT_STAGES``, ``HIT_STAGES`` + 1
       and 256 matches in one partition, also with ``HIT_STAGES`` = 6
   * - R7
     - Mirroring one master keeps its north edge on the channel and its east
       edge on the column, but the key chain alternates channel and column
       hops, so a single key-out edge gave a 190 um hop along a crowded
       channel.
     - moderate
     - ``kin_*`` on the east edge and ``kout_*`` on the north edge, both near
       the corner that faces the centre, giving hops of about 26, 54 and
       26 um. Replaced by L2: both buses on the east edge at that corner.
     - floorplan check
   * - R8
     - After ``rst_n`` alone the key-bit selection returned to its default, so
       the group-select table was read at other addresses and partitions
       skipped their reads with no error.
     - moderate
     - The selection is table state, written only by commits, kept through
       both resets and undefined after power-up until written.
     - ``+test=core_reset``
   * - R9
     - The kit's SRAM models are an empty stub or OR each write into the old
       word and drive X when not read, so a rewritten action read back as the
       OR of both words.
     - moderate
     - Each wrapper's macro has a project model in which a write replaces the
       word and an unread output is unknown, and every consumer masks an
       unread output.
     - ``+test=overwrite``, with a word overwritten by one with fewer bits set
       in every table
   * - R10
     - A clock gate enabled by the stage's own valid bit stopped the stage
       behind a bubble, so its valid bit stayed set, the next stage loaded the
       same key twice, and a reset in that time never reached it.
     - moderate
     - Clock gates serve data registers only, enabled by the incoming valid
       bit. Valid bits, credits, pointers, handshake state and synchronizers
       stay on the free-running clock.
     - ``+test=core_reset``, with duplicate results checked by the scoreboard
   * - R11
     - Through the synchronizers ``key_ready`` stays high for two or three
       ``clk`` cycles after ``rst_n`` falls, and a ``COMMIT`` in that window
       gets OKAY, which outcomes stated against the raw pins did not allow.
       With separate synchronizers in each clock, the ``clk`` side also
       entered reset up to 2.4 ns before the register block refused a
       ``COMMIT``, so a ``COMMIT`` was answered OKAY while the core was in
       reset.
     - minor
     - Every reset outcome is stated in synchronized cycles, from the pin's
       edge to the first cycle in which each port again accepts a transfer.
       ``rst_n`` enters through ``hclk`` alone, the ``clk`` side takes its
       reset from there, and the register block takes a ``COMMIT`` again
       only once the ``clk`` side's release is seen, so a ``COMMIT`` is
       answered OKAY only while the ``clk`` side is out of reset
       (Interface, section 5, Specification, section 7.2).
     - ``+test=core_reset``, ``+test=bus_reset``, each with keys offered
       during the reset and an access in the first cycle after it;
       ``+test=commit_reset`` with a ``COMMIT`` at each ``hclk`` edge
       around the fall of ``rst_n`` at eight pin phases and around short
       pulses
   * - R12
     - Sending all 32 group enables to partition 0 needs a partition number
       inside each partition, which identical netlists do not have.
     - minor
     - The top delays each partition's eight enables to meet its key and
       drives them on ``gen[7:0]``.
     - ``+test=traffic``
   * - R13
     - A partition clock pin at the centre of the outline falls on the seam of
       the two middle SRAM columns, where no root buffer can be placed.
     - minor
     - The pin is at mid-height over the logic channel nearer the top's
       column, and the mirrored copies stay symmetric about the block's
       centre, which also shortens the H-tree.
     - floorplan check, clock report (flat timing)
   * - R14
     - At a 140 um bump pitch the top's drop reaches about 2%, all of its
       share of the 3% limit.
     - minor
     - Feed points on M9 on a 100 um pitch for each rail, stated in the
       integration notes. Replaced by the bump array of L1.
     - IR analysis
   * - C1
     - A core reset between the acknowledge and the action table's write lost
       the word without setting ``LOST``, because the commit no longer counted
       as outstanding once the acknowledge had fallen.
     - serious
     - A commit is outstanding until two ``hclk`` cycles after the synchronized
       acknowledge is seen low, and ``LOST`` is set if ``CORE_RESET`` rises
       within that window.
     - ``+test=commit_reset``, ``+test=core_reset``
   * - C2
     - An asynchronous assertion of ``rst_n`` could let an SRAM sample a write
       enable while its address select changes, and write a wrong word.
     - serious
     - Every reset is synchronized on both edges, and every ``clk``-domain flop
       uses a synchronous reset, so SRAM enables, write enables and address
       selects are timed as data.
     - ``+test=core_reset``, which check the tables
       after resets in mid-traffic
   * - C3
     - The top's IR analysis carried only the top's own SRAM power (14 mW),
       under 5% of the partitions' SRAM load (288 mW).
     - moderate
     - The top's analysis gives each partition 72 mW of SRAM power plus its
       measured logic and clock power, drawn at its M6 supply pins.
     - IR analysis
   * - C4
     - Software could not tell when a commit takes effect, because the
       ordering point is the bubble and not the AHB response.
     - moderate
     - ``STATUS.BUSY`` clears only after the last table write, so keys
       accepted after ``BUSY`` reads 0 see the new contents. The bubble is
       stated as the ordering point.
     - ``+test=busy``, ``+test=traffic``
   * - L1
     - The top's first whole sign-off run read a static drop of 35.8% on VSS
       and 18.6% on VDD. Each bump fed one 1.6 um box on a 1.6 um M9 strap,
       16 um from the nearest M8 crossing, and the 44 mA of one VSS bump
       crossed 4 ohm of strap. The plan's staggered array also left VSS 25
       bumps against 36 for VDD (3.6% in a trial with the new grid).
     - serious
     - Bumps are 16 um pads that feed their rail at every M8 and M9 crossing
       of that rail under the pad. M8 and M9 carry 2 um straps on a 6 um
       pitch, and the top's SRAMs get their own M5 to M7 grid. The analysis
       draws each partition's power at the middle of its M6 straps, a line
       down its centre, so each partition gets an M7 pair on that line and
       M7 straps at a hundredth of its side, and R14's 100 um array has its
       columns over the two lines, with VSS 50 um north of VDD.
     - IR analysis
   * - L2
     - With ``kin_*`` on the east edge and ``kout_*`` on the north edge, the
       buses into and out of ``u_part1`` both crossed the column's edge
       inside the channel beside its inner corner, where the gcells are
       half blocked. The routed hop from ``u_part1`` to ``u_part2`` reached
       78.3 um against the 76 um that the key budgets leave for wire, 77.5 um
       with the two buses in opposite bit order, and 62.9 um with the pins
       one track apart, but the global route of another layout with those
       pins overflowed by one track at that corner.
     - minor
     - The plan's single key-out edge was rejected (R7) for a hop along the
       channel, but each copy's east edge faces the column, and both buses
       on it at the corner keep every hop in the column. ``kin_*`` and
       ``kout_*`` stand on the east edge within 12 um of the north-east
       corner, bit by bit in turn and one routing track apart. The hops
       routed to 49.6, 41.0 and 46.7 um, with no overflow.
     - cell checks of the top
   * - G1
     - The plan's grade gave the result FIFO twenty slots. With 22 credits
       and the result register as the FIFO's output register it needs 21.
       With twenty, the 22nd result accepted under back-pressure has no
       place, or the rate falls to 21 keys in 22 cycles. The slot count also
       sets the fanout of ``res_ready`` that the grade has to cut.
     - minor, serious as written
     - The plan names 21 slots, which the RTL already had (22 entries with
       the result register), and the slots' enables are sized for them.
     - ``+test=backpressure``, which holds ``res_ready`` low until the
       credits run out, and ``+test=workload`` at one key per cycle, both of
       the locked testbench
   * - G2
     - Registering ``res_ready`` to shorten its path puts a register in the
       credit loop, which then needs a 23rd credit and FIFO entry. 23 keys
       are then accepted under back-pressure, and ``key_ready`` rises one
       cycle later after a result is taken, against the 22 outstanding keys
       and the credit return that the interface states.
     - moderate
     - ``res_ready`` is not registered, and the loop keeps its 22 credits and
       entries. Its fanout is cut inside the loop instead. Each slot's clock
       gate opens on the push and the slot's write pointer alone, so
       ``res_ready`` reaches only the pointers, the fill level and the result
       register's clock gate.
     - ``+test=backpressure`` and ``+test=workload`` of the locked
       testbench, with their credit checks
   * - G3
     - Clocked spare flops with tied inputs on no scan chain break full
       scan, and the shift simulation would not see them.
     - minor
     - Spare flops are scan flops with D tied, stitched into the ``clk``
       chains, and the chain lengths count them.
     - scan shift simulation through every chain, with the spare flops in
       the chain lengths (``make scan-sim-part``, ``make scan-sim-top``)
   * - G4
     - The plan's rounded partition side of 265 um gives 70,225 um2 against
       the goal of 66,500 to 69,500 um2, and its die of 570 x 542 um gives
       308,940 um2 against at most 306,000 um2.
     - minor
     - The grade keeps the released outlines, a partition 261.36 um square
       and a block of 562.68 x 534.60 um.
     - outline goals of both levels' sign-off configurations
   * - G5
     - The plan's IR estimate at 1.30 GHz scaled the SRAM power with the
       clock, although the specification fixes the SRAM figures of the IR
       analysis.
     - minor
     - Only logic and clock power grow with the clock, by about 9%, so the
       static drop grows by less than 9% and stays within each level's share.
     - IR drop check of both sign-offs, with the power that each rests on
   * - G6
     - The insertion budget let the top's tree stand up to 30 ps below the
       partitions' (260 to 290 ps) against its skew share of 10 ps, and
       20 + 30 + 25 + 40 ps gives 115 ps against the 100 ps limit.
     - minor
     - The top's tree stands within 10 ps of the partitions' mean, which is
       280 to 290 ps in the insertion budget. Release 1.1 already held it
       6.4 ps from that mean at SS, so only the budget table changed.
     - clock report at SS and FF on the assembled block
       (``make check-clocks``)
