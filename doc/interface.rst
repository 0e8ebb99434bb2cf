.. ------------------------------------------------------------------------
.. interface.rst  Ports, handshakes and registers of Sanicle-PCL
.. ------------------------------------------------------------------------

=====================
Sanicle-PCL Interface
=====================

1 Ports of pcl_top
==================

``pcl_top`` takes keys on a valid/ready link on its west edge, returns
results on a valid/ready link on its north edge, and holds its tables behind
an AHB-Lite slave port on its south edge. The key and result links run on
``clk`` and the AHB port on ``hclk``, which is asynchronous to it. The table
lists every port. The reset value is the value after the synchronized reset
of the port's domain takes effect (section 5).

==============  ===  =====  =======  ============  ============================================================
Port            Dir  Width  Clock    Reset value   Meaning
==============  ===  =====  =======  ============  ============================================================
``clk``         in   1      —        —             core clock, 769 to 840 ps
``rst_n``       in   1      async    —             core reset, active low
``hclk``        in   1      —        —             AHB clock, 2 ns or slower
``hresetn``     in   1      async    —             AHB reset, active low
``key_valid``   in   1      clk      —             a key is offered
``key_ready``   out  1      clk      0             the block can take a key (register)
``key_data``    in   108    clk      —             key (section 3)
``key_tag``     in   16     clk      —             tag, returned with the result
``res_valid``   out  1      clk      0             a result is presented (result register)
``res_ready``   in   1      clk      —             the receiver takes the result
``res_data``    out  164    clk      not reset     result (section 4)
``hsel``        in   1      hclk     —             slave select
``haddr``       in   12     hclk     —             byte address, bits [1:0] ignored
``htrans``      in   2      hclk     —             NONSEQ and SEQ are transfers, IDLE and BUSY are not
``hwrite``      in   1      hclk     —             write when 1
``hsize``       in   3      hclk     —             must be 3'b010 (word)
``hburst``      in   3      hclk     —             ignored
``hprot``       in   4      hclk     —             ignored
``hwdata``      in   32     hclk     —             write data
``hready``      in   1      hclk     —             bus ready, qualifies the address phase
``hreadyout``   out  1      hclk     1             transfer done (register)
``hresp``       out  1      hclk     0 (OKAY)      ERROR when 1 (register)
``hrdata``      out  32     hclk     not reset     read data (register)
``scan_en``     in   1      —        —             scan enable, and test enable of every clock gate
``scan_in``     in   11     see      —             scan chain inputs
                            note
``scan_out``    out  11     see      0 in RTL      scan chain outputs
                            note
==============  ===  =====  =======  ============  ============================================================

Scan bits [2P+1:2P] belong to the two chains of ``u_partP``, bits [9:8] to
the top's ``clk`` chains and bit 10 to its ``hclk`` chain. The chains are
stitched after placement, so the RTL ties the top's own ``scan_out`` bits
low. In mode ``shift`` both clocks run at 10 ns with ``scan_en`` high.

2 Ports of pcl_part
===================

The four partitions share one netlist. Every port is on ``clk``, and the
table lists them. ``H`` stands for ``HIT_STAGES``.

==============  ===  =====  ============  ================================================================
Port            Dir  Width  Reset value   Meaning
==============  ===  =====  ============  ================================================================
``clk``         in   1      —             core clock, M6 pin inside the outline
``rst_n``       in   1      —             synchronous reset, active low, from the top's synchronized reset
``scan_en``     in   1      —             scan enable
``scan_in``     in   2      —             scan chain inputs
``scan_out``    out  2      0 in RTL      scan chain outputs
``kin_valid``   in   1      —             key valid, from the top (``u_part0``) or the previous ``kout_valid``
``kin_key``     in   108    —             key
``gen``         in   8      —             group enables of this key, bit g enables local rules 32g to 32g+31
``kout_valid``  out  1      0             registered copy of ``kin_valid``
``kout_key``    out  108    not reset     registered copy of ``kin_key``
``wr_en``       in   1      —             write in this slot, only while ``kin_valid`` is 0
``wr_mem``      in   5      —             SRAM (slice) 0 to 17, values 18 to 31 write nothing
``wr_addr``     in   6      —             word address
``wr_data``     in   256    —             word, bit r for local rule r
``hit_valid``   out  1      0             the hit outputs belong to a key
``hit_count``   out  4      not reset     hits found, 0 to H
``hit_more``    out  1      not reset     matches remain after the last stage
``hit_rule``    out  8*H    not reset     slot s at [8s+7:8s], a local rule, zero at and above ``hit_count``
==============  ===  =====  ============  ================================================================

