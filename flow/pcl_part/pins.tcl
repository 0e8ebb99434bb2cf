# ------------------------------------------------------------------------
# pins.tcl  Partition pins by interface
# ------------------------------------------------------------------------

source $::env(PART_SCRIPTS)/geometry.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set geometry [part_geometry]
set die_w    [dict get $geometry die_w]
set die_h    [dict get $geometry die_h]
set corner   $::env(FP_KEY_CORNER)

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ne "POWER" \
        && [$bterm getSigType] ne "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  return $names
}

# Clock pin over the east channel
# The top reaches it from M7, so it is an M6 pin inside the outline at
# mid-height over the channel nearer the top's column, between two supply
# straps.
lassign [dict get $geometry east_channel] channel_x0 channel_x1
set clock_x [expr {($channel_x0 + $channel_x1) / 2.0}]
set clock_y [expr {$die_h / 2.0}]
set m6 [[ord::get_db_tech] findLayer M6]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6 && [$box xMin] <= $clock_x * $dbu && [$box xMax] >= $clock_x * $dbu} {
        lappend straps [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
set straps [lsort -real -index 0 $straps]
set best ""
foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
  set free_y0 [lindex $lower 1]
  set free_y1 [lindex $upper 0]
  if {$free_y1 - $free_y0 < 1.0} {
    continue
  }
  set middle [expr {($free_y0 + $free_y1) / 2.0}]
  if {$best eq "" || abs($middle - $clock_y) < abs($best - $clock_y)} {
    set best $middle
  }
}
if {$best eq ""} {
  error "pins: no room between the M6 straps for the clock pin"
}
# The router allows M6 shapes only on the layer's tracks, so the pin's
# centre goes onto the nearest M6 track in both directions.
set grid [$block findTrackGrid $m6]
set best [lindex [lsort -real -index 1 [lmap y [$grid getGridY] \
  {list $y [expr {abs($y / double($dbu) - $best)}]}]] 0 0]
set clock_x [lindex [lsort -real -index 1 [lmap x [$grid getGridX] \
  {list $x [expr {abs($x / double($dbu) - $clock_x)}]}]] 0 0]
place_pin -pin_name clk -layer M6 -location [list [expr {$clock_x / double($dbu)}] [expr {$best / double($dbu)}]] \
  -pin_size {0.48 0.16}

# Key in and key out on the east edge, at the north-east corner
# Every copy faces the column with its east edge and the channel with its
# north edge, and each key hop runs through the crossing of the two. Both
# key buses stand on the east edge within FP_KEY_CORNER of the corner, bit
# by bit in turn from the corner (kin_valid, kout_valid, kin_key[0],
# kout_key[0], ...), one routing track apart. Each hop then runs in the
# column: across the channel between the copies of a row's ends, and across
# the column between u_part1 and u_part2, and no key bus turns into the
# channel at u_part1's inner corner. With kout_* on the north edge, the
# buses into and out of u_part1 both crossed the column's edge inside the
# channel beside that corner, where global routing overflowed there by one
# track in one of two layouts and the hop to u_part2 routed to 77.5 um.
proc key_pairs {} {
  set names [list kin_valid kout_valid]
  set width [llength [port_names kin_key*]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "kin_key\[$bit\]" "kout_key\[$bit\]"
  }
  return $names
}
set_io_pin_constraint -pin_names [lreverse [key_pairs]] -group -order \
  -region "right:[expr {$die_h - $corner + 0.5}]-[expr {$die_h - 0.5}]"

# Other interfaces on the east edge
set east_top [expr {$die_h - $corner - 0.5}]
set_io_pin_constraint -pin_names [port_names gen*] -region "right:[expr {$east_top - 8}]-$east_top"
set others [concat [port_names wr_*] [port_names hit_*] [port_names rst_n] [port_names scan_*]]
set_io_pin_constraint -pin_names $others -region "right:2-[expr {$east_top - 8.5}]"

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0.5 -min_distance 1 -min_distance_in_tracks

# Fixed pins
# The flow's own pin placement runs after this step and moves every pin
# that is not fixed.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
