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
# about 7 ps wider, mostly from coupling along the column. Its buffers are
# sized once more on the extracted wires, which stay as they are while
# sizes are tried, since the wires of a resized cell no longer reach its
# pins until routed again. The resized cells alone may move to legal
# places, and their nets are routed again.
set tree_cells [lmap inst [clock_tree_cells [lmap port [list $::env(HTREE_CLOCK) hclk] {[$block findBTerm $port] getNet}]] \
                  {expr {[string match htree* [$inst getName]] ? [continue] : [$inst getName]}}]
unset_dont_touch [get_cells $tree_cells]
global_route -start_incremental

set sinks   [clock_sinks $::env(HTREE_PARTITION) $::env(HTREE_CLOCK)]
set masters [lmap name $::env(CLOCK_TRIM_BUFFERS) {$db findMaster $name}]
set resized [even_clock_leaves $sinks $masters $::env(ROUTED_LEAF_SPREAD) $::env(CLOCK_TRIM_ROUNDS) list]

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
  puts "post route: [llength $resized] clock buffers resized, [llength $nets] nets routed again"
} else {
  global_route -end_incremental
}
set_dont_touch [get_cells $tree_cells]

extract_for_timing
write_tap_report [routed_figures] $::env(REPORTS_DIR)/tap_arrival_routed.rpt "Tap arrival as routed, tree evened out"
report_worst_slack -max
report_worst_slack -min
