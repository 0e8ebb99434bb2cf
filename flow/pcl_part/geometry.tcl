# ------------------------------------------------------------------------
# geometry.tcl  SRAM columns and logic channels of the partition
# ------------------------------------------------------------------------

# The SRAMs stand in four columns across the core, west to east:
#
#   west pair                             east pair
#   | column 0 | channel | column 1 | gap | column 2 | channel | column 3 | strip |
#     5, MY      west      4, R0            5, MY      east      4, R0
#
# Each pair faces its pin edges across its channel. The columns of four stand
# on the south edge, which leaves the north-east corner free for the key
# register and the key pins. Stacked SRAMs stand FP_SRAM_GAP apart.
# Positions are in microns.

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc part_geometry {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]
  set master [[ord::get_db] findMaster $::env(FP_SRAM_MASTER)]
  if {$master eq "NULL"} {
    error "floorplan: no SRAM master $::env(FP_SRAM_MASTER)"
  }

  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set sram_w  [expr {[$master getWidth] / double($dbu)}]
  set sram_h  [expr {[$master getHeight] / double($dbu)}]

  # SRAM pins lie on M4 at the 48 nm track pitch, so the columns start on
  # that pitch and stacked SRAMs (46.8 um, 975 tracks) and the gaps between
  # them stay on it.
  set pitch 0.048
  set y0 [snap_up $core_y0 $pitch]
  set sram_gap [snap_up $::env(FP_SRAM_GAP) $pitch]
  set x0 [snap_up $core_x0 0.108]

  set column0 $x0
  set column1 [snap_up [expr {$column0 + $sram_w + $::env(FP_WEST_CHANNEL)}] 0.108]
  set column2 [snap_up [expr {$column1 + $sram_w + $::env(FP_PAIR_GAP)}] 0.108]
  set column3 [expr {floor(($core_x1 - $::env(FP_EAST_STRIP) - $sram_w) / 0.108) * 0.108}]

  dict set geometry die_w        [expr {[$die xMax] / double($dbu)}]
  dict set geometry die_h        [expr {[$die yMax] / double($dbu)}]
  dict set geometry core         [list $core_x0 $core_y0 $core_x1 $core_y1]
  dict set geometry sram_w       $sram_w
  dict set geometry sram_h       $sram_h
  dict set geometry sram_pitch   [expr {$sram_h + $sram_gap}]
  dict set geometry y0           $y0
  dict set geometry columns      [list $column0 $column1 $column2 $column3]
  dict set geometry heights      {5 4 5 4}
  dict set geometry orients      {MY R0 MY R0}
  dict set geometry west_channel [list [expr {$column0 + $sram_w}] $column1]
  dict set geometry gap          [list [expr {$column1 + $sram_w}] $column2]
  dict set geometry east_channel [list [expr {$column2 + $sram_w}] $column3]
  dict set geometry strip        [list [expr {$column3 + $sram_w}] $core_x1]

  if {$column3 - ($column2 + $sram_w) < $::env(FP_WEST_CHANNEL)} {
    error "floorplan: east channel narrower than the west one, widen the die"
  }
  return $geometry
}
