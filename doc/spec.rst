.. ------------------------------------------------------------------------
.. spec.rst  Specification of the Sanicle-PCL classifier
.. ------------------------------------------------------------------------

=========================
Sanicle-PCL Specification
=========================

1 Design
========

Sanicle-PCL is the multi-match packet classifier of one ingress pipeline of
a security switch ASIC. In every cycle of its 1.19 GHz clock it accepts one
108-bit key with a 16-bit tag, compares the key with up to 1,024 ternary
rules, and returns the first eight matching rules in priority order with the
64-bit action of the first. The header parser drives the key link from the
west, the policer takes the result link to the north, and software writes
the tables through an AHB-Lite port on the south edge. The block is built in
ASAP7 as one top level, ``pcl_top``, with four instances of one hardened
partition, ``pcl_part``.

The clock rate follows from the line rate. A 64-byte frame takes 84 bytes of
an 800 Gb/s line with its preamble and gap, which gives 1.19 frames per
nanosecond, so the block must take one key in every cycle. Release 1.2
is laid out for a faster grade at 1.30 GHz with the same function
(section 10.1).

The rule store is sliced by key bits. Each partition holds 256 rules in
eighteen 64 x 256 SRAMs, one for each 6-bit slice of the key. Word *v* of
SRAM *i* holds the vector of the partition's rules that accept the value *v*
in slice *i*, so the AND of the eighteen words read for a key is the
partition's 256-bit match vector. A chain of find-first-and-clear stages
turns the vector into rule indices, one per stage, as the multi-match
prioritizer of *A Customized TCAM Architecture for Multi-Match Packet
Classification* (section III) does over several cycles. Here the chain is
unrolled, so that the block takes a key in every cycle. A group-select table
at the top plays the part of the partition selection of the same paper
(section V). Its word enables 32 groups of 32 rules, and a partition with no
group enabled does not read its SRAMs.

Priority follows the rule number. Rule *R* (0 to 1023) is local rule
*R* mod 256 of partition *R*/256, and lower numbers rank higher, so
partition 0 holds the highest-priority rules.

A rule *R* matches a key *K* when both of these hold:

- bit *R*/32 of the group-select word at address *G(K)* is 1,
- for every slice *i* from 0 to 17, bit *R* mod 256 of word
  ``K[6i+5:6i]`` of match SRAM *i* of partition *R*/256 is 1.

Bit *j* of the group-select address *G(K)* is ``K[sel_j]`` when the
selection index ``sel_j`` is below 108, and 0 otherwise. The result lists
the matching rules in increasing order, cut as section 4 describes. Software
derives the match words from its ternary rules and must enable every group
that can match a key with a given address. The hardware only masks.

2 Names
=======

The names in this table are fixed, because the locked limits, the
constraints and the floorplan scripts use them.

==========================================  ==============================================================
Item                                        Name
==========================================  ==============================================================
Top level                                   ``pcl_top``
Partition                                   ``pcl_part``, instances ``u_part0`` to ``u_part3``
Core clock and reset                        ``clk``, ``rst_n``
AHB clock and reset                         ``hclk``, ``hresetn``
Modes                                       ``func``, and ``shift`` (scan shift)
Key link, west edge                         ``key_valid``, ``key_ready``, ``key_data[107:0]``, ``key_tag[15:0]``
Result link, north edge                     ``res_valid``, ``res_ready``, ``res_data[163:0]``
AHB-Lite, south edge                        ``hsel``, ``haddr[11:0]``, ``htrans``, ``hwrite``, ``hsize``,
                                            ``hburst``, ``hprot``, ``hwdata[31:0]``, ``hready``,
                                            ``hreadyout``, ``hrdata[31:0]``, ``hresp``
Scan, south edge                            ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
Encoder stages per partition                ``HIT_STAGES`` (``rtl/pcl_params.vh``), planned 8, accepted 6 to 8
Match SRAM, group-select, action macros     ``fakeram7_64x256``, ``fakeram7_256x32``, ``fakeram_256x64``
==========================================  ==============================================================

The partition's ports are grouped by interface with these prefixes. All four
instances share one netlist, so nothing in a partition depends on its
position. The ports themselves are listed in the Sanicle-PCL Interface
document.

=========================  ==================================================  ====================
Interface                  Ports                                               Edge (own frame)
=========================  ==================================================  ====================
Key in                     ``kin_valid``, ``kin_key``                          east, near the NE corner
Key out                    ``kout_valid``, ``kout_key``                        east, near the NE corner
Group enables              ``gen[7:0]``                                        east
Table write                ``wr_en``, ``wr_mem``, ``wr_addr``, ``wr_data``     east
Hits                       ``hit_valid``, ``hit_count``, ``hit_more``,         east
                           ``hit_rule``
Reset and scan             ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   east
Clock                      ``clk``                                             M6 pin inside the outline
=========================  ==================================================  ====================

The RTL has one module for each of these units.

=======================  ===============================================================
Module                   Unit
=======================  ===============================================================
``pcl_part``             hardened partition
``pcl_match_and``        AND of the nine SRAM reads of one logic channel
``pcl_ffc_stage``        one find-first-and-clear stage
``pcl_input_stage``      key input register, credits, bubble insertion, ``key_ready``
``pcl_merge_stage``      one step of the running merge
``pcl_result_fifo``      result FIFO, whose output register is the result register
``pcl_ahb_regs``         AHB-Lite slave, staging register, commit request, status
``pcl_commit_ctrl``      ``clk`` side of a commit, write register, acknowledge
``pcl_sram_match``       wrapper of the match SRAM
``pcl_sram_gsel``        wrapper of the group-select SRAM
``pcl_sram_action``      wrapper of an action SRAM
``pcl_clock_gate``       wrapper of the clock gate cell
``pcl_sync2``            two-flop synchronizer without reset
=======================  ===============================================================

3 Pipeline
==========

Edges are counted from the accept edge *A*, the rising ``clk`` edge at which
``key_valid`` and ``key_ready`` are both high. The table gives the edge at
which each step is registered, with *p* the partition (0 to 3) and *H* equal
to ``HIT_STAGES``. The last column gives the edges for *H* = 8.

===================  ====================================================================  =========  ==============
Edge                 Registered                                                            Level      *H* = 8
===================  ====================================================================  =========  ==============
A                    key, tag and valid in the input register, or the write token          top        A
A+1                  group-select SRAM samples *G(K)*, key moves on                        top        A+1
A+2                  32 group enables registered, key, valid and ``gen`` of                top        A+2
                     partition 0 driven to ``u_part0``
