# ------------------------------------------------------------------------
# post_detail_route.tcl  Clock tree and hold on the extracted layout
# ------------------------------------------------------------------------

source $::env(COMMON_SCRIPTS)/clock_report.tcl
source $::env(COMMON_SCRIPTS)/dont_use.tcl

set extract [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract -for_timing
report_clock_arrivals "routed"

# Tree
# The tree was balanced on estimated wires within 12 ps, but routed its
# branches spread over about 37 ps: the free-running registers came early
# and the match register late. Its buffers are sized and moved on the
# extracted wires, and the nets they touch are routed again.
repair_clock_tree -max_skew $::env(CLOCK_SKEW_LIMIT) -extract_args $extract

# Hold
# The tree's repair takes hold slack from some paths. The margin here is
# smaller than before routing, since the wires are now extracted.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args $extract

extract_parasitics {*}$extract -for_timing
report_clock_arrivals "after repair"
report_cell_shares "after repair"
report_worst_slack -max
report_worst_slack -min
