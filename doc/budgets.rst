.. ------------------------------------------------------------------------
.. budgets.rst  Port, insertion and skew budgets of the partition
.. ------------------------------------------------------------------------

=================
Partition budgets
=================

The partition ``pcl_part`` is closed on its own with the port delays below,
so that the four copies and the top close together when each meets its
share. Every partition input is captured in a register behind at most a
buffer, and every output comes straight from a register. A boundary path is
therefore one register, a port buffer, the wire outside, an input buffer
(and any hold delay cells) and one register. All delays count from the mean
clock arrival at the registers of the partition that is being timed, which
is the reference of ``at_mean_arrival`` in the SDC. The figures are in ps.

1 Cell and wire figures
=======================

The figures below were taken from the kit's RVT Liberty at SS (0.63 V,
100 C) and FF (0.77 V, 0 C) with the timer, on a small netlist of the
cells named. LVT and SLVT cells are faster, so RVT is the safe side.

==========================================  ======  ======
Item                                        SS      FF
==========================================  ======  ======
SDFHx1 clock to QN, 1.5 fF                  77      35
BUFx4 driving a hop (10.5 fF)               61      29
BUFx4 as input buffer (1 fF)                45      22
BUFx8 and 100 um of M6 (18 fF, 10 ps RC)    65      31
HB1xp67 delay cell                          28      13
SDFHx1 setup                                41      19
SDFHx1 hold                                 -2      -1
==========================================  ======  ======

Wire figures are the platform's average signal values, 32 ohm/um and
0.173 fF/um. The longest hop between partitions was planned at 54 um (east
edge to north edge across the column), 9.3 fF with an RC delay of 8 ps,
and the budgets below keep that figure. With both key buses on the east
edge (specification, section 11.1) the pins of a hop stand at most about
40 um apart. Late delays carry the 5% derate (x 1.05) and early ones x
0.95.

2 Clock budgets
===============

The insertion and skew budgets of the block are split up in the
specification, under Insertion and Skew. Each partition must meet the
shares in this table, read from derated late arrivals at SS.

=================================================  ===================
Budget                                             Value
=================================================  ===================
Insertion, ``clk`` pin to every flop and SRAM      at most 290 ps
Leaf spread over its flops and SRAMs               at most 25 ps
Mean arrival against the top's tree                within 10 ps
Arrival at its ``clk`` pin against the other taps  within 20 ps
=================================================  ===================

SRAM clocks are not fed early. The port budgets below take 20 ps of clock
offset between two partitions and 30 ps between a partition and the top,
since only the taps and the tree means differ across a boundary. Leaf
spread is seen by each level's own timing against its mean.

3 Setup
=======

A hop between partitions, from a ``kout`` register to the next partition's
``kin`` register, adds up as follows at SS with the late derate.

===================================================  ========
Part of the hop                                      ps
===================================================  ========
Clock to QN and port buffer (launching partition)    145
Wire of the 54 um hop                                9
Input buffer, one delay cell, setup (receiving)      120
Clock offset between taps                            20
Setup uncertainty                                    25
Total, against the 840 ps period                     319
===================================================  ========

Each partition is timed with the outside of the hop as its port delay. The
launching side then has 840 - 25 - out ps for its own part and the
receiving side 840 - 25 - in ps. Both can sit at their limits at once, so
the hop closes by construction only when in + out >= 840 - 25 + 9 + 20 =
844 ps. The key budgets give 420 + 440 = 860 ps.

Paths from the top start at a register in the central column. The longest
is the table-write bus, broadcast from the write register at mid-height to
all four partitions; its farthest pin is about 290 um away, three repeated
M6 stages. The input budget of the top's groups is 30 (offset) + 81
(clock to QN) + 205 (wire) = 316 ps, rounded up to 500 ps so that the
write register can also stand at the south end of the column (430 um).

Hits go to the running merge in the column, at most 300 um away, through
the append logic of one merge step (about 150 ps). The output budget of the
hit group is 205 (wire) + 150 (merge) + 43 (setup) + 30 (offset) = 428 ps,
rounded up to 500 ps.

4 Hold
======

The key hops launch and capture on different branches of the tree, so
hold between neighbours is the tight case at FF. The hop without any delay
cell adds up as follows, with the early derate.

===================================================  ========
Part of the hop                                      ps
===================================================  ========
Clock to QN and port buffer (launching partition)    61
Launching register early against its mean            -12.5
Launching tap early against the receiving tap        -30
Input buffer (receiving partition)                   20
Receiving register late against its mean             -12.5
Hold time                                            +1
Hold uncertainty                                     -8
Slack                                                19
===================================================  ========