Every input is captured in a register before any logic except buffers, and
every output comes straight from a register. For a slot captured at edge
*K*, ``kout_valid`` and ``kout_key`` show it after *K*, a write reaches the
SRAM at *K* + 1, and the hit outputs show it after *K* + 2 + H.
``hit_valid`` is high for every key slot, also when no group is enabled, in
which case ``hit_count`` and ``hit_more`` are 0. The top never raises
``wr_en`` in a slot with ``kin_valid`` high, and the outcome of that is
undefined. The partition registers ``rst_n`` once, so its control state
enters and leaves reset one edge after ``rst_n`` is first sampled at the new
level.

3 Key link
==========

A key transfer takes place at a rising edge of ``clk`` at which
``key_valid`` and ``key_ready`` are both high, and ``key_data`` and
``key_tag`` are sampled at that edge. These rules apply:

- ``key_ready`` comes from a register and never depends on ``key_valid`` in
  the same cycle.
- While ``key_ready`` is low the block ignores ``key_valid``, ``key_data``
  and ``key_tag``, so the sender may withdraw or change an offered key before
  it is taken. ``key_valid`` must be 0 or 1 at every edge at which
  ``key_ready`` is high.
- ``key_ready`` is low during a core reset, while no credit is free, and for
  one cycle for each commit (the bubble).
- Every key transferred yields exactly one result, in the order of transfer,
  unless a core reset intervenes.

The key's fields are packed as this table gives. Slice *i* (0 to 17) is
``key_data[6i+5:6i]``.

==========  ==========================
Bits        Field
==========  ==========================
[31:0]      source address
[63:32]     destination address
[79:64]     source port
[95:80]     destination port
[103:96]    protocol
[107:104]   ingress zone
==========  ==========================

4 Result link
=============

A result transfer takes place at a rising edge of ``clk`` at which
``res_valid`` and ``res_ready`` are both high. These rules apply:

- ``res_valid`` comes from the result register. Once high, it stays high
  with ``res_data`` unchanged until the result is taken, or until a core
  reset takes effect.
- ``res_ready`` may change in any cycle and need not wait for ``res_valid``.
- Results leave in the order in which their keys were taken, and can leave
  in consecutive cycles.

The result is packed as this table gives.

============  ======================================================
Bits          Field
============  ======================================================
[63:0]        action of rule0, zero when the count is zero
[73:64]       rule0, the highest-priority match
[83:74]       rule1
[93:84]       rule2
[103:94]      rule3
[113:104]     rule4
[123:114]     rule5
[133:124]     rule6
[143:134]     rule7
[147:144]     count of valid rule slots, 0 to 8
[163:148]     tag of the key
============  ======================================================

Each rule slot holds {partition[1:0], local rule[7:0]}, which is the rule
number 0 to 1023. Slots at and above the count read zero. The rules are the
first matches in increasing rule number, and the list is always a correct
prefix of all matches. With ``HIT_STAGES`` below eight a partition reports at
most ``HIT_STAGES`` rules, and the list then ends at a partition that had
more matches than it reported. The count can therefore be below eight while
more rules matched. ``INFO`` gives ``HIT_STAGES``.

5 Timing at the ports
=====================

The pipeline is fixed and never stalls. With *A* the edge at which a key is
taken, the port timing is that of this table, derived in the Sanicle-PCL
Specification (sections 3, 5 and 6).

============================  ==================================================================
Item                          Rule
============================  ==================================================================
Latency                       ``res_valid`` is high after edge *A* + 11 + ``HIT_STAGES`` when no
                              earlier result waits, so the result can be taken at *A* + 12 +
                              ``HIT_STAGES``
Credits                       at most 22 keys are outstanding (taken, with their results not
                              yet taken), and ``key_ready`` is low while 22 are
Credit return                 after a result is taken at edge *P*, ``key_ready`` can be high after
                              *P* + 1, and a key can be taken at *P* + 2
Rate                          one key in every cycle while ``res_ready`` is high, less one cycle
                              for each commit
Bubble                        ``key_ready`` is low in the cycle before the bubble edge *B*, and no
                              key is taken at *B*
============================  ==================================================================

