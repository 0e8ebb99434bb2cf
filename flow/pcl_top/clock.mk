# ------------------------------------------------------------------------
# clock.mk  Clock tree and repair settings of pcl_top
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# H-tree
# ------------------------------------------------------------------------

export HTREE_PARTITION = pcl_part
export HTREE_CLOCK     = clk
export HTREE_TAP_NET   = clk_top_tap

# Partition pins may stand this far (um) off perfect symmetry. The trunk
# from the clock pin to the centre is cut into segments of at most
# HTREE_SEGMENT um and runs HTREE_TRUNK_OFFSET um north of the channel's
# axis. SLVT buffers keep the 240 ps to the taps at SS.
export HTREE_TOLERANCE    = 1.0
export HTREE_SEGMENT      = 150
export HTREE_TRUNK_OFFSET = 2.4
export HTREE_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export HTREE_LEG_BUFFER   = BUFx24_ASAP7_75t_SL

# Sizes tried for the arm buffers, for the buffers of the top's branch
# and for the delay stages below its tap. A branch that brings the tap
# more than half of HTREE_TAP_LEEWAY ps before the partition pins' mean
# gets another stage. The branch and the tree below the tap take at most
# HTREE_BRANCH_STAGES and HTREE_DELAY_STAGES more buffers.
export HTREE_ARM_BUFFERS   = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export HTREE_TAP_BUFFERS   = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
                             BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                             BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export HTREE_DELAY_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                             BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx4_ASAP7_75t_SL \
                             BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export HTREE_TAP_LEEWAY    = 8
export HTREE_BRANCH_STAGES = 4
export HTREE_DELAY_STAGES  = 6

# The partition's slow view gives its internal clock latency. The timer
# reads that without the SDC's derates, so the report puts the SDC's late
# cell derate on it. The partition's routed report at the slow corner
# gives how far its registers' mean stands before its latest.
export PART_SLOW_VIEW    = $(PART_SLOW_LIB)
export VIEW_LATE_DERATE  = 1.05
export PART_CLOCK_REPORT = $(PART_ABSTRACT)/routed_slow.rpt

# ------------------------------------------------------------------------
# Trees below the taps
# ------------------------------------------------------------------------

# SLVT buffers keep the top's tree below its tap near the partitions'
# internal latency. Limits that only the tool's own tree builder takes
# come from the tool layer as CLOCK_TREE_LIMITS.
export CLOCK_TREE_OPTIONS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                       BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Clock gates with more registers than this are split by location
export CLOCK_GATE_LIMIT = 40

# A tree buffer further than this (um) outside the box of its driver and
# loads moves into that box after the tree is built
export CLOCK_BUFFER_REACH = 20

export PRE_CTS_TCL  = $(TOP_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl

# The tree's buffers are resized on global-route estimates until its
# leaves spread over at most CLOCK_LEAF_SPREAD ps, inside the 25 ps share.
export CLOCK_LEAF_SPREAD  = 18
export CLOCK_TRIM_ROUNDS  = 40
export CLOCK_TRIM_BUFFERS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
                            BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                            BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
                            BUFx24_ASAP7_75t_SL

# Sizes tried for an SRAM's own leaf buffer, the slowest first
export TOP_SRAM_PATTERN  = fakeram*
export SRAM_LEAF_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                           BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                           BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# ------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------

# The tree step's own repair is replaced by the one in POST_CTS_TCL, which
# reads the constraints again on the built tree. SDC_FILE is gone by then.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC               := $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 8
export PORT_BUFFER            = BUFx4_ASAP7_75t_R