A+3+p                ``kin`` register of partition *p* (key, valid, ``gen``, ``wr_*``)     partition  A+3 to A+6
A+4+p                eighteen SRAMs sample the key slices, enabled when the slot           partition  A+4 to A+7
                     is valid and any ``gen`` bit is set, or for a write
A+5+p                AND of the eighteen reads, masked by the expanded group enables,      partition  A+5 to A+8
                     in the match register
A+6+p to A+5+H+p     find-first-and-clear stages, one hit each                             partition  A+6 to A+16
A+6+H+m              merge step *m* appends partition *m*'s list (*m* = 0 to 3)            top        A+14 to A+17
A+10+H               action SRAM of the first hit samples its address                      top        A+18
A+11+H               result register loaded, ``res_valid`` high after this edge            top        A+19
===================  ====================================================================  =========  ==============

The latency from the accept edge to the edge after which ``res_valid`` is
high is therefore 11 + ``HIT_STAGES`` cycles when no earlier result waits in
the FIFO. This gives 19 cycles with eight stages, 18 with seven and 17 with
six, against the limit of 22. The result can be taken at the next edge
(A+20 with eight stages).

The tag waits in a delay line at the top, and partition *p*'s eight group
enables wait *p* cycles in another, so that each partition gets its own
enables with its key. Partition *p* above 0 takes its key from partition
*p*-1's ``kout`` port. Every partition input is captured in a register
before any logic except buffers, and every partition output and every output
of the top comes straight from a register, so each boundary is one
register-to-register path with a budget.

4 Matching and merge
====================

4.1 Find-first-and-clear
------------------------

Bit 0 of a match vector is local rule 0, the highest priority. A stage takes
a vector *v*, reports the position of its lowest set bit as its hit, and
passes on *v* with that bit cleared. A stage with *v* = 0 reports no hit, so
each stage reports at most one. A partition's ``hit_count`` is the number of
stages that found a hit, ``hit_rule`` slot *s* holds the hit of stage *s* + 1
for *s* below ``hit_count``, and the other slots read zero. ``hit_more`` is
set when the vector left after the last stage is not zero. Each stage uses a
log-depth prefix OR and a parallel encoder, and its registers stand beside
each other in the logic channel.

4.2 Merge and the prefix rule
-----------------------------

The merge keeps a running list of up to eight rules, its count and a stop
flag, all cleared for each key. At step *m* the list takes partition *m*'s
hits, unless stop is set. The hits are appended as rule numbers
{*m*, ``hit_rule[s]``} from slot ``count`` on, the list is cut at eight, the
count becomes the smaller of 8 and ``count`` + ``hit_count``, and stop is set
when partition *m* raised ``hit_more``. The action is read for rule0 when the
count is above zero and is zero otherwise.

The result is always a correct prefix of the matching rules in priority
order. A partition that stopped with matches left ends the list, because
every rule of a later partition ranks below the ones it left. With eight
stages the count is below eight only when fewer than eight rules match. With
fewer stages the count can be below eight while more rules matched.

4.3 Example
-----------

With ``HIT_STAGES`` = 6, let rules 0 to 6 and 256 match a key. The table
shows the partition outputs and the list after each merge step.

=====  ================================================  ===============================
Step   Partition *m* outputs                             List after the step
=====  ================================================  ===============================
0      count 6, rules 0, 1, 2, 3, 4, 5, ``hit_more`` 1   0, 1, 2, 3, 4, 5 (count 6), stop
1      count 1, rule 0, ``hit_more`` 0                   unchanged, stop was set
2      count 0, ``hit_more`` 0                           unchanged
3      count 0, ``hit_more`` 0                           unchanged
=====  ================================================  ===============================

The result has count 6, rules 0 to 5 in slots 0 to 5, zero in slots 6 and 7,
and the action of rule 0. Rule 256 is left out, because rule 6 ranks above
it and was not reported. With eight stages partition 0 reports rules 0 to 6
with ``hit_more`` at 0, partition 1 adds rule 256, and the result holds
rules 0 to 6 and 256 with count 8.

5 Credits and result FIFO
=========================

Back-pressure uses credits, so that the pipeline never stalls and no stall
signal crosses a partition. The input stage holds 22 credits. A credit is
taken at the accept edge. At a pop edge *P* (``res_valid`` and ``res_ready``
both high) the FIFO loads a credit return register at its north end. The
input stage counts the return into ``key_ready`` at *P* + 1, and the freed
credit can take a key at *P* + 2. ``key_ready`` is high only while a credit
is free and no bubble is being inserted.

A credit taken at *A* can be used again at *A* + 22 at the earliest, as this
table shows for eight stages. The loop therefore holds 22 credits when the
block takes a key in every cycle.

=================================================  ========  =====
Step                                               Edge      Adds
=================================================  ========  =====
Latency, accept to result register                 A+19      19
Pop, which loads the credit return register        A+20      1
Registered return counted into ``key_ready``       A+21      1
Registered ``key_ready`` takes the next key        A+22      1
Total                                                        22
=================================================  ========  =====

At most 22 results are outstanding, so the result FIFO has 22 entries,
counting its output register, which is the result register. A push never
meets a full FIFO. An empty FIFO passes a result straight into the output
register. Each register added to the loop adds one credit and one entry.
With fewer stages the loop is shorter and the 22 credits are kept. The write
token of a commit takes no credit and yields no result, so a commit
completes even while no credit is free.

6 Table writes
==============

6.1 Commit
----------

Software writes one whole word at a time. It fills the staging register
(eight 32-bit words ``STAGE0`` to ``STAGE7`` and ``TARGET``) in the ``hclk``
domain and then writes ``COMMIT``. A four-phase request and acknowledge,
each synchronized by two flops, moves the word into the write register of
the ``clk`` domain in these steps:

1. The ``hclk`` side raises the request when it answers ``COMMIT`` with OKAY.
2. The ``clk`` side sees the request, copies the staging register and target
   into its write register, raises the acknowledge and asks the input stage
   for a bubble.
3. The ``hclk`` side sees the acknowledge and drops the request. From here
   a staging write no longer waits.
4. The input stage holds ``key_ready`` low for one cycle and loads a write
   token into the input register instead of a key. The edge at which it does
   so is the bubble edge *B*. No key is accepted at *B*.
5. The target table is written as the token passes its read stage.
6. The ``clk`` side drops the acknowledge once the token has passed the
   action table's stage and the request is low.
7. The ``hclk`` side sees the acknowledge low. The commit stays outstanding
   for two more ``hclk`` cycles and is then complete.

The staging register is held while the request is high and the word is not
yet copied, so the copy needs no synchronizer. Its path to the write
register is bounded by a maximum delay on the data path alone (section 10.7).
The write register holds the word until the acknowledge falls.

6.2 Write stages
----------------

