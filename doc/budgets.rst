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

The budgets are derived for the 769 ps period of the 1.30 GHz grade. A
layout that meets them meets the specification's 840 ps as well. A hop
between partitions, from a ``kout`` register to the next partition's
``kin`` register, adds up as follows at SS with the late derate.

===================================================  ========
Part of the hop                                      ps
===================================================  ========
Clock to QN and port buffer (launching partition)    145
Wire of the 54 um hop                                9
Input buffer, one delay cell, setup (receiving)      120
Clock offset between taps                            20
Setup uncertainty                                    25
Total, against the 769 ps period                     319
===================================================  ========

Each partition is timed with the outside of the hop as its port delay. The
launching side then has 769 - 25 - out ps for its own part and the
receiving side 769 - 25 - in ps. Both can sit at their limits at once, so
the hop closes by construction only when in + out >= 769 - 25 + 9 + 20 =
773 ps. The key budgets give 400 + 380 = 780 ps. At 840 ps they were 420
and 440 ps, and the first layout at 769 ps left only 2.5 ps on the key
outputs, which carry hold buffers (section 4), so the output side gave up
60 ps and the input side 20 ps.

Paths from the top start at a register in the central column. The longest
is the table-write bus, broadcast from the write register at mid-height to
all four partitions; its farthest pin is about 290 um away, three repeated
M6 stages. The top's part is 30 (offset) + 81 (clock to QN) + 205 (wire) =
316 ps. The budget of ``wr_*`` is 420 ps, since the write register's clock
gate inside the partition sits near the root of its tree and needs its
enable 166 ps ahead of the registers' mean. With 500 ps it missed by 51 ps
at 769 ps. The group enables and reset keep 500 ps, which flat timing
shows 200 ps or more short of their real delay.

Hits go to the running merge in the column, at most 300 um away, through
the append logic of one merge step (about 150 ps). The top's part is 205
(wire) + 150 (merge) + 43 (setup) + 30 (offset) = 428 ps as estimated. The
budget is 400 ps, because flat timing of the first layout at 769 ps left
62 ps or more on every hit group with the partition timed at 440 ps, and
the partition's own worst path was then a hit output at +7.2 ps. The scan
outputs take 300 ps in mode ``func``, where flat timing left them 370 ps
or more.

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
must hold at worst, so in_min + out_min <= 8 + 0 - 30 = -22 ps. The key
inputs take +20 ps and the key outputs -45 ps, which gives -25 ps. A
launching partition must then show its data no earlier than 45 ps after
its mean, and a receiving partition must hold its registers for data that
changes 20 ps after its mean.

The inputs from the top (``gen``, ``wr_*``, ``rst_n``) come from registers
in the column, whose data changes at least 38 ps after the partition's
mean in release 1.0's flat timing, so they take +20 ps as well. At 0 ps,
as in release 1.1, the write-data inputs carried two to four hold buffers
each, and the partition's hold cells rose to 8.7% of its cell area at
769 ps. ``scan_in`` of ``u_part0`` and ``u_part3`` is driven straight from
the top's port buffer, which flat timing showed about 5 ps ahead of the
mean, so it takes -10 ps. The same hold budgets stand in mode ``shift``,
since the same registers and buffers drive the ports there.

5 Port budgets
==============

The partition's SDC sets these delays for mode ``func``, as max and min
against the mean clock arrival. In ``shift`` every port takes 20% of the
10 ns period (2000 ps) as its max, and the mins of the table. All inputs are driven by
``BUFx2_ASAP7_75t_R`` and ``clk`` by ``BUFx4_ASAP7_75t_R``, and every
output drives 10 fF.

==============================================  =====  =====  =====  =====
Group                                           In     In     Out    Out
                                                max    min    max    min
==============================================  =====  =====  =====  =====
``kin_valid``, ``kin_key``                      400    20
``gen``, ``rst_n``                              500    20
``wr_*``                                        420    20
``scan_in``                                     500    -10
``kout_valid``, ``kout_key``                                  380    -45
``hit_*``                                                     400    -30
``scan_out``                                                  300    -30
==============================================  =====  =====  =====  =====

The inside of the partition is left these allowances, each against 769 ps
less the 25 ps of setup uncertainty.

==============================================  ============  ========
Path inside the partition                       Allowance     Estimate
==============================================  ============  ========
``kin`` port to register, with setup            344           120
``gen``, ``rst_n`` port to register             244           120
``wr_*`` port to register or clock gate         324           120
Register to ``kout`` port                       364           145
Register to ``hit_*`` port                      344           145
==============================================  ============  ========

``rst_n`` of the partition is the top's synchronized core reset and is timed
as data. ``scan_en`` is static in functional use. The flow times mode
``func`` with it free, with the 500 ps input budget of the top's inputs
and two cycles for setup once the tree is built. Sign-off holds it at 0 in
``func`` and in ``shift`` times it as an input that changes 0 to 2 ns after
the mean clock arrival (Specification, section 10.6).

6 Boundary slack in flat timing
===============================

``make check-budgets`` reads, from flat timing of the assembled block in
mode ``func`` at 769 ps, the worst slack of the paths through each port
group of every copy, setup at SS and hold at FF, and fails on a negative
one. The key output of ``u_part3`` drives nothing. This table gives the
figures of release 1.2's layouts (commit d9e987c), in ps.

=========  =========  =======  =======  =======  =======  =======  =======  =======  =======
Group      Budget     Setup    Setup    Setup    Setup    Hold     Hold     Hold     Hold
           max / min  u_part0  u_part1  u_part2  u_part3  u_part0  u_part1  u_part2  u_part3
=========  =========  =======  =======  =======  =======  =======  =======  =======  =======
kin        400 / 20   264.2    233.0    214.2    235.5    49.8     101.3    96.1     99.4
gen        500 / 20   336.3    260.8    310.8    415.0    47.1     80.3     76.0     53.6
wr         420 / 20   180.0    51.1     50.9     180.2    60.6     151.9    151.2    64.4
rst_n      500 / 20   149.6    170.7    167.3    146.9    183.7    174.1    176.7    185.6
scan_in    500 / -10  294.3    77.2     104.8    319.1    32.2     161.9    164.0    27.3
kout       380 / -45  233.0    214.2    235.5    unused   101.3    96.1     99.4     unused
hit        400 / -30  111.3    95.6     109.4    72.6     131.3    61.6     64.0     131.4
scan_out   300 / -30  381.4    374.3    393.5    362.7    84.4     84.7     79.6     85.9
=========  =========  =======  =======  =======  =======  =======  =======  =======  =======

Every group keeps at least 50 ps of setup and 27 ps of hold across the
boundary. The partition's own sign-off at 769 ps gave +29.6 ps of setup
and +14.5 ps of hold with these budgets, and its hold cells fell from
2,211 in release 1.1 to 1,792 (5.7% of its cell area), since the
write-data and key inputs no longer carry delay cells. The setup budgets
of the key and of ``gen`` stay conservative by 200 ps or more, because
they follow from the hop rule of section 3 and no path inside the
partition is limited by them.
