# ------------------------------------------------------------------------
# post_detail_route.tcl  Top's tree evened out on the extracted layout
# ------------------------------------------------------------------------

source $::env(TOP_SCRIPTS)/tap_report.tcl
source $::env(COMMON_SCRIPTS)/clock_trim.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Extracted parasitics reach the timer through a SPEF file
proc extract_for_timing {} {
  set spef [file join $::env(RESULTS_DIR) 5_2_route_trim.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc routed_figures {} {
  return [tap_figures $::env(HTREE_PARTITION) $::env(PART_SLOW_VIEW) htree_top_tap/Y \
            $::env(HTREE_CLOCK) $::env(VIEW_LATE_DERATE)]
}

extract_for_timing
write_tap_report [routed_figures] $::env(REPORTS_DIR)/tap_arrival_routed.rpt "Tap arrival as routed"

# ------------------------------------------------------------------------
# Leaf spread
# ------------------------------------------------------------------------

# The tree was evened out on global routes. Extracted, its leaves spread
# wider, mostly from coupling along the column: release 1.2's first top
# went from 25.7 ps to 33.3 ps. Resizing a buffer here would move its pins
# and call for its nets to be routed again, and the new routes shift the
# arrivals once more (the same top read 41.2 ps after 85 clock nets were
# routed again with their buffers' sizes unchanged). So the tree's buffers
# only change threshold flavour, which keeps footprint, pins and wires:
# the arrivals that the trim reads on the extracted wires are those of the
# final layout. A slower flavour only delays a leaf, so the window ends at
# the latest sink and early leaves are brought up to it.
set tree_cells [lmap inst [clock_tree_cells [lmap port [list $::env(HTREE_CLOCK) hclk] {[$block findBTerm $port] getNet}]] \
                  {expr {[string match htree* [$inst getName]] ? [continue] : [$inst getName]}}]
unset_dont_touch [get_cells $tree_cells]
set sinks   [clock_sinks $::env(HTREE_PARTITION) $::env(HTREE_CLOCK)]
set swapped [even_clock_leaves $sinks flavors $::env(ROUTED_LEAF_SPREAD) $::env(CLOCK_TRIM_ROUNDS) list 1 late]
puts "post route: [llength $swapped] clock buffers changed threshold flavour, no net routed again"
set_dont_touch [get_cells $tree_cells]

write_tap_report [routed_figures] $::env(REPORTS_DIR)/tap_arrival_routed.rpt "Tap arrival as routed, tree evened out"
report_worst_slack -max
report_worst_slack -min
