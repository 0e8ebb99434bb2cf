# ------------------------------------------------------------------------
# htree.tcl  H-tree of clk from its pin to five taps
# ------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc htree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "htree: no cell $name"
  }
  return $master
}

# New buffer at a point in microns, between two nets
proc htree_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [$master getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ------------------------------------------------------------------------
# Taps and geometry
# ------------------------------------------------------------------------

# Partition clock pins, found on the instances of the hardened partition
set partition_master [htree_master $::env(HTREE_PARTITION)]
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    if {!$found} {
      error "htree: [$inst getName]/clk has no pin shape"
    }
    lappend partitions [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getBBox]]
  }
}
if {[llength $partitions] != 4} {
  error "htree: [llength $partitions] partitions, four expected"
}

# Column between the west and east partitions, channel between the south
# and north ones, and the H-tree's centre at their crossing
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set column_left  [$die xMin]
set column_right [$die xMax]
set channel_low  [$die yMin]
set channel_high [$die yMax]
foreach partition $partitions {
  set box [lindex $partition 3]
  if {[$box xMax] <= $middle_x} {
    set column_left [expr {max($column_left, [$box xMax])}]
  } else {
    set column_right [expr {min($column_right, [$box xMin])}]
  }
  if {[$box yMax] <= $middle_y} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}
set centre_x [expr {($column_left + $column_right) / 2.0 / $dbu}]
set centre_y [expr {($channel_low + $channel_high) / 2.0 / $dbu}]

# The arms are equal only if the mirrored copies put their pins
# symmetrically about the centre.
set tolerance $::env(HTREE_TOLERANCE)
set reference [lindex $partitions 0]
set arm  [expr {abs([lindex $reference 1] - $centre_x)}]
set leg  [expr {abs([lindex $reference 2] - $centre_y)}]
foreach partition $partitions {
  lassign $partition name x y
  if {abs(abs($x - $centre_x) - $arm) > $tolerance || abs(abs($y - $centre_y) - $leg) > $tolerance} {
    error [format "htree: %s/clk at (%.2f, %.2f) is not symmetric with %s/clk about (%.2f, %.2f)" \
      $name $x $y [lindex $reference 0] $centre_x $centre_y]
  }
}