Each reset pin is asynchronous, active low, and must be held low for at
least three ``hclk`` cycles (6 ns). A core reset whose ``rst_n`` falls
within three ``hclk`` cycles after ``hresetn`` rises counts as overlapping
the AHB reset. ``hclk`` must run during a core reset. The edges of each pin
are synchronized by two flops in ``hclk``, and the ``clk`` side takes its
reset from the ``rst_n`` synchronizer through a register and two more
flops, so that the core enters reset only after a ``COMMIT`` is refused. Below, *S* is the edge
at which the first synchronizer flop of the port's clock takes the new
level. In ``hclk`` that is the first rising edge after the pin changes, or
the second when the pin changes within its setup and hold window. In
``clk`` it is the first or second ``clk`` edge after ``hclk`` edge S+2, and
*R* is the first or second ``hclk`` edge after ``clk`` edge S+1 of the rise.
The table gives what each port does, counted in the port's own clock.

==================  ======================================  ======================================  ==========================================
Pin edge            Key link (``clk``)                      Result link (``clk``)                   AHB port (``hclk``)
==================  ======================================  ======================================  ==========================================
``rst_n`` falls     last transfer at S+2, which is lost,    last transfer at S+2, ``res_valid``     a ``COMMIT`` gets ERROR from S+2 on
                    ``key_ready`` low after S+2             low after S+2, the other results lost
``rst_n`` rises     ``key_ready`` high after S+2, the       ``res_valid`` low until the first new   a ``COMMIT`` gets ERROR up to R+1 and is
                    first transfer at S+3                   result                                  taken as usual from R+2 on
``hresetn`` falls   no effect                               no effect                               address phases ignored from S+2 on,
                                                                                                    ``hreadyout`` 1 and ``hresp`` OKAY
``hresetn`` rises   no effect                               no effect                               first address phase at S+2, a ``COMMIT``
                                                                                                    at S+2 or S+3 gets wait states
==================  ======================================  ======================================  ==========================================

Keys taken before the core reset whose results have not been taken by S+2
are lost. A ``COMMIT`` is answered OKAY only when its address phase ends
while the ``clk`` side is out of reset. An AHB transfer whose data phase ends at S+2 of
``hresetn`` takes effect. One whose data phase has not ended by then may or
may not. The tables and the key-bit selection are kept through either reset
alone. After power-up (both resets) every table, the key-bit selection and
the staging register are undefined until written, and so are the rules and
action of any key that reads an unwritten word.

6 AHB-Lite transfers
====================

