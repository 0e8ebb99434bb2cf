# ------------------------------------------------------------------------
# post_global_place.tcl  Channels cleared, spares placed, chains stitched
# ------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set side  [[[ord::get_db] findMaster pcl_part] getWidth]

set column_left  $side
set column_right [expr {[$die xMax] - $side}]

# Global placement lets a few cells overlap the blockages and the edges of
# the partitions, where the legalizer would then settle them in the
# channel. Each logic cell outside the column moves to the nearer column
# edge at the same height; buffers, those at the ports among them, stay.
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [string match BUF* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $column_left && [$box xMax] <= $column_right} continue
    if {[$box xMin] < $column_left} {
        set x $column_left
    } else {
        set x [expr {$column_right - [$box dx]}]
    }
    $inst setLocation $x [$box yMin]
    incr moved
}
puts "post_global_place.tcl: $moved cells moved into the column"

# Buffers of repair and the clock tree may stand in the channel
foreach blockage [$block getBlockages] {
    $blockage setSoft
}

# Corners of the crossing
# The hops between partitions turn round the partitions' inner corners,
# where the gcells straddle the partitions' edges and are half blocked.
# With the input stage's cells packed up to the corners, the gcells at
# the corner of u_part1 ran out of tracks on M2 and M3. No cell stands
# within CORNER_KEEPOUT um of each corner, in the channel or in the
# column. Each keep-out starts beyond the end caps and taps along the
# column's edge, which stay.
set keep [expr {round($::env(CORNER_KEEPOUT) * [$block getDbUnitsPerMicron])}]
set channel_low  [expr {[$die yMin] + $side}]
set channel_high [expr {[$die yMax] - $side}]
set fixed [lmap inst [$block getInsts] {expr {[$inst isFixed] && ![[$inst getMaster] isBlock] ? $inst : [continue]}}]
set corners 0
foreach x [list $column_left $column_right] {
    foreach y [list $channel_low $channel_high] {
        set x_low  [expr {$x == $column_left ? $x : $x - 2 * $keep}]
        set x_high [expr {$x_low + 2 * $keep}]
        # One keep-out on each side of the partition's edge, in the channel
        # and in the column
        foreach {y_low y_high} [list [expr {$y - 2 * $keep}] $y $y [expr {$y + 2 * $keep}]] {
            set low  $x_low
            set high $x_high
            foreach inst $fixed {
                set box [$inst getBBox]
                if {[$box xMax] <= $low || [$box xMin] >= $high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
                    continue
                }
                if {$x == $column_left} {
                    set low [expr {max($low, [$box xMax])}]
                } else {
                    set high [expr {min($high, [$box xMin])}]
                }
            }
            if {$high - $low >= $keep / 2} {
                odb::dbBlockage_create $block $low $y_low $high $y_high
                incr corners
            }
        }
    }
}
puts "post_global_place.tcl: $corners keep-outs at the corners of the crossing"

# ------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------

# Clusters stand along the whole column, clear of its SRAMs, the
# partitions' edges and the keep-outs at the crossing. Their flops are on
# clk and join its chains below.
source $::env(COMMON_SCRIPTS)/spares.tcl
set dbu [$block getDbUnitsPerMicron]
insert_spare_cells \
  -cells    $::env(SPARE_CELLS) \
  -clusters $::env(SPARE_CLUSTERS) \
  -regions  [list [lmap value [list $column_left [$die yMin] $column_right [$die yMax]] {expr {$value / double($dbu)}}]] \
  -clock    clk \
  -tie_low  $::env(SPARE_TIE_LOW) \
  -tie_high $::env(SPARE_TIE_HIGH)

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

# Each partition's two clk chains continue through top flops to their scan
# output ports, so that the ten clk chains come out of equal length. The
# top's own two clk chains and its hclk chain run between its own ports.
# Bands go from south to north: u_part0 and u_part3 have their scan
# outputs in the south half, u_part1 and u_part2 in the north half.
source $::env(TOP_SCRIPTS)/scan_chains.tcl

set part_chains [dict create]
set report [open $::env(PART_SCAN_REPORT)]
foreach line [split [read $report] \n] {
  if {[regexp {^chain (\d+) +length +(\d+) } $line -> chain length]} {
    dict set part_chains $chain $length
  }
}
close $report
if {[lsort [dict keys $part_chains]] ne {0 1}} {
  error "post_global_place.tcl: no lengths of partition chains 0 and 1 in $::env(PART_SCAN_REPORT)"
}

set clk_chains {}
foreach {part chain} {0 0 0 1 3 0 3 1 - - 1 0 1 1 2 0 2 1} {
  if {$part eq "-"} {
    lappend clk_chains {scan_in[8] scan_out[8] 0} {scan_in[9] scan_out[9] 0}
    continue
  }
  lappend clk_chains [list "u_part$part/scan_out\[$chain\]" "scan_out\[[expr {2 * $part + $chain}]\]" \
                        [dict get $part_chains $chain]]
}

stitch_top_chains \
  -domains     [list [list clk $clk_chains] {hclk {{scan_in[10] scan_out[10] 0}}}] \
  -sync_first  {*_sync.first*} \
  -sync_second {*_sync.second*} \
  -scan_en     scan_en \
  -port_buffer $::env(SCAN_PORT_BUFFER) \
  -leaf_buffer $::env(SCAN_LEAF_BUFFER) \
  -leaf_size   32 \
  -trunk_size  12 \
  -report      $::env(REPORTS_DIR)/scan_chains.rpt