# Clock pin and its net
set clock_port [$block findBTerm $::env(HTREE_CLOCK)]
set clock_net  [$clock_port getNet]
set port_box   [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
if {abs($port_y - $centre_y) > $tolerance} {
  error [format "htree: the clock pin at y = %.2f is not on the channel's axis at y = %.2f" $port_y $centre_y]
}
set core [$block getCoreArea]
set root_x [expr {max($port_x, [$core xMin] / double($dbu)) + 1.0}]

puts [format "htree: centre (%.2f, %.2f), trunk %.1f um, arms %.1f um, legs %.1f um" \
  $centre_x $centre_y [expr {$centre_x - $root_x}] $arm $leg]

# ------------------------------------------------------------------------
# Buffers and nets
# ------------------------------------------------------------------------

# Buffers are named htree_* and the nets they drive clk_*, since a netlist
# may not give a wire and an instance one name.

# Loads of the clock pin, taken off before the tree is hung in
set loads [$clock_net getITerms]
foreach iterm $loads {
  $iterm disconnect
}

set trunk_master [htree_master $::env(HTREE_TRUNK_BUFFER)]
set leg_master   [htree_master $::env(HTREE_LEG_BUFFER)]
set tap_masters  [lmap name $::env(HTREE_TAP_BUFFERS) {htree_master $name}]
set buffers {}
set nets {}

# Trunk along the channel from the pin to the centre, with repeaters at
# equal spacing. Its last net ends at the centre and feeds the two arms
# and the top's branch. The trunk runs a few rows off the channel's axis,
# because where it shared a row with the west arm, that arm came out 4 ps
# slower than the east one.
set trunk [expr {$centre_x - $root_x}]
set trunk_y [expr {$centre_y + $::env(HTREE_TRUNK_OFFSET)}]
set segments [expr {max(1, int(ceil($trunk / $::env(HTREE_SEGMENT))))}]
set input $clock_net
for {set i 0} {$i < $segments} {incr i} {
  set x [expr {$root_x + $i * $trunk / $segments}]
  set output [odb::dbNet_create $block "clk_trunk_$i"]
  lappend buffers [htree_buffer "htree_trunk_$i" $trunk_master $x $trunk_y $input $output]
  lappend nets $output
  set input $output
}
set centre_net $input

# Arms along the channel, each ending in one leg buffer for each of its
# two partitions
foreach side {west east} sign {-1 1} {
  set arm_net [odb::dbNet_create $block "clk_arm_$side"]
  lappend buffers [htree_buffer "htree_arm_$side" $trunk_master $centre_x $centre_y $centre_net $arm_net]
  lappend nets $arm_net
  foreach partition $partitions {
    lassign $partition name x y
    if {($x - $centre_x) * $sign < 0} {
      continue
    }
    set leg_net [odb::dbNet_create $block "clk_leg_$name"]
    set offset [expr {$y > $centre_y ? 1.0 : -1.0}]
    lappend buffers [htree_buffer "htree_leg_$name" $leg_master $x [expr {$centre_y + $offset}] $arm_net $leg_net]
    lappend nets $leg_net
    set partition_pin [[$block findInst $name] findITerm clk]
    $partition_pin connect $leg_net
  }
}

# Top's branch, two stages at the centre like arm and leg, whose sizes
# are matched to the legs once the top's tree hangs on them
set stage_net [odb::dbNet_create $block clk_top_stage]
lappend buffers [htree_buffer htree_top_stage [lindex $tap_masters 0] $centre_x $centre_y $centre_net $stage_net]
lappend nets $stage_net
set tap_net [odb::dbNet_create $block $::env(HTREE_TAP_NET)]
lappend buffers [htree_buffer htree_top_tap [lindex $tap_masters 0] $centre_x $centre_y $stage_net $tap_net]

# Every other load of the clock pin hangs on the top's tap
set partition_pins [lmap partition $partitions {[$block findInst [lindex $partition 0]] findITerm clk}]
foreach iterm $loads {
  if {$iterm ni $partition_pins} {
    $iterm connect $tap_net
  }
}

# ------------------------------------------------------------------------
# Layers and protection
# ------------------------------------------------------------------------

# The H-tree nets are clock nets above the leaves, which the router keeps
# on the clock layers, M6 and M7. M6 runs along the channel, and M7 alone
# is free over the partitions. Timing repair must not size or move the
# buffers, whose arms are balanced by placement.
foreach net $nets {
  $net setSigType CLOCK
}
set_dont_touch [get_cells [lmap inst $buffers {$inst getName}]]
set_dont_touch [get_nets [lmap net $nets {$net getName}]]

puts "htree: [llength $buffers] buffers, [llength $nets] nets, tap $::env(HTREE_TAP_NET) with [llength [$tap_net getITerms]] pins"

# ------------------------------------------------------------------------
# Trees below the taps
# ------------------------------------------------------------------------

# The top's tree hangs on its tap, and every other clock gets a tree from
# its own pin.
set roots [list $::env(HTREE_TAP_NET)]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$name ne $::env(HTREE_CLOCK)} {
      lappend roots [[[$block findBTerm $name] getNet] getName]
    }
  }
}

# The nets behind the clock gates get their trees first. The tree builder
# keeps a gate's tree when it builds the one above, and balances that
# against the time behind the gate. Built together, the registers behind
# them spread over 290 ps.
set gated {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[[$inst findITerm CLK] getNet] getName] in $roots} {
    lappend gated [[$output getNet] getName]
  }
}
# The tree builder sizes the clock gates along with its buffers. The
# flow's list of barred cells names them, which it sets again before its
# tree step. Without sizes the split gates stayed ICGx1, and their trees
# spread over 37 ps.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) ICG*]

set options $::env(CLOCK_TREE_OPTIONS)
if {[info exists ::env(CLOCK_TREE_LIMITS)]} {
  lappend options {*}$::env(CLOCK_TREE_LIMITS)
}
puts "htree: trees on [llength $gated] gated nets, then on [join $roots {, }]"
clock_tree_synthesis -clk_nets $gated {*}$options

# The flow's tree step builds the rest with the same options.
set ::env(CTS_ARGS) [concat [list -clk_nets $roots] $options]
