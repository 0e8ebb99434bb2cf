# ------------------------------------------------------------------------
# clock.mk  Clock tree and timing repair settings of the partition
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Wire estimates
# ------------------------------------------------------------------------

export LAYER_PARASITICS_FILE = $(PART_SCRIPTS)/wire_rc.tcl

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

# The tree is built of LVT buffers, which keep the insertion at SS about
# 30 ps inside the 290 ps budget. The skew limit holds the estimated leaf
# spread near 10 ps, of which routing makes about 30, and keeps the
# builder from spending skew on data paths.
export CTS_ARGS = -max_skew 15 \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                             BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

export PRE_CTS_TCL  = $(PART_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(PART_SCRIPTS)/post_cts.tcl

# Sizes tried for the one or two buffers that start the SRAMs' branch of
# the tree, the largest last
export SRAM_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                            BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                            BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# ------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------

# The tree step's own repair is replaced by the one in POST_CTS_TCL, which
# reads the constraints again on the built tree. SDC_FILE is gone by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PART_SDC              := $(SDC_FILE)

# Hold is repaired at FF with a margin for flat timing at the top, which
# reads a few ps worse than the partition alone. Routing repairs it again
# on extracted wires. Delay cells ahead of the SRAMs, smallest first.
export HOLD_SLACK_MARGIN = 8
export SRAM_HOLD_CELLS   = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                           HB4xp67_ASAP7_75t_R
