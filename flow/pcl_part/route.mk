# ------------------------------------------------------------------------
# route.mk  Routing and finishing settings of the partition
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(PART_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PART_SCRIPTS)/post_global_route.tcl

# ------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------

# The hook after detailed routing evens out the tree and repairs hold again
# on the extracted wires, with these limits.
export CLOCK_SKEW_LIMIT   = 20
export ROUTED_HOLD_MARGIN = 8

# Leaf buffers are then sized within a window of PART_LEAF_SPREAD (ps)
# around the mean arrival, which leaves 3 ps of the 25 ps share for the
# top's reading.
export PART_LEAF_SPREAD  = 22
export PART_TRIM_ROUNDS  = 8
export PART_TRIM_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                           BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                           BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# ------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------

# The kit has no layout of the match SRAM, so it stays a black box in the
# merged GDS.
export GDS_ALLOW_EMPTY = fakeram.*
