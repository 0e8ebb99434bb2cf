# ------------------------------------------------------------------------
# post_detail_route.tcl  Top's tree evened out and matched on the extracted layout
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
            $::env(HTREE_CLOCK) $::env(VIEW_LATE_DERATE) $::env(PART_CLOCK_REPORT)]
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

# ------------------------------------------------------------------------
# Top's tree against the partitions'
# ------------------------------------------------------------------------

# The delay stages below the tap were sized on global-route estimates, and
# the extracted tree comes out a few ps shallower or deeper. The buffers
# from the tap down to the tree's first branch carry every sink of the
# top's tree, so a change of their threshold flavour moves the whole tree
# and keeps footprint, pins and wires. Of all their flavours, the one that
# brings the top's tree nearest the partitions' mean tree on the extracted
# wires is kept, and the present one unless another gains half a ps.

# Buffers from the tap down to the first net with more than one load
proc chain_below_tap {tap} {
  set chain {}
  set net [[[[ord::get_db_block] findInst $tap] findITerm Y] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $chain
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
}

# Every choice of flavours for the chain, each a list of masters
proc flavor_choices {chain} {
  if {![llength $chain]} {
    return [list {}]
  }
  set inst [lindex $chain 0]
  set choices {}
  foreach rest [flavor_choices [lrange $chain 1 end]] {
    foreach master [concat [list [$inst getMaster]] [cell_flavors $inst]] {
      lappend choices [concat [list $master] $rest]
    }
  }
  return $choices
}

proc match_tree_flavors {} {
  set chain [chain_below_tap htree_top_tap]
  set sinks [clock_sinks $::env(HTREE_PARTITION) $::env(HTREE_CLOCK)]
  set part_tree [dict get [routed_figures] part_tree]
  set names [lmap inst $chain {$inst getName}]
  if {![llength $chain]} {
    puts "post route: no buffer between the tap and the top's tree"
    return
  }
  unset_dont_touch [get_cells $names]
  set present [lmap inst $chain {$inst getMaster}]
  set start [expr {[top_tree_below $sinks htree_top_tap/Y] - $part_tree}]
  set best [list $start $present]
  foreach choice [flavor_choices $chain] {
    foreach inst $chain master $choice {
      $inst swapMaster $master
    }
    set offset [expr {[top_tree_below $sinks htree_top_tap/Y] - $part_tree}]
    if {abs($offset) < abs([lindex $best 0]) - 0.5 * ([lindex $best 1] eq $present)} {
      set best [list $offset $choice]
    }
  }
  foreach inst $chain master [lindex $best 1] {
    $inst swapMaster $master
  }
  set_dont_touch [get_cells $names]
  puts [format "post route: %s as %s, top's tree %+.1f ps from the partitions' mean, was %+.1f ps" \
    [join $names ", "] [join [lmap master [lindex $best 1] {$master getName}] ", "] [lindex $best 0] $start]
}

match_tree_flavors

write_tap_report [routed_figures] $::env(REPORTS_DIR)/tap_arrival_routed.rpt "Tap arrival as routed, tree evened out and matched"
report_worst_slack -max
report_worst_slack -min
