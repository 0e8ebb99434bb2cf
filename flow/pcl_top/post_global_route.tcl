# ------------------------------------------------------------------------
# post_global_route.tcl  Overflow check after global routing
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

# Detailed routing must not start on an overflow
set overflow [route_markers]
puts "global route: $overflow gcell edges over capacity"
if {$overflow > 0} {
  error "global route: $overflow gcell edges over capacity, listed in $::global_route_congestion_report"
}