Each commit writes exactly one table, at the edge at which the token's slot
would have read it. The table gives that edge. A write replaces the whole
word.

================================  =============  ============================================
Table                             Written at     Written by
================================  =============  ============================================
Key-bit selection (8 indices)     B+1            register at the top
Group-select, 256 x 32            B+1            ``fakeram7_256x32`` at the top
Match SRAM of partition *p*       B+4+p          ``wr_en`` of ``u_partP`` in the token's slot
Action table of partition *p*     B+10+H         ``fakeram_256x64`` at the top
================================  =============  ============================================

The top broadcasts ``wr_mem``, ``wr_addr`` and ``wr_data`` to all four
partitions and raises only the target partition's ``wr_en``, with the timing
of ``kin_valid`` for the token's slot.

6.3 Ordering
------------

The bubble edge is the ordering point. Every key accepted before *B* sees
the old contents of every table, and every key accepted after *B* sees the
new contents. The AHB response is not the ordering point, because the
request crosses a synchronizer before the bubble is inserted, so keys
accepted between the OKAY of ``COMMIT`` and *B* still see the old contents.
``STATUS.BUSY`` clears only when the commit is complete, after the last
write, so every key accepted after a read that returns ``BUSY`` = 0 sees the
new contents. Commits are carried out one at a time, in the order of their
OKAY responses.

6.4 Occupancy and wait bounds
-----------------------------

One commit occupies the handshake for about 16 ``hclk`` cycles with eight
stages (estimate, with the synchronizers at their slowest). The request
reaches the write register within 4 ``clk`` edges, the bubble follows 2
edges later, the token reaches the action table 18 edges after that, and the
acknowledge falls 1 or 2 edges later, about 26 ``clk`` cycles (22 ns) in all.
The falling acknowledge then takes up to 3 ``hclk`` cycles through its
synchronizer, and the commit stays outstanding for 2 more.

Every wait state is bounded while ``clk`` runs. A ``COMMIT`` gets at most 20
wait states. A staging or ``TARGET`` write waits only for the copy, which
takes about 5 ``hclk`` cycles (estimate), and gets at most 8 wait states.
A core reset ends both waits early, because the pending request is dropped
and a waiting ``COMMIT`` gets ERROR (section 7.2).

7 Reset
=======

7.1 Scheme
----------

Each reset pin is asynchronous and active low, and both of its edges are
synchronized. ``hresetn`` reaches ``hclk`` through a ``pcl_sync2``. ``rst_n``
reaches ``hclk`` through a ``pcl_sync2`` (``u_core_reset_sync``). The
``hclk`` register ``core_release`` falls with that synchronizer's output and
rises only once the ``clk`` side is seen in reset, so that every pulse the
synchronizer takes reaches the ``clk`` side, which takes its reset from
``core_release`` through a second ``pcl_sync2`` (``u_reset_sync``). The core
thus enters reset only after the register block refuses a ``COMMIT``. A
third ``pcl_sync2`` (``u_core_ready_sync``) brings the ``clk`` side's reset
back to ``hclk``. ``CORE_RESET`` is set while the first synchronizer reads
reset, ``core_release`` is low or the third reads reset, so a ``COMMIT`` is
taken again only once the ``clk`` side has left reset. Every other flop takes a synchronous reset
from its domain's synchronized reset. The partition registers its ``rst_n``
input once and uses that register, so it enters and leaves reset one edge
after the top. The acknowledge synchronizer has no reset, and for the first
two cycles after ``hresetn`` the ``hclk`` side counts the handshake as busy
while that synchronizer fills.

Only control state is reset: valid bits, credits, FIFO pointers, the commit
handshake, the AHB state and ``LOST``. Data registers, the staging register,
``TARGET``, the key-bit selection and the SRAM contents are never reset.
Because every enable, write enable and address select of an SRAM comes from
a flop with a synchronous reset, these are timed as data and a reset can
never change one in the window in which the SRAM samples it.

Each reset pin must be held low for at least three ``hclk`` cycles (6 ns),
so that its synchronizer sees it, and ``hclk`` must run during a core reset.

Edges below are counted in the clock of the domain concerned, and *S* is
the edge at which the first synchronizer flop of that domain takes the new
level. In ``hclk`` that is the first rising edge after the pin changes, or
the second when the pin changes within its setup and hold window. In
``clk`` it is the first or second edge after ``hclk`` edge S+2, at which
``core_release`` changes.

7.2 Core reset alone
--------------------

This table gives the outcome of ``rst_n`` at each ``clk`` edge. Its *S*
follows edge S+2 of the ``hclk`` table below, so the ``clk`` side enters
reset at least one ``hclk`` and two ``clk`` cycles after ``CORE_RESET`` is
set.

======  ===================================================  ===================================================
Edge    After the pin falls                                  After the pin rises
======  ===================================================  ===================================================
S+1     synchronized reset asserted                          synchronized reset released
S+2     the top's control state is reset, ``key_ready``      the top leaves reset, ``key_ready`` is high after
        and ``res_valid`` are low after this edge            this edge with 22 credits free and the FIFO empty
S+3     the partitions' control state is reset               the first key can be accepted, the partitions
                                                             leave reset
======  ===================================================  ===================================================

A key or result transfer at edge S+2 after the pin falls is the last one.
Every key accepted up to that edge either has its result taken by then or is
lost, and the results left in the FIFO are lost. The tables and the key-bit
selection are kept. A commit whose token is in flight may or may not write
its table, and its loss is reported through ``LOST``. ``res_valid`` stays low
after the reset until the first new result.

This table gives the outcome at each ``hclk`` edge, counted from the same
pin edge through ``u_core_reset_sync``. On the rise, *R* is the first or
second ``hclk`` edge after ``clk`` edge S+1, at which ``u_core_ready_sync``
takes the ``clk`` side's release.

======  ===================================================  ===================================================
Edge    After the pin falls                                  After the pin rises
======  ===================================================  ===================================================
S+1     ``CORE_RESET`` set                                   the pin is seen high
S+2     ``CORE_RESET`` acts: a ``COMMIT`` gets ERROR, a      ``core_release`` rises and the ``clk`` side
        pending request is dropped, ``LOST`` is set if a     follows, a ``COMMIT`` still gets ERROR
        commit is outstanding. ``core_release`` falls
        and the ``clk`` side follows.
R+1                                                          ``CORE_RESET`` clear
R+2                                                          the first ``COMMIT`` is taken as usual
======  ===================================================  ===================================================

A ``COMMIT`` whose address phase ends at S+1 or earlier is answered OKAY,
and the ``clk`` side's control state is reset no earlier than one ``hclk``
and two ``clk`` cycles after that edge. One whose address phase ends at R+2 or later is
taken by a ``clk`` side that has left reset at least one ``hclk`` cycle
before. So a ``COMMIT`` is answered OKAY only when its address phase ends
while the ``clk`` side is out of reset.

