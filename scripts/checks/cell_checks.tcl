# ------------------------------------------------------------------------
# cell_checks.tcl  Cell, floorplan and pin targets of a final layout
# ------------------------------------------------------------------------

set failures 0
set lines {}
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "?"}]
proc say {line} {
  lappend ::lines $line
  puts $line
}
proc finish {} {
  say [expr {$::failures ? "cell checks $::level: $::failures targets missed" : "cell checks $::level: all targets met"}]
  if {[info exists ::env(REPORT)]} {
    set channel [open $::env(REPORT) w]
    puts $channel [join $::lines \n]
    close $channel
  }
  exit [expr {$::failures ? 1 : 0}]
}

# Each check returns {ok text}. One that stops with an error is a miss too.
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    say "FAIL $name: $result"
    incr ::failures
  } elseif {[lindex $result 0]} {
    say "PASS $name: [lindex $result 1]"
  } else {
    say "FAIL $name: [lindex $result 1]"
    incr ::failures
  }
}

# Inputs
foreach name {LEVEL DEF LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    say "FAIL inputs: $name is not set"
    incr failures
    finish
  }
}
foreach file [concat $::env(DEF) $::env(LEFS)] {
  if {![file readable $file]} {
    say "FAIL inputs: cannot read $file"
    incr failures
    finish
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
say "layout $::env(DEF)"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
  expr {$value / double($::dbu)}
}
proc area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# ------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------

# Logic cells are the standard cells less fill, decap, taps and end caps,
# which the kit's LEF classes as spacers and well taps.
set logic  {}
set macros {}
set taps   {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
  } elseif {$type eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    lappend logic $inst
  }
}

# Spare cells count among them, and are given apart as well.
set logic_area 0.0
set spares 0
set spare_area 0.0
foreach inst $logic {
  set logic_area [expr {$logic_area + [area $inst]}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [area $inst]}]
  }
}
say [format "logic cells %d, %.1f um2, spares among them %d, %.1f um2; macros %d; taps and end caps %d" \
  [llength $logic] $logic_area $spares $spare_area [llength $macros] [llength $taps]]

# ------------------------------------------------------------------------
# Hold buffers and SLVT share
# ------------------------------------------------------------------------

# Hold repair names its buffers hold<n>, and the SRAM delay cells added
# after the tree are hold_sram<n>. A delay cell (HB*) under another name
# counts too, unless it drives a clock net.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

check "hold buffers" {
  set count 0
  set hold_area 0.0
  set odd {}
  foreach inst $logic {
    set master [[$inst getMaster] getName]
    set named [string match hold* [$inst getName]]
    if {$named && ![regexp {^(BUF|HB)} $master]} {
      lappend odd "[$inst getName] ($master)"
      continue
    }
    if {$named || ([string match HB* $master] && ![drives_clock $inst])} {
      incr count
      set hold_area [expr {$hold_area + [area $inst]}]
    }
  }
  if {[llength $odd]} {
    error "hold* names cells that are no buffer or delay cell: [join [lrange $odd 0 4] ", "]"
  }
  set share [expr {100.0 * $hold_area / max($logic_area, 1e-9)}]
  list [expr {$share < 10.0}] [format "%d cells, %.1f um2, %.2f%% of cell area, limit under 10%%" $count $hold_area $share]
}

check "SLVT share" {
  set slvt 0
  foreach inst $logic {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max([llength $logic], 1)}]
  list [expr {$share <= 32.0 && [llength $logic] > 0}] \
    [format "%d of %d cells, %.2f%%, limit 32%%" $slvt [llength $logic] $share]
}

# ------------------------------------------------------------------------
# Pins by prefix
# ------------------------------------------------------------------------

proc pin_edge {box} {
  set die $::die
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[llength $edges] == 0} { return inside }
  return [join $edges -]
}

# sides: list of {pattern edge}; the first pattern that matches binds.
proc check_pin_sides {sides} {
  set misses {}
  set counted 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set edge $side
        break
      }
    }
    if {$edge eq ""} {
      lappend misses "$name has no planned edge"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr counted
        set found [pin_edge $box]
        set layer [[$box getTechLayer] getName]
        if {$edge eq "inside-M6"} {
          if {$found ne "inside" || $layer ne "M6"} {
            lappend misses "$name on $layer at the $found, inside the outline on M6 planned"
          }
        } elseif {$found ne $edge} {
          lappend misses "$name on the $found, $edge planned"
        }
      }
    }
  }
  list [expr {[llength $misses] == 0 && $counted > 0}] \
    [expr {[llength $misses] ? "[llength $misses] misses: [join [lrange $misses 0 5] "; "]" : "$counted pin shapes on their planned edges"}]
}