The 30 ps of offset at FF are the 20 ps between taps and 10 ps of derate
on the arms of the H-tree that two taps do not have in common. The budgets
must hold at worst, so in_min + out_min <= 8 + 0 - 30 = -22 ps. The inputs
take 0 ps and the outputs -30 ps. A launching partition must then show its data no earlier
than 38 ps after its mean (its own estimate is 48.5), and a receiving
partition must hold its registers for data that changes at its mean. The
receiving side has about 0.5 ps of its own to spare, so it repairs its
inputs with delay cells as needed. Across the boundary the budgets leave
8 ps beyond the hold uncertainty, whatever the spread of each side.

5 Port budgets
==============

The partition's SDC sets these delays for mode ``func``, as max and min
against the mean clock arrival. In ``shift`` every port takes 20% of the
10 ns period (2000 ps) with a min of 0. All inputs are driven by
``BUFx2_ASAP7_75t_R`` and ``clk`` by ``BUFx4_ASAP7_75t_R``, and every
output drives 10 fF.

==============================================  =====  =====  =====  =====
Group                                           In     In     Out    Out
                                                max    min    max    min
==============================================  =====  =====  =====  =====
``kin_valid``, ``kin_key``                      420    0
``gen``, ``wr_*``, ``rst_n``, ``scan_in``       500    0
``kout_valid``, ``kout_key``                                  440    -30
``hit_*``, ``scan_out``                                       500    -30
==============================================  =====  =====  =====  =====

The inside of the partition is left these allowances, each against 840 ps
less the 25 ps of setup uncertainty.

==============================================  ============  ========
Path inside the partition                       Allowance     Estimate
==============================================  ============  ========
``kin`` port to register, with setup            395           120
``gen``, ``wr_*``, ``rst_n`` port to register   315           120
Register to ``kout`` port                       375           145
Register to ``hit_*`` port                      315           145
==============================================  ============  ========

``rst_n`` of the partition is the top's synchronized core reset and is timed
as data. ``scan_en`` is static in functional use. The flow times mode
``func`` with it free, bounded by a 840 ps maximum delay, and sign-off holds
it at 0 in ``func`` and at 1 in ``shift``.

6 Boundary slack in flat timing
===============================

``make check-budgets`` reads, from flat timing of the assembled block in
mode ``func``, the worst slack of the paths through each port group of
every copy, setup at SS and hold at FF, and fails on a negative one. The
key output of ``u_part3`` drives nothing. This table gives the figures of
the layouts of release 1.0, in ps.

=========  =========  =======  =======  =======  =======  =======  =======  =======  =======
Group      Budget     Setup    Setup    Setup    Setup    Hold     Hold     Hold     Hold
           max / min  u_part0  u_part1  u_part2  u_part3  u_part0  u_part1  u_part2  u_part3
=========  =========  =======  =======  =======  =======  =======  =======  =======  =======
kin        420 / 0    375.1    337.9    334.6    347.3    62.7     104.9    103.3    102.3
gen        500 / 0    444.5    376.4    383.7    440.6    67.3     84.4     80.0     67.3
wr         500 / 0    189.3    105.4    102.7    168.1    72.4     145.0    145.0    78.2
rst_n      500 / 0    255.2    150.1    146.6    251.9    178.2    223.7    226.4    180.7
scan_in    500 / 0    388.5    118.9    131.1    386.7    26.4     177.0    179.1    27.4
kout       440 / -30  337.9    334.6    347.3    unused   104.9    103.3    102.3    unused
hit        500 / -30  143.3    120.3    99.7     92.1     136.8    62.5     63.3     137.0
scan_out   500 / -30  468.0    473.7    465.1    483.3    69.7     66.5     69.2     66.4
=========  =========  =======  =======  =======  =======  =======  =======  =======  =======

A session of the signed-off partition alone with these budgets gave the
worst slack of each group for comparison. Against it, the setup budgets
of the key and of ``gen`` are conservative by 180 to 290 ps at every copy,
and those of ``wr_*`` and the hits by 15 to 55 ps, which is where the
partition's own worst paths lie. The key budgets stay as they are, since
they follow from the hop rule of section 3 and no path inside the
partition is limited by them. The input hold budget of 0 ps is
conservative by 38 to 51 ps on the key, ``gen`` and ``wr_*`` from the
top, which costs the partition hold cells on those inputs, and the
``scan_in`` budget is about 5 ps optimistic at ``u_part0`` and
``u_part3``, where the top's port buffer drives the pin directly. Flat
timing still leaves +26.4 ps there.

A partition built with the key and top inputs at +20 ps, ``scan_in`` at
-10 ps and the key output at -45 ps had 137 fewer hold cells (6.7% of its
cell area against 7.3%), but the top rebuilt on it left the crossing
gcell one track over capacity, with its tree 26.7 ps wide before routing.
The budgets of section 5 therefore stand for release 1.0, and the change
is listed as open.