A commit is outstanding from its OKAY until two ``hclk`` cycles after the
synchronized acknowledge is seen low, and also while the synchronized
acknowledge is high. The ``clk`` side removes a token, and drops the
acknowledge, only after ``CORE_RESET`` is set, so a commit in flight is
still outstanding when the flag rises, and a commit lost to the reset sets
``LOST`` unless the resets overlap (section 7.4). The ``clk`` side can still
take a request that S+2 dropped before its own reset acts, so ``BUSY`` can
read 1 again for a few cycles while ``CORE_RESET`` is set. Reads, staging
writes and ``TARGET`` writes go on during the core reset. A staging write that waits for a copy
proceeds once the request is dropped.

7.3 AHB reset alone
-------------------

This table gives the outcome of ``hresetn`` at each ``hclk`` edge.

======  ===================================================  ===================================================
Edge    After the pin falls                                  After the pin rises
======  ===================================================  ===================================================
S+1     synchronized reset asserted                          synchronized reset released
S+2     the ``hclk`` control state is reset. ``hreadyout``   the first address phase is accepted. The handshake
        is 1, ``hresp`` is OKAY, the request is low and      counts as busy at this edge and the next, so a
        ``LOST`` is 0. Address phases from this edge on      ``COMMIT`` there gets wait states. Other accesses
        are ignored.                                         have none.
======  ===================================================  ===================================================

Lookups go on during the AHB reset. A commit whose request was raised before
S+2 is carried out. The request is high for at least one ``hclk`` cycle,
which is more than two ``clk`` cycles, so the ``clk`` side sees it, and the
staging register, which is not reset, still holds the word when it is
copied. After the reset the ``hclk`` side never raises a request while the
synchronized acknowledge is high, so an old acknowledge cannot complete a
new request, and ``STATUS.BUSY`` reads 1 until the old commit is complete.
A transfer whose data phase ends at S+2 takes effect. One whose data phase
has not ended by then may or may not.

7.4 Both resets
---------------

The resets overlap when both pins are low at the same time. A core reset
whose ``rst_n`` falls within three ``hclk`` cycles after ``hresetn`` rises
also counts as overlapping, because ``CORE_RESET`` then acts in the two
cycles in which the handshake counts as busy and is not yet seen as
outstanding. Both resets together are a power-up. A commit in flight when
the resets overlap may or may not be written, and ``LOST`` need not be set
for it.

8 Requests that meet on one resource
====================================

Wherever two requests can meet on one resource, this table gives the
outcome. The outcomes seen at the AHB port are also listed, as software sees
them, in the Sanicle-PCL Interface document.

====================================  ===========================================  ==========================================================
Resource                              Requests                                     Outcome
====================================  ===========================================  ==========================================================
SRAM port or key-bit selection        a table write and a key's read               never in one slot, because the write takes the bubble
                                                                                   slot, and ordered at *B* (section 6.3)
Match SRAM in the bubble slot         a write, which also reads                    the read data is not used, because the slot holds no key
Input stage slot                      a bubble and a key with a credit free        the bubble wins and ``key_ready`` is low for one cycle
Input stage slot                      a bubble while no credit is free             the token is loaded and takes no credit
Credit counter                        a key accepted and a credit returned         both are counted
Result FIFO                           a push and a pop                             both take place, an empty FIFO passes the result on
Staging register                      a software write and the ``clk`` copy        the write gets wait states until the copy is made
Handshake                             a ``COMMIT`` and a commit not complete       the ``COMMIT`` gets wait states until it is complete
Handshake                             a ``COMMIT`` and ``CORE_RESET`` rising       ERROR if the flag is set at its address phase or rises
                                                                                   while it waits, otherwise OKAY, and ``LOST`` is set when
                                                                                   the flag rises
``STATUS.LOST``                       set by ``CORE_RESET`` and cleared by         the set wins and ``LOST`` reads 1
                                      software in one cycle
Table word                            two commits to one word                      carried out in the order of their OKAY, the later stays
Key link                              a key transfer at S+2 of a core reset        accepted and lost
Result link                           a result transfer at S+2 of a core reset     completes with a valid result
Handshake                             ``rst_n`` and ``hresetn`` overlapping a      the word may or may not be written, and ``LOST`` need not
                                      commit                                       be set (section 7.4)
====================================  ===========================================  ==========================================================

9 Undefined state
=================

The following are undefined, and nothing may depend on them:

- the SRAM contents and the key-bit selection after power-up, until
  written, and so the rules, count and action of any key that reads an
  unwritten word (one result for each key, in order, is still returned),
- the staging words and ``TARGET`` after power-up, until written,
- an SRAM's ``rd_out`` after an edge at which it was not read, which every
  consumer masks,
- ``res_data`` while ``res_valid`` is low, ``hrdata`` outside the last cycle
  of a read and in a read answered with ERROR, and a partition's
  ``kout_key`` and hit outputs while their valid bit is low,
- the word of a commit that set ``LOST``, which may or may not be written,
- every table and the key-bit selection after scan shift.

10 Clocking
===========

10.1 Targets
------------

The timing targets are those in this table.

===================================  ==================================================
Item                                 Target
===================================  ==================================================
``clk``                              840 ps (1.19 GHz)
``clk``, 1.30 GHz grade              769 ps (1.30 GHz), for the layouts of release 1.2
``hclk``                             2.000 ns (500 MHz), asynchronous to ``clk``
Mode ``shift``                       10 ns on both clocks, ``scan_en`` timed as an input (10.6)
Corners                              SS (0.63 V, 100 C) with 5% OCV, hold also at FF
Clock uncertainty                    25 ps setup, 8 ps hold
Key and result links                 input delay 340 ps, output delay 420 ps
AHB-Lite                             900 ps in and out
Hold buffers                         under 10% of the cell area
SLVT cells                           at most 32%, in each partition and at the top
===================================  ==================================================

Release 1.2's layouts are built for the grade and are signed off, on the
same databases, at 769 ps and at the specification's 840 ps. The grade
changes only the period of ``clk``. Every other target of this
specification holds for it as it stands, among them insertion, skew and
tap arrival (sections 10.3 and 10.4), the outlines and layers (section
11), the IR drop shares (section 12), the latency and one key per cycle.
The port delays are absolute and do not scale with the period, because
the header parser and the policer keep their timing. Section 13.2 derives
the margins of the grade.

10.2 H-tree
-----------

