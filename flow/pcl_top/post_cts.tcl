# ------------------------------------------------------------------------
# post_cts.tcl  Top's branch, SRAM clocks and repair after the tree
# ------------------------------------------------------------------------

source $::env(COMMON_SCRIPTS)/clock_report.tcl
source $::env(TOP_SCRIPTS)/tap_report.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc htree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "post cts: no cell $name"
  }
  return $master
}

# Estimates on global routes
# Placement estimates price the legs over the partitions about 35 ps
# slower than their global routes on M7 do, so the branch is matched and
# timing repaired on a global route of the whole top, which takes seconds.
# The routing layers are those that the floorplan stored.
proc route_estimate {} {
  global_route -allow_congestion -congestion_iterations 10
  estimate_parasitics -global_routing
}

proc figures {} {
  return [tap_figures $::env(HTREE_PARTITION) $::env(PART_SLOW_VIEW) htree_top_tap/Y \
            $::env(HTREE_CLOCK) $::env(VIEW_LATE_DERATE) $::env(PART_CLOCK_REPORT)]
}

# ------------------------------------------------------------------------
# Buffers off their branch
# ------------------------------------------------------------------------

# The action stage's gate clocks four registers 55 to 70 um south of it
# and the rest 65 to 170 um north. Its tree came out with a buffer 66 um
# beyond its one leaf, and its registers 15 to 29 ps after the mean once
# routed.
source $::env(COMMON_SCRIPTS)/clock_trim.tcl
set clock_roots [lmap port [list $::env(HTREE_CLOCK) hclk] {[$block findBTerm $port] getNet}]
if {[llength [relocate_clock_buffers $clock_roots $::env(CLOCK_BUFFER_REACH) htree*]]} {
  detailed_placement
}

route_estimate
set figures [figures]
write_tap_report $figures $::env(REPORTS_DIR)/tap_arrival_built.rpt "Tap arrival as the tree was built"

# ------------------------------------------------------------------------
# Leaf spread
# ------------------------------------------------------------------------

set sinks [clock_sinks $::env(HTREE_PARTITION) $::env(HTREE_CLOCK)]
even_clock_leaves $sinks [lmap name $::env(CLOCK_TRIM_BUFFERS) {htree_master $name}] \
  $::env(CLOCK_LEAF_SPREAD) $::env(CLOCK_TRIM_ROUNDS) {estimate_parasitics -global_routing}

# ------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------

