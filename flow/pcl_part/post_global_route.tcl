# ------------------------------------------------------------------------
# post_global_route.tcl  Full global route after the repairs
# ------------------------------------------------------------------------

# Overflow markers of the last global route
# Each route adds its markers to one category and reports the old ones as
# well, so the category is cleared before a route and counted after it.
proc route_markers {{clear 0}} {
  set count 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      set count [$category getMarkerCount]
      if {$clear} {
        odb::dbMarkerCategory_destroy $category
      }
    }
  }
  return $count
}

# The repairs of this step reroute only the nets they touch, which left
# edges one track over capacity around the new hold buffers. A full route
# spreads them again. A few edges beside the SRAMs' pin bands can stay a
# track over, since the reserves leave the layers about a fifth full on
# average but tight there. The reserves are then cut step by step, which
# detailed routing has closed without a violation each time. Detailed
# routing must not start on an overflow, so any left stops the flow here.
set report $::env(REPORTS_DIR)/congestion_final.rpt
set attempts {
  {10 {}}
  {10 {0.15 0.05}}
  {10 {0.10 0.00}}
  {0  {0.10 0.00}}
}
foreach attempt $attempts {
  lassign $attempt percentage reserve
  if {$reserve ne ""} {
    lassign $reserve channel macro
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $channel
    set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $macro
  }
  route_markers 1
  file delete $report
  global_route -congestion_iterations 30 -critical_nets_percentage $percentage \
    -congestion_report_file $report
  set overflow [route_markers]
  puts [format "global route, %d%% critical nets, reserve %s: %d gcell edges over capacity" \
    $percentage [expr {$reserve eq "" ? "as set" : "[lindex $reserve 0] below M5, [lindex $reserve 1] above"}] $overflow]
  if {$overflow == 0} {
    break
  }
}
if {$overflow > 0} {
  error "global route: $overflow gcell edges over capacity, listed in $report"
}