The ``clk`` pin is at the middle of the west edge, where the channel between
the two rows of partitions meets it. An H-tree carries the clock on M6 in the
top's channel and column and on M7 alone over the partitions, to five taps.
One tap is each partition's ``clk`` pin, and the fifth is the root of the
top's own tree in the column. Each partition's ``clk`` pin is an M6 pin
inside its outline, at mid-height over the logic channel nearer the column,
and is reached from M7. The mirrored instances keep these four pins
symmetric about the centre of the block, so the arms of the H-tree are equal.
The taps must arrive within 20 ps of each other. The partitions' own trees
start at their pins.

10.3 Insertion
--------------

Insertion is read from derated late arrivals at SS. Its budget is shared out
as this table gives.

==============================================  ===========
Segment                                         Budget (ps)
==============================================  ===========
``clk`` pin to the taps (H-tree)                240
Partition tap to its flops and SRAMs, at most   290
Top tap to its flops and SRAMs                  280 to 290
Derate, 5% of 240 + 290                         27
Reserve                                         38
Limit, ``clk`` pin to every flop and SRAM        595
==============================================  ===========

10.4 Skew
---------

Skew is measured over every flop and SRAM clock pin of the assembled block
at SS with derates. It is shared out as this table gives.

=================================================  ===========
Share                                              Budget (ps)
=================================================  ===========
Between taps                                       20
Top's tree against the partitions' trees (mean)    10
Leaf spread in each tree                           25
OCV                                                40
Total, against the limit of 100                    95
=================================================  ===========

The top's tree is tuned to within 10 ps of the mean of the partitions'
trees, which gives its window of 280 to 290 ps in the insertion budget.

The project's clock check holds the first three shares on flat timing,
each tree measured from its own tap: the spread of the five taps, each
tree's leaf spread, and the top's mean insertion below its tap against
the mean of the partitions'. The OCV share is not measured apart.

10.5 Hold
---------

SRAM clocks are not fed early. Hold into the SRAMs (50 ps) is met by one
delay cell on each shared address, enable and write-data net ahead of its
fanout. The key hops between neighbouring partitions launch and capture on
different branches of the H-tree. Their hold margin at FF is repaired inside
the receiving partition against its input budget, which is the same for all
four instances because each hop is sized for the shortest.

10.6 Clock gates and scan
-------------------------

The data registers of each pipeline stage are clocked through a
``pcl_clock_gate``, enabled by the incoming valid bit or write token, with its
test enable on ``scan_en``. Valid bits, credits, FIFO pointers, handshake
state and synchronizers stay on the free-running clock, so a gated stage
never keeps a stale valid bit. Full scan uses muxed scan flops, stitched
after placement, in separate chains for ``clk`` and ``hclk``. Each partition
has two ``clk`` chains, and the top has two ``clk`` chains and one ``hclk``
chain. Each partition chain continues through top flops to its scan
output, so that the ten ``clk`` chains at the top are of equal length.

Sign-off and flat timing hold ``scan_en`` at 0 in mode ``func``. In mode
``shift`` both clocks run at 10 ns and ``scan_en`` is an input that changes
0 to 2 ns after the mean clock arrival, against ``clk`` for the ``clk``
registers and against ``hclk`` for the ``hclk`` registers. Its tree to every
scan flop's SE pin and every clock gate's test enable is thus timed for
setup and hold, which covers the change between shift and capture. The
partition's constraints give its ``scan_en`` port the same delays against
its own clock. The flow times ``scan_en`` in ``func`` as an input on
``clk``, with two cycles for setup once the tree is built, so that its tree
gets hold repair.

10.7 Clock domain crossings
---------------------------

Only the signals in this table cross between ``clk``, ``hclk`` and the reset
pins. ``pcl_sync2`` has no reset of its own, and ``INFO`` is a constant.

==============================  ==============  ==============  ======================================================
Signal                          From            To              Crossing
==============================  ==============  ==============  ======================================================
Commit request                  ``hclk``        ``clk``         ``pcl_sync2``
Commit acknowledge              ``clk``         ``hclk``        ``pcl_sync2``
``rst_n`` pin                   pin             ``hclk``        ``pcl_sync2`` (``u_core_reset_sync``)
Core reset                      ``hclk``        ``clk``         ``pcl_sync2`` (``u_reset_sync``)
Core reset release              ``clk``         ``hclk``        ``pcl_sync2`` (``u_core_ready_sync``)
``hresetn`` pin                 pin             ``hclk``        ``pcl_sync2``
Staging words and ``TARGET``    ``hclk``        ``clk``         held while the request is high, maximum delay of
                                                                one ``clk`` period on the data path alone
==============================  ==============  ==============  ======================================================

The copy is made at least two ``clk`` cycles after the request changes, so a
maximum delay of one ``clk`` period leaves a period of margin.

11 Floorplan
============

11.1 Partition
--------------

Each partition is square and placed at 46% utilization. Its side follows
from the areas in this table.

=====================================================  ==========
Item                                                   Area (um2)
=====================================================  ==========
18 SRAMs of 33.25 x 46.8 um                            28,010
About 22,000 cells at about 0.16 um2 (estimate)        3,520
Total                                                  31,530
Outline at 46%                                         68,540
=====================================================  ==========

This gives a side of 262 um. The floorplan script sets the final side from
the measured cell area: 13,400 cells synthesized, and about 2,700 um2 of
cells after scan, taps and repair, give a core of 259.2 um and a die of
261.36 um at 45.8% utilization.

The SRAMs have all their pins on one edge on M4 and block M1 to M4 only.
They stand in four columns of five and four as two facing pairs. Stacked
SRAMs are 3.84 um apart, which separates one SRAM's control pins from the
next one's read pins and leaves tracks across the column, so a column of
five is 251.9 um high. The two columns of a pair face each other with their pin edges
(one of them mirrored), and the logic channel between them ANDs the nine
reads of the pair. The four columns take 133 um, so the two channels share
about 130 um (estimate). The channel nearer the top's column holds the final
AND, the match register and the encoder chain. Signals from the east edge
cross the outer column on M5 and M6.

The partition's signal pins are all on its east edge, which faces the
column in every instance. ``kin_*`` and ``kout_*`` stand within 12 um of
the north-east corner, which faces the crossing of the channel and the
column, bit by bit in turn from the corner (``kin_valid``, ``kout_valid``,
``kin_key[0]``, ``kout_key[0]`` and so on) and one routing track apart, so
that the pins of one bit are the same distance apart across every hop and
every hop runs in the column. The ``clk`` pin and the supply pins are on
M6.

11.2 Top
--------

The top places the four partitions in a 2 x 2 array around a central column
of top logic about 40 um wide, with a 12 um channel between the north and
south rows. The key passes the partitions in the order of this table, and
each instance is mirrored so that its pin edges face the centre.