# ------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------

if {$level eq "part"} {
  check "square" {
    list [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}] \
      [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
  }

  # Macros, logic cells, taps and end caps over the core, as the floorplan
  # sized it
  check "utilization" {
    set used $logic_area
    foreach inst [concat $macros $taps] {
      set used [expr {$used + [area $inst]}]
    }
    set percent [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
    list [expr {abs($percent - 46.0) <= 1.0}] [format "%.2f%% (%.0f of %.0f um2), target 46%% within 1 point" \
      $percent $used [expr {[um [$core dx]] * [um [$core dy]]}]]
  }

  check "pin sides" {
    check_pin_sides {
      kin_*  east
      gen*   east
      wr_*   east
      hit_*  east
      rst_n  east
      scan_* east
      kout_* east
      clk    inside-M6
    }
  }
  finish
}

# ------------------------------------------------------------------------
# Top: partitions and channels
# ------------------------------------------------------------------------

set partitions {}
foreach name $::env(PARTITIONS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    say "FAIL partitions: no instance $name"
    incr failures
    finish
  }
  lappend partitions $inst
}

# A plain channel is a gap between partitions stacked one above the other,
# or between a partition and the die's edge. Partitions side by side
# leave the column of top logic, which is not a plain channel.
proc gap {low high} {
  expr {[um $high] - [um $low]}
}

# Whether another partition lies beyond the given side of this one
proc facing {inst side} {
  set box [$inst getBBox]
  foreach other $::partitions {
    set far [$other getBBox]
    if {$other eq $inst} {
      continue
    }
    set across [expr {[$far yMax] > [$box yMin] && [$box yMax] > [$far yMin]}]
    set along  [expr {[$far xMax] > [$box xMin] && [$box xMax] > [$far xMin]}]
    switch $side {
      west  { if {$across && [$far xMax] <= [$box xMin]} { return 1 } }
      east  { if {$across && [$far xMin] >= [$box xMax]} { return 1 } }
      south { if {$along  && [$far yMax] <= [$box yMin]} { return 1 } }
      north { if {$along  && [$far yMin] >= [$box yMax]} { return 1 } }
    }
  }
  return 0
}

check "channels" {
  set widths {}
  set regions {}
  foreach a $partitions {
    set box_a [$a getBBox]
    foreach b $partitions {
      set box_b [$b getBBox]
      if {$a eq $b || [$box_b yMin] < [$box_a yMax]} {
        continue
      }
      if {[$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin]} {
        set width [gap [$box_a yMax] [$box_b yMin]]
        lappend widths [list $width "[$a getName]-[$b getName]"]
        lappend regions [list [expr {max([$box_a xMin], [$box_b xMin])}] [$box_a yMax] \
                              [expr {min([$box_a xMax], [$box_b xMax])}] [$box_b yMin]]
      }
    }
    foreach {side low high} [list west [$die xMin] [$box_a xMin] east [$box_a xMax] [$die xMax] \
                                  south [$die yMin] [$box_a yMin] north [$box_a yMax] [$die yMax]] {
      if {![facing $a $side] && [gap $low $high] > 0} {
        lappend widths [list [gap $low $high] "[$a getName]-$side edge"]
      }
    }
  }
  if {[llength $widths] == 0} {
    error "no channel between partitions stacked one above the other"
  }
  set widest [lindex [lsort -real -index 0 $widths] end]

  # Only repeaters, clock buffers and physical cells may stand in a channel
  set others {}
  foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 && ![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
        lappend others "[$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  set text [format "widest %.2f um (%s), limit 12 um; %d other cells in the channels" {*}$widest [llength $others]]
  if {[llength $others]} {
    append text ", first [join [lrange $others 0 2] ", "]"
  }
  list [expr {[lindex $widest 0] <= 12.0 && [llength $others] == 0}] $text
}

check "pin sides" {
  check_pin_sides {
    key_*  west
    clk    west
    rst_n  west
    res_*  north
    h*     south
    scan_* south
  }
}

# ------------------------------------------------------------------------
# Top: M8 and M9
# ------------------------------------------------------------------------

# Both layers carry straps of both rails. Signal wires above M7 are the
# sign-off command's routing check, so they are not counted here.
check "M8 and M9 power" {
  set upper {M8 M9}
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in $upper} {
          dict incr straps "[$net getName] $layer"
        }
      }
    }
  }
  set absent {}
  foreach rail {VDD VSS} {
    foreach layer $upper {
      if {![dict exists $straps "$rail $layer"]} {
        lappend absent "$rail on $layer"
      }
    }
  }
  set counts [join [lmap {key count} $straps {format "%s %d" $key $count}] ", "]
  list [expr {[llength $absent] == 0}] \
    [format "straps %s; missing %s" [expr {$counts eq "" ? "none" : $counts}] \
      [expr {[llength $absent] ? [join $absent ", "] : "none"}]]
}

