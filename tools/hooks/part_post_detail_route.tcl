# ------------------------------------------------------------------------
# part_post_detail_route.tcl  Partition clock tree and hold after routing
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

# Leaves
# The tree's repair left the 8 registers behind the read gate about 12 ps
# late and the generation registers behind the key gate 14 ps early, a
# spread of 29.5 ps against the 25 ps share. Leaf buffers, or the one above
# each, are sized against a narrower window on the extracted wires. The
# resized cells alone move to legal places, and their nets are routed
# again.
source $::env(COMMON_SCRIPTS)/clock_trim.tcl
set block [ord::get_db_block]
lassign [register_clock_pins] flops macros
set masters [lmap name $::env(PART_TRIM_BUFFERS) {[ord::get_db] findMaster $name}]
set resized [even_clock_leaves [concat $flops $macros] $masters $::env(PART_LEAF_SPREAD) $::env(PART_TRIM_ROUNDS) list 1]
if {[llength $resized]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_trim.rpt -verbose 0
  extract_parasitics {*}$extract -for_timing
  report_clock_arrivals "leaves evened out"
}

# Hold
# The tree's repair takes hold slack from some paths. The margin here is
# smaller than before routing, since the wires are now extracted.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args $extract

extract_parasitics {*}$extract -for_timing
report_clock_arrivals "after repair"
report_cell_shares "after repair"
report_worst_slack -max
report_worst_slack -min