An address phase is accepted at a rising edge of ``hclk`` at which ``hsel``,
``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers are ignored.
``hburst`` and ``hprot`` are ignored, so each beat of a burst is a single
transfer to its own address. ``haddr[11:2]`` selects a 32-bit register and
``haddr[1:0]`` is ignored. Only word transfers (``hsize`` = 3'b010) are
served.

``hwdata`` is sampled at the edge that ends the data phase. ``hrdata`` is
valid in the last cycle of a read's data phase, and a read returns the value
left by the transfer just before it. The block answers with the responses of
this table.

===========  ======================================================================
Response     Signals
===========  ======================================================================
OKAY         ``hreadyout`` 1 and ``hresp`` 0 in the last cycle of the data phase
Wait state   ``hreadyout`` 0 and ``hresp`` 0
ERROR        two cycles, ``hreadyout`` 0 with ``hresp`` 1, then ``hreadyout`` 1
             with ``hresp`` 1
===========  ======================================================================

``hrdata`` is not defined in a read answered with ERROR.

Every transfer completes with zero wait states, except in these two cases:

- A write to a staging word or ``TARGET`` while the request of a commit is
  high and its word is not yet copied gets wait states until the copy is
  made, at most 8.
- A ``COMMIT`` while the handshake is busy (``STATUS.BUSY`` = 1) gets wait
  states until it is not, at most 20.

7 Register map
==============

The registers are at these offsets within the 4 KB window of ``haddr``.

=================  ================  ========  ===========  ======================================================
Offset             Name              Access    Reset        Description
=================  ================  ========  ===========  ======================================================
0x000 to 0x01C     STAGE0 to STAGE7  RW        not reset    staging word *w* at 0x000 + 4 *w*
0x020              TARGET            RW        not reset    target of the next commit
0x024              COMMIT            WO        —            a write of any value commits, reads 0
0x028              STATUS            RO, W1C   see fields   handshake and core reset state
0x02C              INFO              RO        constant     register block revision and build parameters
0x030 to 0xFFC     —                 —         —            no register, every transfer gets ERROR
=================  ================  ========  ===========  ======================================================

Every transfer to an offset without a register, read or write, gets the
ERROR response, and nothing is written or committed. Section 10 gives the
earlier rule of release 1.0.

7.1 STAGE0 to STAGE7
--------------------

STAGE *w* holds bits [32 *w* + 31 : 32 *w*] of the 256-bit staging word. A
commit uses the words that its table needs (section 7.3) and ignores the
others.

7.2 TARGET
----------

``TARGET`` selects the table and word that the next commit writes, with the
fields of this table. Unused bits read 0 and ignore writes.

========  ========  =============================================================
Bits      Field     Meaning
========  ========  =============================================================
[7:0]     ADDR      word address in the table
[12:8]    SLICE     match SRAM 0 to 17 (TABLE 0 only)
[17:16]   PART      partition 0 to 3 (TABLE 0 and 2)
[25:24]   TABLE     0 match, 1 group-select, 2 action, 3 key-bit selection
========  ========  =============================================================

7.3 Data of each table
----------------------

Each commit writes one word of one table, as this table gives. Fields that a
table does not use are ignored.

=========================  ============================================  ============================================================
TABLE                      Word written                                  Data
=========================  ============================================  ============================================================
0, match                   partition PART, SRAM SLICE, address           all eight words, bit *r* set when local rule *r* accepts the
                           ADDR[5:0] (ADDR[7:6] ignored)                 value ADDR[5:0] in slice SLICE
1, group-select            address ADDR                                  STAGE0, bit *g* enables rules 32 *g* to 32 *g* + 31
                                                                         (partition *g*/8, local group *g* mod 8)
2, action                  action table PART, address ADDR (local rule)  {STAGE1, STAGE0}, the 64-bit action
3, key-bit selection       the eight selection indices                   STAGE0 = {sel3, sel2, sel1, sel0}, STAGE1 =
                                                                         {sel7, sel6, sel5, sel4}
=========================  ============================================  ============================================================

Each selection index ``sel_j`` takes one byte, with the index in bits [6:0]
and bit 7 ignored. Bit *j* of the group-select address of a key is
``key_data[sel_j]``, or 0 when ``sel_j`` is 108 or more.

7.4 COMMIT
----------

A write of any value to ``COMMIT`` commits the staging word to the target.
It is answered as this table gives, checked in this order.

=============================================================  ========================================
Condition                                                      Response
=============================================================  ========================================
``hsize`` is not a word                                        ERROR, nothing committed
``STATUS.CORE_RESET`` is 1                                     ERROR, nothing committed
TABLE is 0 and SLICE is 18 or more                             ERROR, nothing committed
``STATUS.BUSY`` is 1                                           wait states, then as below, or ERROR if
                                                               ``CORE_RESET`` rises while it waits
otherwise                                                      OKAY, and the commit starts
=============================================================  ========================================

A read of ``COMMIT`` returns 0 and commits nothing.

7.5 STATUS
----------

``STATUS`` has the fields of this table. Bits [31:3] read 0. A write of 1 to
bit 1 clears ``LOST``, and every other bit ignores writes.

=====  ============  ============  =========================================================================
Bit    Field         Reset         Meaning
=====  ============  ============  =========================================================================
0      BUSY          1             a commit is outstanding, or the two cycles after ``hresetn`` have not
                                   passed
1      LOST          0             sticky, a commit was outstanding when ``CORE_RESET`` rose. It need not
                                   be set when the resets overlap (section 5).
2      CORE_RESET    not reset     the core is in reset, 1 after edge S+1 of ``rst_n`` falling until edge
                                   R+1 of its rise (section 5)
=====  ============  ============  =========================================================================

A commit is outstanding from its OKAY until two ``hclk`` cycles after the
synchronized acknowledge from the ``clk`` side is seen low, and also while
that acknowledge is high, which can follow an ``hresetn``. ``BUSY`` is 0
only when the commit's table write has finished. ``LOST`` means that the
word may or may not have been written, and software commits it again. A
read of ``STATUS`` returns ``BUSY`` and ``CORE_RESET`` as they were before
the edge that ends its address phase, and ``LOST`` as it is after that edge,
with a set or a write of 1 at that edge applied.

7.6 INFO
--------

``INFO`` is a constant with the fields of this table. Bits [31:8] read 0.

======  ============  ==========================================================================
Bits    Field         Value
======  ============  ==========================================================================
[3:0]   HIT_STAGES    8 as planned, 6 or 7 when the partition is built with fewer stages
[7:4]   REVISION      revision of the register block, 1
======  ============  ==========================================================================

8 Commit from software
======================

Software writes a table word in these steps:

1. Write the staging words that the table uses and ``TARGET``.
2. Write ``COMMIT``. OKAY means the commit has started. ERROR means nothing
   was committed.
3. Read ``STATUS`` until ``BUSY`` is 0. Every key taken after that read sees
   the new word.
4. If ``LOST`` is 1, write 1 to it and commit the word again. The staging
   register still holds it.

The staging register can be written again as soon as ``COMMIT`` is answered.
A write that comes before the word is copied waits for the copy.

9 Outcomes of special cases
===========================

This table gives the outcome wherever requests meet on one register or
resource, and in the other cases that a testbench must check.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A table write and a lookup on one table
     - The bubble edge *B* orders them. Keys taken before *B* see the old
       contents of every table and keys taken after *B* see the new ones. *B*
       falls after the OKAY of ``COMMIT`` and before ``BUSY`` clears. When a
       credit is free, *B* shows as the one cycle in which ``key_ready`` is low
       although a credit is free. Otherwise no key is taken there in any case.
   * - ``COMMIT`` while ``CORE_RESET`` is 1
     - ERROR at once, nothing committed.
   * - Core reset while a commit is outstanding
     - The request, if still pending, is dropped and ``LOST`` is set, unless
       the resets overlap (section 5). The word may or may not be written. A
       ``COMMIT`` waiting at that time gets ERROR.
   * - ``COMMIT`` during the AHB reset
     - Not seen, because address phases are ignored. Nothing is committed.
   * - AHB reset while a commit is outstanding
     - A commit whose OKAY ends its data phase by S+2 is carried out, and one
       still waiting then may or may not be (section 5). After the reset
       ``BUSY`` reads 1 until the commit is complete, and a new ``COMMIT``
       waits. ``LOST`` is cleared.
   * - Staging or ``TARGET`` write while a commit is busy
     - Before the word is copied, wait states until it is, at most 8. If
       ``CORE_RESET`` rises meanwhile the request is dropped and the write
       completes. After the copy, no wait, and the commit in progress keeps its
       word.
   * - ``COMMIT`` while ``BUSY`` is 1
     - Wait states until ``BUSY`` is 0, at most 20, then OKAY and the new
       commit starts. ERROR if ``CORE_RESET`` rises while it waits.
   * - Two commits to one word
     - Carried out in the order of their OKAY. The later word stays.
   * - Back-pressure with no credit free
     - ``key_ready`` stays low and no key or result is lost. Results in flight
       fill the FIFO, which holds all 22. A commit still completes, because its
       token takes no credit. After a result is taken at *P* a key can be
       taken at *P* + 2.
   * - ``HIT_STAGES`` below eight
     - The latency is 11 + ``HIT_STAGES``, and 22 credits remain. The result
       is a correct prefix whose count can be below eight while more rules
       matched (section 4). The ``res_data`` layout does not change.
   * - A partition with no group enabled for a key
     - Its SRAMs are not read and it contributes no rules and no stop.
   * - Transfer with ``hsize`` other than a word
     - ERROR, at any address. Nothing is written and nothing committed.
   * - ``COMMIT`` with TABLE 0 and SLICE 18 or more
     - ERROR at once, nothing committed, ``BUSY`` unchanged. The ``TARGET``
       write that stored the value was answered OKAY.
   * - Transfer to an offset without a register (0x030 to 0xFFC)
     - ERROR for a read or a write, and nothing is written or committed.
   * - Read of ``COMMIT``
     - Returns 0, OKAY, nothing committed.
   * - Write to ``STATUS`` bits 0 and 2, or to ``INFO``
     - Ignored, OKAY.
   * - ``LOST`` set and cleared in one cycle
     - The set wins, and ``LOST`` reads 1.
   * - Key offered during a core reset
     - Not taken, because ``key_ready`` is low.

10 Releases
===========

Sections 1 to 9 hold for releases 1.1 and 1.2, which are the same at
every port. Release 1.0 differs only in the register block, as this table
gives.

================================  ===============================================  ====================================
Item                              Release 1.0                                      Release 1.1 and later
================================  ===============================================  ====================================
Transfer to 0x030 to 0xFFC        a read returns 0, a write is ignored, and both   ERROR, nothing written or committed
                                  get OKAY with no wait state
``INFO.REVISION``                 0                                                1
================================  ===============================================  ====================================

The ERROR response reports a stray software access on the bus instead of
ignoring it, and ``INFO.REVISION`` lets software tell release 1.0 from the
later ones. Release 1.2 is implemented again for a 1.30 GHz grade of
``clk``, with the ports, function and latency of release 1.1. The
Sanicle-PCL Specification (section 17) gives how each release is built.