# ------------------------------------------------------------------------
# Top: key hops
# ------------------------------------------------------------------------

# Routed length of a net, from the centre lines of its wire segments
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set previous ""
  set length 0
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set previous [dict get $points [$decoder getJunctionValue]]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {$previous ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      dict set points [$decoder getJunctionId] $previous
    }
  }
  return [um $length]
}

# The nets from a pin to the input pin named target, through repeaters
proc hop_nets {iterm target} {
  set queue [list [list [$iterm getNet]]]
  set seen {}
  while {[llength $queue]} {
    set path [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [lindex $path end]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[$inst getName] eq [lindex $target 0] && [[$load getMTerm] getName] eq [lindex $target 1]} {
        return [list $path $load]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [concat $path [list [$out getNet]]]
          }
        }
      }
    }
  }
  return ""
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A hop's wire may add 25 ps at SS: the key budgets give 400 + 380 = 780 ps
# against 769 - 25 ps of period and uncertainty and 20 ps between taps. At
# 32 ohm/um and 0.173 fF/um, with 1.68 ps/fF of BUFx4 drive beyond the
# 10 fF load that the partition is timed with and the 5% derate, that
# wire is 76 um long.
set hop_limit 76.0

# Planned pin distances: up the column across the 11.9 um channel with up
# to 10.5 um of key pins on each side, and straight across the 40 um
# column between u_part1 and u_part2
set planned {34 40 34}

foreach from [lrange $partitions 0 end-1] to [lrange $partitions 1 end] expected $planned {
  check "key hop [$from getName] to [$to getName]" {
    set bits 0
    set open {}
    set unrouted 0
    set longest {0 ""}
    set farthest {0 ""}
    foreach iterm [$from getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^kout_(valid|key\[\d+\])$} $pin -> field]} {
        continue
      }
      incr bits
      set found [hop_nets $iterm [list [$to getName] kin_$field]]
      if {$found eq ""} {
        lappend open $pin
        continue
      }
      lassign $found nets load
      lassign [centre $iterm] x0 y0
      lassign [centre $load] x1 y1
      set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      if {$distance > [lindex $farthest 0]} {
        set farthest [list $distance $pin]
      }
      set length 0.0
      foreach net $nets {
        set part [wire_length $net]
        if {$part eq ""} {
          incr unrouted
          set part 0.0
        }
        set length [expr {$length + $part}]
      }
      if {$length > [lindex $longest 0]} {
        set longest [list $length $pin]
      }
    }
    if {$bits == 0} {
      error "[$from getName] has no kout pin"
    }
    set text [format "%d bits, pins up to %.1f um apart (%s, planned about %s um), " $bits {*}$farthest $expected]
    if {$unrouted} {
      append text "$unrouted hop nets have no routed wire"
    } else {
      append text [format "routed wire up to %.1f um (%s)" {*}$longest]
    }
    append text [format ", limit %.0f um" $hop_limit]
    if {[llength $open]} {
      append text "; [llength $open] bits reach no kin pin, first [lindex $open 0]"
    }
    list [expr {[llength $open] == 0 && $unrouted == 0 && [lindex $longest 0] <= $hop_limit}] $text
  }
}

finish