# The tree builder gives each SRAM a leaf buffer of its own. An SRAM
# clocked before the registers' mean spends its 50 ps of hold, so its leaf
# buffer is made smaller until the SRAM arrives at the mean or just after.
set figures [figures]
set mean [dict get $figures top_mean]
set leaf_masters [lmap name $::env(SRAM_LEAF_BUFFERS) {htree_master $name}]
foreach inst [$block getInsts] {
  if {![string match $::env(TOP_SRAM_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  set pin "[$inst getName]/clk"
  set net [[$inst findITerm clk] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[pin_arrival $pin] >= $mean || [llength [$net getITerms]] != 2} {
    continue
  }
  set original [$driver getMaster]
  set best [list [expr {$mean - [pin_arrival $pin] + 1000}] $original]
  foreach master $leaf_masters {
    $driver swapMaster $master
    set late [expr {[pin_arrival $pin] - $mean}]
    if {$late >= 0 && $late < [lindex $best 0]} {
      set best [list $late $master]
    }
  }
  $driver swapMaster [lindex $best 1]
  estimate_parasitics -global_routing
  puts [format "post cts: %s clocked through %s, %.1f ps after the registers' mean" \
    [$inst getName] [[lindex $best 1] getName] [expr {[pin_arrival $pin] - $mean}]]
}

# ------------------------------------------------------------------------
# Arms
# ------------------------------------------------------------------------

# The west arm shares its channel with the key's input wires, and came
# out a few ps slower than the east one. The two arm buffers are sized
# for the least spread over the four partition pins.
proc partition_pin_spread {} {
  set times [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(HTREE_PARTITION)" *] -filter "name == clk"] \
               {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
set arms [list [$block findInst htree_arm_west] [$block findInst htree_arm_east]]
unset_dont_touch [get_cells {htree_arm_west htree_arm_east}]
set best ""
foreach west $::env(HTREE_ARM_BUFFERS) {
  foreach east $::env(HTREE_ARM_BUFFERS) {
    [lindex $arms 0] swapMaster [htree_master $west]
    [lindex $arms 1] swapMaster [htree_master $east]
    set spread [partition_pin_spread]
    if {$best eq "" || $spread < [lindex $best 0] - 0.2} {
      set best [list $spread $west $east]
    }
  }
}
lassign $best spread west east
[lindex $arms 0] swapMaster [htree_master $west]
[lindex $arms 1] swapMaster [htree_master $east]
set_dont_touch [get_cells {htree_arm_west htree_arm_east}]
estimate_parasitics -global_routing
puts [format "post cts: arms %s west and %s east, partition pins %.1f ps apart" $west $east $spread]

# ------------------------------------------------------------------------
# Top's branch
# ------------------------------------------------------------------------

# The top's tap should arrive with the partition pins, and the top's tree
# below its tap should match the partitions' trees below their pins, the
# share of skew that the specification gives the top's tree. When the
# top's tree is the shallower, delay stages go below the tap, each sized
# for the tree nearest the partitions', for as long as a stage brings it
# nearer. The branch's buffers are then sized for the tap to arrive with
# the pins, and a branch that is too fast gets more stages.

# New buffer after the driver of a net, taking over the net's loads
proc insert_stage {net name master} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block [regsub {^htree_} $name clk_]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
  $output setSigType CLOCK
  return $inst
}

# A stage taken out again: its loads go back to the net that feeds it
proc remove_stage {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A delay stage sized for the top's tree nearest the partitions' mean
# tree, returning the top's tree against that mean
proc size_delay_stage {name sinks part_tree} {
  set inst [[ord::get_db_block] findInst $name]
  set best ""
  foreach master $::env(HTREE_DELAY_BUFFERS) {
    $inst swapMaster [htree_master $master]
    set offset [expr {[top_tree_below $sinks htree_top_tap/Y] - $part_tree}]
    if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $master]
    }
  }
  $inst swapMaster [htree_master [lindex $best 1]]
  estimate_parasitics -global_routing
  set offset [expr {[top_tree_below $sinks htree_top_tap/Y] - $part_tree}]
  puts [format "post cts: delay stage %s (%s), top's tree %+.1f ps from the partitions' mean" \
    $name [lindex $best 1] $offset]
  return $offset
}

# Sizes of the branch's last stage and of the tap for an arrival at the
# tap, returning how late the tap then comes
proc size_branch {stage target} {
  set tap [[ord::get_db_block] findInst htree_top_tap]
  set best ""
  foreach first $::env(HTREE_TAP_BUFFERS) {
    foreach second $::env(HTREE_TAP_BUFFERS) {
      $stage swapMaster [htree_master $first]
      $tap swapMaster [htree_master $second]
      set miss [expr {[pin_arrival htree_top_tap/Y] - $target}]
      if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
        set best [list $miss $first $second]
      }
    }
  }
  lassign $best miss first second
  $stage swapMaster [htree_master $first]
  $tap swapMaster [htree_master $second]
  estimate_parasitics -global_routing
  set miss [expr {[pin_arrival htree_top_tap/Y] - $target}]
  puts [format "post cts: %s %s and tap %s, tap %.1f ps off its aim" [$stage getName] $first $second $miss]
  return $miss
}

proc match_top_branch {} {
  set block  [ord::get_db_block]
  set leeway $::env(HTREE_TAP_LEEWAY)
  unset_dont_touch [get_cells -quiet {htree_top_tap htree_top_stage* htree_top_delay*}]
  unset_dont_touch [get_nets -quiet {clk_top_stage* clk_top_delay*}]
  set sinks [clock_sinks $::env(HTREE_PARTITION) $::env(HTREE_CLOCK)]
  set part_tree [dict get [figures] part_tree]

  # Delay stages below the tap: the last one is sized again, and more
  # are added while one brings the top's tree nearer the partitions'
  set delays [lsort -dictionary [lmap cell [get_cells -quiet htree_top_delay*] {get_full_name $cell}]]
  if {[llength $delays]} {
    size_delay_stage [lindex $delays end] $sinks $part_tree
  }
  while {[llength $delays] < $::env(HTREE_DELAY_STAGES)} {
    set short [expr {$part_tree - [top_tree_below $sinks htree_top_tap/Y]}]
    if {$short <= 0} {
      break
    }
    set last [expr {[llength $delays] ? [lindex $delays end] : "htree_top_tap"}]
    set name "htree_top_delay_[llength $delays]"
    set inst [insert_stage [[[$block findInst $last] findITerm Y] getNet] $name \
                [htree_master [lindex $::env(HTREE_DELAY_BUFFERS) 0]]]
    route_estimate
    if {abs([size_delay_stage $name $sinks $part_tree]) >= $short} {
      remove_stage $inst
      route_estimate
      puts [format "post cts: no delay stage added, top's tree %.1f ps short of the partitions' mean" $short]
      break
    }
    lappend delays $name
  }

  # Branch stages above the tap
  set pins   [dict get [figures] pin_mean]
  set tap    [$block findInst htree_top_tap]
  set stage  [[[$tap findITerm A] getNet] getFirstOutput]
  set stage  [$stage getInst]
  set added  [llength [get_cells -quiet htree_top_stage_*]]
  while {[size_branch $stage $pins] < -$leeway / 2.0 && $added < $::env(HTREE_BRANCH_STAGES)} {
    set stage [insert_stage [[$stage findITerm Y] getNet] "htree_top_stage_$added" \
                 [htree_master [lindex $::env(HTREE_TAP_BUFFERS) 0]]]
    route_estimate
    incr added
  }
  set_dont_touch [get_cells -quiet {htree_top_tap htree_top_stage* htree_top_delay*}]
  set_dont_touch [get_nets -quiet {clk_top_stage* clk_top_delay*}]
}

match_top_branch
route_estimate
write_tap_report [figures] $::env(REPORTS_DIR)/tap_arrival_cts.rpt "Tap arrival after the tree"

# ------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------

source $::env(TOP_SCRIPTS)/scan_chains.tcl
reorder_top_chains \
  -sources {scan_in[8] scan_in[9] scan_in[10]
            u_part0/scan_out[0] u_part0/scan_out[1] u_part1/scan_out[0] u_part1/scan_out[1]
            u_part2/scan_out[0] u_part2/scan_out[1] u_part3/scan_out[0] u_part3/scan_out[1]} \
  -sync    {*_sync.*} \
  -report  $::env(REPORTS_DIR)/scan_order.rpt

# ------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Scan enable in the flow
# Sign-off holds scan_en low by case analysis in func and times it at
# 10 ns in shift, so the flow's single-cycle setup check from it stands for
# no real path. Into the partitions, whose views put its setup near their
# clock gates at the root, it cannot be met. It gets two cycles for setup
# here, and hold keeps its single-cycle check, which the shift paths need.
# Into hclk registers the crossing's bound of one clk period governs
# instead, so those paths get two periods as a bound of their own.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
set_max_delay [expr {2 * [get_property [get_clocks $::env(HTREE_CLOCK)] period]}] \
  -from [get_ports scan_en] -to [get_clocks hclk]

# ------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------

# Every input port that switches meets a buffer of its own first. Repair
# after placement took the one off hresetn, whose only load is its
# synchronizer's first stage, so a missing one is put back here and held.
# The scan enable, held in both modes, gets one too.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0
      || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  set name "port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
  set box [$bterm getBBox]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name $name -net_name ${name}_net \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  set_dont_touch [get_cells $name*]
  puts "post cts: port [$bterm getName] gets buffer $name"
}

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

# The trees stay as they are balanced while timing is repaired, which
# would otherwise size their buffers for setup. Repair sizes registers
# too, which loads the leaves and moves them by a few ps, so the leaves
# are evened out and the branch matched once more before repair
# finishes. The H-tree's own buffers stay held throughout.
set tree_cells [lmap inst [clock_tree_cells [lmap port [list $::env(HTREE_CLOCK) hclk] {[$block findBTerm $port] getNet}]] \
                  {expr {[string match htree* [$inst getName]] ? [continue] : [$inst getName]}}]
puts "post cts: [llength $tree_cells] clock tree cells held during repair"

set_dont_touch [get_cells $tree_cells]
route_estimate
repair_timing_helper
detailed_placement
route_estimate

unset_dont_touch [get_cells $tree_cells]
even_clock_leaves $sinks [lmap name $::env(CLOCK_TRIM_BUFFERS) {htree_master $name}] \
  $::env(CLOCK_LEAF_SPREAD) $::env(CLOCK_TRIM_ROUNDS) {estimate_parasitics -global_routing}
match_top_branch
set_dont_touch [get_cells $tree_cells]
repair_timing_helper
detailed_placement
source $::env(TOP_SCRIPTS)/column_logic.tcl
route_estimate

report_clock_arrivals "after repair"
report_cell_shares "after repair"
report_worst_slack -max
report_worst_slack -min
write_tap_report [figures] $::env(REPORTS_DIR)/tap_arrival_cts.rpt "Tap arrival after the tree and its repair"