===========  ============  ===========  ==========================================
Instance     Position      Orientation  Key hop into it, pins apart at most
===========  ============  ===========  ==========================================
``u_part0``  south-west    R0           from the input stage in the column
``u_part1``  north-west    MX           up the column across the channel, 34 um
``u_part2``  north-east    R180         across the column, 40 um
``u_part3``  south-east    MY           down the column across the channel, 34 um
===========  ============  ===========  ==========================================

The column holds the key input stage and the group-select table at
mid-height beside the channel, the merge and the four action tables, the AHB
interface and staging register at the south end, and the result FIFO at the
north end. The top's pins are on the edges that this table gives.

===============================================  ==================================
Pins                                             Edge
===============================================  ==================================
``key_*``, ``clk``, ``rst_n``                    west, at the channel
``res_*``                                        north, at the column
``hclk``, ``hresetn``, other ``h*``, ``scan_*``  south, at the column
===============================================  ==================================

Plain channels hold only repeaters and clock buffers and are at most 12 um
wide. With the partition's measured side of 261.36 um, a column of
39.96 um and a channel of 11.88 um, both cut to whole sites and rows, the
die is 562.68 um wide and 534.60 um high.

11.3 Layers
-----------

The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only.

11.4 Spare cells
----------------

Each level carries spare cells, so that a later logic change can be made
in the metal and via layers alone. The spares stand in small clusters, and
every cluster holds the cells of this table. The gates and the flop are
RVT, like most of the logic, because idle spares leak less at that
threshold than at LVT or SLVT. The ties are the kit's, at LVT like the
flow's other ties.

===========  =====  ==========  ===========================================================
Cell         Count  Area (um2)  Use in a change
===========  =====  ==========  ===========================================================
``INVx2``    2      0.117       polarity, or a pair as a hold delay
``BUFx4``    1      0.102       drive over a long wire
``NAND2x1``  2      0.175       logic
``NOR2x1``   2      0.175       logic
``AOI22x1``  1      0.146       AND-OR select, or a NOR2 with one input of each pair tied high
``OAI22x1``  1      0.146       OR-AND select, or a NAND2 with one input of each pair tied low
``SDFHx1``   1      0.365       a register, on ``clk`` and in a scan chain
``TIELOx1``  1      0.044       drives every spare input
``TIEHIx1``  1      0.044       a constant one for a change, output open
Cluster      12     1.312
===========  =====  ==========  ===========================================================

The number of clusters follows from the size of a change and from the
reach of a spare. Release 1.1's only change, ECO 1, would have needed about
ten gates on the inputs of three registers if made by hand. Built from
these kinds, the OR of the five register selects, its term in the refusal
and bit 4 of the read data take five NOR2, one NAND2 and two INV, and one
or two buffers drive the wires to the response registers. Two neighbouring
clusters hold 18 gates, among them four NOR2 and two AOI22, and each AOI22
serves as a further NOR2. A change of ECO 1's size therefore fits two
neighbouring clusters with about 80% margin.

A spare is of use only near the logic that it changes. At the kit's
estimate for signal wire (0.173 fF and 32 ohm per um), 31 um of wire adds
5.4 fF, which costs about 37 ps at SS through an x1 gate of the kit
(``NAND2x1``, 6.4 ps/fF), under 5% of the 769 ps period. The clusters
therefore stand in a line down the middle of each logic channel of the
partition and of the top's column, at the pitches of this table, so that
no logic cell lies more than about 31 um from a cluster or 38 um from a
second one. The partition's clusters are shared between its channels by
area, as its logic is, since the east channel also holds the final AND,
the match register and the encoder chain.

=========  ==========================================  ========  ==========  ====================
Level      Region                                      Clusters  Pitch (um)  Farthest cell (um)
=========  ==========================================  ========  ==========  ====================
Partition  west channel, 28.1 um inside the keep-outs  8         32.4        25.7
Partition  east channel, 46.0 um inside the keep-outs  12        21.6        30.9
Top        column, clear of its SRAMs                  22        24.3        23.4
=========  ==========================================  ========  ==========  ====================

A partition thus carries 180 spare gates and 20 spare flops, and the top
198 gates and 22 flops, enough for about ten changes of ECO 1's size at
each level where they fall apart. The spares are meant to take about 1% of
a level's cell area. In release 1.2's layouts their 26.2 um2 are 1.04%
of the partition's 2,514.5 um2 of standard cells, and their 28.9 um2 are
0.87% of the top's 3,320.2 um2 (``make spares``). Standard cells are
counted here as the cell checks count them, without fill, decap, taps and
end caps.

The clusters are inserted by each level's hook after global placement,
just before the scan chains are stitched. A cluster's centre lies on a
grid over its region, and a centre on an SRAM, within 2 um of a macro or
partition, or on a hard blockage moves to the nearest free place. Its
cells are laid in rows of about 3 um there, and the detailed placer
settles them in free sites nearby. A spare is named
``spare_<cluster>_<cell>``, and the ties of a cluster
``spare_<cluster>_tie_low`` and ``spare_<cluster>_tie_high``. Spares count
in utilization and in the cell checks, which list them apart from the
other logic cells.

Every input of a spare gate and the D pin of the spare flop are on the
cluster's low tie, and the outputs of the gates and of the high tie are
open. The gates, the ties and the tie nets are held (dont_touch), so that
repair neither sizes, buffers nor removes them, and they reach the final
netlist and DEF. The flops are not held, because the clock tree builder
refuses a held register. Repair does not resize them either, since no scan
flop is among the cells that it may use.

The spare flop's clock pin is on the net of the ``clk`` pin, so the tree
builder hangs it on the level's free-running tree (at the top, below the
top's tap). Its SE and SI are left open, and the stitcher takes it into a
``clk`` chain by location like any other scan flop. No spare flop is on an
``hclk`` chain, and the ten ``clk`` chains at the top stay within one flop
of each other. In mode ``func`` a spare flop loads its tied D, and its QN
reaches only the next flop's SI, which ``scan_en`` held low does not pass.
The top's equivalence check pairs registers one to one, and the spare
flops have no partner in the RTL, so that check takes the idle spares off
its copy of the netlist and ties low the scan inputs that they fed. The
partition's check keeps them.

