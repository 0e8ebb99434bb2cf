# ------------------------------------------------------------------------
# column_logic.tcl  Logic legalized back into the column
# ------------------------------------------------------------------------

# The legalizer does not heed the channels' soft blockages, so where the
# column is full beside the crossing it settles input-stage registers
# and gates up to 2 um into the channel. Each logic cell in the channel
# moves to the column's edge, and is legalized again under hard copies of
# the blockages, while every cell already in the channel, buffers of
# repair and of the clock trees, stays where it is.
proc settle_logic_in_column {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set side  [[[ord::get_db] findMaster $::env(HTREE_PARTITION)] getWidth]
  set column_left  $side
  set column_right [expr {[$die xMax] - $side}]

  set strays {}
  set held {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $column_left && [$box xMax] <= $column_right} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      lappend held $inst
    } else {
      lappend strays $inst
    }
  }
  if {[llength $strays] == 0} {
    puts "column logic: no logic cell in the channels"
    return
  }

  foreach inst $strays {
    set box [$inst getBBox]
    set x [expr {[$box xMin] < $column_left ? $column_left : $column_right - [$box dx]}]
    $inst setLocation $x [$box yMin]
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  detailed_placement
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "column logic: [llength $strays] logic cells moved from the channels into the column"
}

settle_logic_in_column
