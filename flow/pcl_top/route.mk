# ------------------------------------------------------------------------
# route.mk  Routing settings of pcl_top
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/post_global_route.tcl

# ------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------

# The top's tree is evened out again on the extracted wires, by threshold
# flavours of its buffers alone, down to ROUTED_LEAF_SPREAD ps, inside
# its 25 ps share.
export POST_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/post_detail_route.tcl
export ROUTED_LEAF_SPREAD    = 20