A metal-only change uses the clusters nearest the logic that it alters.
For a spare gate, the wires from the low tie to the inputs in use are cut,
the new signals are routed to those inputs (an input that must be high to
the cluster's high tie), and the output is routed to its loads, which
leave their old driver. For a spare flop, D leaves the low tie and is
routed to its new logic, while CLK, SE, SI and QN keep their nets, so that
the flop stays on the tree and in its chain. Its new loads take QN, which
holds the complement of the value captured, beside the next SI. No cell is
added, moved or resized. The touched nets are routed again, and timing,
equivalence, the scan flush and sign-off are run again.

``make spares`` reports the spares of each level by kind, with their area
and share, from its final DEF, and ``make image-spares`` draws them in red
over a faint picture of each final layout.

The figures of this section come from one trial layout of both levels at
769 ps, built to GDS with the partition's and the top's make targets, in
which timing was not closed. In it every spare reached the final netlist
and DEF with its inputs tied and its outputs open. The partition's chains
held 1,396 and 1,397 flops (2,773 of logic and 20 spares), and the top's
ten ``clk`` chains 1,637 or 1,638, with the ``hclk`` chain at 327. The
scan flush passed through every chain of both levels, the equivalence
checks of both routed netlists passed, and the cell and floorplan checks
met every target.

12 Power grid and IR drop
=========================

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top has straps on M7, M8 and M9 and feeds each partition's M6
pins through M7, leaving tracks for the four clock legs. M8 and M9 carry
2 um straps of each rail, 1 um apart on a 6 um pitch, at the deck's 2 um
width limit, because M9 is thin (0.4 ohm a square). Each top SRAM has a
grid of its own on M5 to M7 that meets the M8 straps.

The top's IR analysis draws each partition's power at the middle of each of
its M6 supply straps, a line down the partition's centre. The M7 straps
over a partition therefore have a pair of their own on that line, with the
others at a hundredth of the side, and the bump columns stand over the
two lines.

Power enters from the chip's bump array above the block, at the plan's
100 um square pitch for each rail. Bump columns stand 100 um apart, two of
them over the partitions' centre lines, and VSS stands 50 um north of VDD,
so that each rail has a bump every 100 um along a column (36 for VDD and
30 for VSS). A bump is a 16 um pad that feeds its rail wherever an M9 strap
of that rail crosses an M8 strap of the same rail under the pad. The
integration notes give the positions. On that array, 1.8 um M8 and M9
straps with the partitions' M7 at a twenty-fifth of the side gave 2.32% on
VSS (runs/2026-12-23-reset-scan-ir.rst, section 3), and one point per bump
on a 1.6 um strap gave 36%.

The static drops of the two levels add, so the limit of 3% per rail is
shared out as this table gives. The IR analysis uses 4 mW for each
64 x 256 SRAM, 3 mW for each 256 x 64 and 2 mW for each 256 x 32.

=========  =======  ====================  ==================================================================
Level      Share    Sources               Load
=========  =======  ====================  ==================================================================
Partition  1%       its M6 supply pins    18 x 4 = 72 mW of SRAM, and its logic and clock power
Top        2%       bump pads on M9       its own SRAMs (4 x 3 + 2 = 14 mW) and logic, and at each
                                          partition's M6 supply pins 72 mW of SRAM and that partition's
                                          measured logic and clock power
=========  =======  ====================  ==================================================================

The partitions' SRAMs draw 288 mW in all, about twenty times the top's own,
so the top's analysis must carry them. Logic and clock power come from the
activity of the workload run and are estimates until it is measured.

13 Sizes and margins
====================

13.1 Main figures
-----------------

The main sizes and margins follow from the sections above, as this table
collects them.

============================  ======================================  ==================  ==================
Quantity                      Derivation                              Value               Limit or margin
============================  ======================================  ==================  ==================
Key rate                      800 Gb/s over 84-byte frames            1.19 keys per ns    one key per cycle
Latency                       11 + ``HIT_STAGES``                     19 cycles           22, 3 in reserve
Credits and FIFO entries      19 + 1 + 1 + 1                          22                  full rate
FIFO flops                    22 x 164                                3,608
Top cells, synthesized        estimate 12,000 + FIFO                  11,567              24,000
Partition cells, synthesized  estimate 22,000                         13,394              44,000
Partition side                section 11.1                            261.36 um           46% utilization
Die                           2 x 261.36 + 39.96, 2 x 261.36 + 11.88  562.68 x 534.60 um
AND of the reads (estimate)   SRAM read 218 ps, two channels          about 680 ps        840 ps period
Insertion                     240 + 290 + 27                          557 ps              595, 38 in reserve
Skew                          20 + 10 + 25 + 40                       95 ps               100, 5 in reserve
SRAM power per partition      18 x 4 mW                               72 mW
SRAM power at the top         4 x 3 + 2 mW                            14 mW
IR drop                       1% + 2%                                 3%                  3% per rail
Commit occupancy (estimate)   section 6.4                             about 16 ``hclk``   20 wait states
============================  ======================================  ==================  ==================

13.2 The 1.30 GHz grade
-----------------------

At 769 ps every setup path has 71 ps less than at 840 ps. This holds for
the paths through the ports as well, because their budgets are absolute
delays. The paths that set the period in release 1.1 are those of this
table, with the SRAM read into the AND for comparison. The slack is that
of release 1.1 at SS, and the figures are in ps.

=====================================================  ===========  ==========  ===============================================
Path (release 1.1, SS)                                 Slack at     To gain     Measure for 769 ps
                                                       840 ps
=====================================================  ===========  ==========  ===============================================
Top: ``res_ready`` to the clock gates of the result    +39.8        31.2        the slots' clock gates no longer depend on
FIFO's 21 slots                                                                 ``res_ready``
Partition: ``wr_en`` through its input budget to the   +52.6        18.4        partition budgets derived again at 769 ps
write register's clock gate                                                     from flat timing
Partition: one find-first-and-clear stage              about +50    about 21    SLVT and sizing on the stage's critical cone,
(``vector_out`` to ``index``)                                                   the stage stays one cycle
Partition: ``hit_*`` through their output budgets      about +45    about 26    budgets derived again with the others
SRAM read (218 ps, derated 10%) into the               not among    none        none, about 480 ps remain for the AND and its
eighteen-way AND (estimate)                            the worst                wires
=====================================================  ===========  ==========  ===============================================

Release 1.2's layouts reached the figures of the next table at SS, in ps,
from the sign-off runs with the grade's limits and the project's flat
timing, as the run record "Release 1.2 layouts and their sign-off" gives them.

=====================================================  ===========  =============================================
Path (release 1.2, SS)                                 Slack at     Where it now lies
                                                       769 ps
=====================================================  ===========  =============================================
Top, worst path                                        +38.4        ``res_ready`` into the FIFO's fill level
Partition, worst path                                  +29.6        ``scan_in`` into a scan input, mode ``func``
Assembled block, flat                                  +24.7        a find-first-and-clear stage in each copy
``wr_*`` across the boundary, flat                     +50.9        write register to the partitions
``hit_*`` across the boundary, flat                    +72.6        hits to the merge
=====================================================  ===========  =============================================

The find-first-and-clear stage (``vector_out`` to ``index``) needed no
change of its own. With the SLVT cells that the flow chose (10.6% of the
partition's cells, 21.4% at the top) it keeps +24.7 ps in flat timing,
the assembled block's worst setup path.

In release 1.1 ``res_ready`` reached the clock-gate enables of the result
FIFO's 21 slots (22 entries with the result register) through eight stages
and 221 ps of data, and those gates sat near the root of the top's tree.
In release 1.2 each slot's clock gate opens on the push and the slot's
write pointer alone. When the storage is empty and the result register is
free, the incoming result passes straight into the result register, as
before, and is also written into the slot that the write pointer names.
That slot is free and the pointer does not advance, so the extra write is
harmless. ``res_ready`` then reaches only the registers of the pointers
and the fill level and the result register's own clock gate. The cost is
one slot write (164 flops clocked) for each result that passes an empty
FIFO, a few tenths of a mW against about 590 mW for the block.

``res_ready`` still enters the FIFO without a register. A register in the
credit loop would need a 23rd credit and FIFO entry, and would change the
number of keys accepted under back-pressure and the credit return that the
Sanicle-PCL Interface states (Sanicle-PCL Design Review, finding G2). The
credit loop, the FIFO's 22 entries and the pipeline of section 3 are
unchanged, so the new enables need no finding of their own in the design
review.

In flat timing of release 1.1 the ``wr_*`` inputs left about 100 ps of
their budget unused. Their budgets and the partition's other budgets,
those of the ``hit_*`` outputs among them, are derived again at 769 ps
from flat timing (Partition budgets, sections 5 and 6), so that the
``wr_en`` and ``hit_*`` paths get back time that the budgets do not use.
The find-first-and-clear stage has room for SLVT cells, which were 6.6%
of the partition's cells in release 1.1 against the limit of 32%.

Hold at FF does not depend on the period, but faster cells on the key hops
and the scan links take hold margin away, so more hold buffers may be
needed. Their share was 7.35% of the partition's cell area in release 1.1
and must stay under 10%. Threshold swaps keep each cell's footprint, so
they are used before upsizing. The outlines of release 1.1 stay. The SRAMs
fill most of the partition, so 10% more cell area raises its utilization
by less than half a point. Each level also carries spare cells for later
metal-only changes, as the subsection Spare cells describes.

Logic and clock power grow with the clock by about 9%, while the SRAM
figures of the IR analysis stay as section 12 gives them. The static drop
therefore grows by less than 9%, from 0.51% to below about 0.56% in a
partition against its 1% share, and from 1.35% to below about 1.48% at the
top against its 2% share.
Release 1.2 reads 0.64% in a partition at 769 ps and 0.59% at 840 ps,
above the expected 0.56% but within the share. The rise at 840 ps comes
with the new layout rather than the period, and its cause was not traced.
At the top the drop is 1.35% at 769 ps (VSS; VDD 1.27%).

14 Risks and fallbacks
======================

The plan answers each known risk as this table shows. A fallback that adds a
register adds one cycle of latency, one credit and one FIFO entry.

==================================================  ==================================================  ==========================================
Risk                                                Plan                                                Fallback
==================================================  ==================================================  ==========================================
Eighteen 256-bit reads meet in one AND within the   two channels, each ANDing nine reads next to the    register the two half-ANDs
read cycle, in partitions limited to M6             pins (section 13.1)
A 256-bit find-first-and-clear in one cycle         log-depth prefix OR, parallel encoder, stage        retime the encoder output, never the clear
                                                    registers beside each other
Key hops launch and capture on different branches   symmetric H-tree, taps within 20 ps, hold repaired  move the hop pins apart to add wire
                                                    in the receiving partition
Latency at most 22 cycles                           19 cycles, measured by the testbench                early action lookup from partition 0's
                                                                                                        first hit
Hold into the SRAMs and the hold-buffer cap         one delay cell on each shared net                   none needed
==================================================  ==================================================  ==========================================

15 Verification
===============

The specification and a reference model in SystemVerilog come before the
RTL, and the self-checking top-level testbench checks the RTL and the
netlists against that model. The kit's SRAM models do not serve, because one
is an empty stub and the others OR each write into the old word. Each
wrapper's macro therefore has a project model in which a write replaces the
word and an unread output is unknown. The workload run keeps one key per
cycle for several thousand cycles, with table writes outside its measured
window, and reports the sustained rate and the latency. The testbench also
runs on a partition built with ``HIT_STAGES`` = 6, where the count can be
below eight while more rules matched. Figures that rest on these SRAM models
or on the kit's abstract views are estimates.

16 RTL freeze
=============

The RTL of release 1.0 was frozen at commit 46c23bf. At that point the
bench passed in both simulators with every drawn mutant caught and full
line and branch coverage, the partition had passed its whole sign-off run,
and flat timing across both levels met in both modes at SS and FF.
Coverage and mutants are part of the checks of every landing. From here
on, a change to the RTL needs a reason from a report, a review finding or
a failing test, and its commit names that reason.

17 Releases
===========

Release 1.0 is built from the RTL frozen in section 16. Release 1.1
changed only the AHB register block, as this table gives, and release 1.2
keeps that change. Ports, port budgets, the key and result links, the
tables and the other registers are the same in every release.

================================  ===============================================  ====================================
Item                              Release 1.0                                      Release 1.1 and later
================================  ===============================================  ====================================
Transfer to 0x030 to 0xFFC        a read returns 0, a write is ignored, OKAY       ERROR, nothing written or committed
``INFO`` bits [7:4] (REVISION)    0                                                1
================================  ===============================================  ====================================

With the new response a stray software access is reported on the bus
instead of being ignored, and the revision lets software tell release 1.0
from the later ones. The Sanicle-PCL Interface gives the rule in its
register map (section 7) and its special cases (section 9), and release
1.0's earlier rule in its section 10.

Release 1.1 was made as ECO 1 on the routed layout of release 1.0. Its
RTL change to ``pcl_ahb_regs`` was applied as a patch to a copy of the
sources, so that the RTL of release 1.0 stayed as it was and the build
still made release 1.0's layout.

Release 1.2 merges ECO 1 into the RTL, the testbench and the reference
model, and is implemented again from RTL for the 1.30 GHz grade (sections
10.1 and 13.2). Its ports, its function at every port, its outlines and
its latency are those of release 1.1. Each change that the grade makes
inside the RTL gives its reason from a timing report.

Releases 1.0 and 1.1 are rebuilt from their release commits, 2b02462 and
bd75a27, by ``make signoff`` in a clean clone. Release 1.2 is commit
d88a6ad, rebuilt and signed off with the release bars by ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone.
