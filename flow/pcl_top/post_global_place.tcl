# ------------------------------------------------------------------------
# post_global_place.tcl  Channels cleared, scan chains stitched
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
# column. The end caps and taps there stay, and the keep-outs fill the
# rows around them. Keep-outs that started beyond them over their whole
# height left strips 1.1 and 1.9 um wide along the partitions' edges in
# the channel. About 100 input-stage cells settled in the one beside
# u_part0 and u_part1, 18 of them driving u_part0's kin_key down past its
# corner, where the hop to u_part1 climbs.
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
            set boxes {}
            set cuts [list $y_low $y_high]
            foreach inst $fixed {
                set box [$inst getBBox]
                if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
                    continue
                }
                lappend boxes $box
                lappend cuts [expr {max($y_low, [$box yMin])}] [expr {min($y_high, [$box yMax])}]
            }
            set cuts [lsort -integer -unique $cuts]

            # Free spans of each band between the fixed cells' edges
            set open {}
            foreach band_low [lrange $cuts 0 end-1] band_high [lrange $cuts 1 end] {
                set spans {}
                foreach box $boxes {
                    if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
                        lappend spans [list [$box xMin] [$box xMax]]
                    }
                }
                set from $x_low
                foreach span [lsort -integer -index 0 $spans] {
                    lassign $span span_low span_high
                    if {$span_low > $from} {
                        lappend open [list $from [expr {min($span_low, $x_high)}] $band_low $band_high]
                    }
                    set from [expr {max($from, $span_high)}]
                }
                if {$from < $x_high} {
                    lappend open [list $from $x_high $band_low $band_high]
                }
            }

            # Spans of adjacent bands merged where they line up
            set merged [dict create]
            foreach span $open {
                lassign $span low high bottom top
                set key [list $low $high]
                if {[dict exists $merged $key] && [lindex [dict get $merged $key] end 1] == $bottom} {
                    set rises [dict get $merged $key]
                    lset rises end 1 $top
                    dict set merged $key $rises
                } else {
                    dict lappend merged $key [list $bottom $top]
                }
            }
            dict for {key rises} $merged {
                lassign $key low high
                foreach rise $rises {
                    lassign $rise bottom top
                    odb::dbBlockage_create $block $low $bottom $high $top
                    incr corners
                }
            }
        }
    }
}
puts "post_global_place.tcl: $corners keep-outs at the corners of the crossing"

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
