# ------------------------------------------------------------------------
# post_global_route.tcl  Column rule and overflow check after global routing
# ------------------------------------------------------------------------

# Overflow markers of the last global route
proc route_markers {} {
  set count 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      set count [$category getMarkerCount]
    }
  }
  return $count
}

# Old overflow markers
# A route that ends without overflow stores no markers and leaves those of
# the repairs' routes in place, which the check below would count. They
# go first, so that it counts only this last route's.
foreach category [[ord::get_db_block] getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Logic back into the column
# Legalization after the repairs of this step may again settle a logic
# cell in a channel. Such cells go back into the column, and the nets of
# every cell that moved are routed again.
global_route -start_incremental
source $::env(TOP_SCRIPTS)/column_logic.tcl
global_route -end_incremental -congestion_report_file $::global_route_congestion_report
write_guides $::env(RESULTS_DIR)/route.guide

# Detailed routing must not start on an overflow
set overflow [route_markers]
puts "global route: $overflow gcell edges over capacity"
if {$overflow > 0} {
  error "global route: $overflow gcell edges over capacity, listed in $::global_route_congestion_report"
}
