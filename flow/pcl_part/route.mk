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

# The tree is evened out and hold repaired again on the extracted wires.
# The skew limit leaves the leaf spread at SS inside its 25 ps share.
export POST_DETAIL_ROUTE_TCL = $(PART_SCRIPTS)/post_detail_route.tcl
export CLOCK_SKEW_LIMIT      = 20
export ROUTED_HOLD_MARGIN    = 8

# ------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------

# The kit has no layout of the match SRAM, so it stays a black box in the
# merged GDS.
export GDS_ALLOW_EMPTY = fakeram.*
