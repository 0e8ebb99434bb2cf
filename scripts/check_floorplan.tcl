# ------------------------------------------------------------------------
# check_floorplan.tcl  Placed partition against its floorplan targets
# ------------------------------------------------------------------------

# Settings of the flow
proc read_settings {file} {
  set settings {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

set settings [read_settings $::env(CONFIG)]
set failures 0

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "$name is not set in $::env(CONFIG)"
  }
  return [dict get $::settings $name]
}

# Each check prints one line and counts a miss. A check that stops with an
# error counts as a miss too.
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: $result"
    incr ::failures
  } elseif {[lindex $result 0]} {
    puts "PASS $name: [lindex $result 1]"
  } else {
    puts "FAIL $name: [lindex $result 1]"
    incr ::failures
  }
}

# Layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc x_center {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc y_center {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_w  [um [$die xMax]]
set die_h  [um [$die yMax]]

set srams {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [setting FP_SRAM_MASTER]} {
    lappend srams $inst
  } elseif {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}

# ------------------------------------------------------------------------
# Die and utilization
# ------------------------------------------------------------------------

check "square die" {
  set ok [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}]
  list $ok "die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"
}

check "utilization" {
  set area 0.0
  foreach inst [concat $srams $cells] {
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set percent [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  set target  [setting FP_UTILIZATION]
  list [expr {abs($percent - $target) <= 1.0}] [format "%.1f%%, target %s%% within 1 point" $percent $target]
}

# ------------------------------------------------------------------------
# SRAM columns
# ------------------------------------------------------------------------

# Planned columns west to east: count, orientation, and the pair's slices.
# The pin edge of an MY column faces east and that of an R0 column west, so
# each pair faces its pins across its own channel.
set plan {
  {5 MY 0 8}
  {4 R0 0 8}
  {5 MY 9 17}
  {4 R0 9 17}
}

check "sram columns" {
  if {[llength $srams] != 18} {
    error "[llength $srams] SRAMs, 18 expected"
  }
  set columns {}
  foreach inst $srams {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] != 4} {
    error "SRAMs stand in [llength $xs] columns, 4 expected"
  }
  set misses {}
  foreach x $xs expected $plan {
    lassign $expected count orient first last
    set column [dict get $columns $x]
    if {[llength $column] != $count} {
      lappend misses "column at [format %.2f [um $x]] holds [llength $column], $count expected"
    }
    foreach inst $column {
      regexp {(\d+)\D*$} [$inst getName] -> slice
      if {[$inst getOrient] ne $orient} {
        lappend misses "[$inst getName] is [$inst getOrient], $orient expected"
      }
      if {$slice < $first || $slice > $last} {
        lappend misses "[$inst getName] in the pair of slices $first-$last"
      }
      if {![$inst isFixed]} {
        lappend misses "[$inst getName] is not fixed"
      }
    }
  }
  list [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join $misses "; "] : "MY R0 | MY R0, slices 0-8 west and 9-17 east"}]
}

# The match register and the encoder chain belong in the east pair's half,
# east of the gap between the pairs, with the final AND before them.
check "encoder in the east half" {
  set edges {}
  foreach inst $srams {
    lappend edges [[$inst getBBox] xMin]
  }
  set gap_x [lindex [lsort -integer -unique $edges] 2]
  set count 0
  set east 0
  foreach inst $cells {
    if {[regexp {^(match_q|g_stage|g_list)} [$inst getName]] && [[$inst getMaster] isSequential]} {
      incr count
      if {[[$inst getBBox] xMin] >= $gap_x} {
        incr east
      }
    }
  }
  if {$count == 0} {
    error "no match or encoder register found"
  }
  list [expr {$east >= 0.95 * $count}] "$east of $count registers east of [format %.1f [um $gap_x]] um"
}

# ------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------

check "keep-outs" {
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
  set misses {}
  foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
        lappend misses [$cell getName]
      }
    }
  }
  set blockages [llength [$block getBlockages]]
  set ok [expr {[llength $misses] == 0 && $blockages > 0}]
  list $ok "[llength $misses] cells inside an SRAM halo[expr {[llength $misses] ? ", first [lindex $misses 0]" : ""}], $blockages placement blockages"
}

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

proc pin_places {pattern} {
  set places {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend places [list [$bterm getName] $box]
      }
    }
  }
  if {[llength $places] == 0} {
    error "no pin matches $pattern"
  }
  return $places
}

proc on_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

foreach {pattern side} {
  kin_*   east
  gen*    east
  wr_*    east
  hit_*   east
  rst_n   east
  scan_*  east
  kout_*  east
} {
  check "pins $pattern on the $side edge" {
    set misses {}
    set places [pin_places $pattern]
    foreach place $places {
      lassign $place name box
      if {[on_edge $box] ne $side} {
        lappend misses "$name on [on_edge $box]"
      }
    }
    list [expr {[llength $misses] == 0}] \
      [expr {[llength $misses] ? [join [lrange $misses 0 4] ", "] : "[llength $places] pins"}]
  }
}

check "key pins near the north-east corner" {
  set limit [setting FP_KEY_CORNER]
  set worst 0.0
  set worst_name ""
  foreach place [concat [pin_places kin_*] [pin_places kout_*]] {
    lassign $place name box
    set dx [expr {$::die_w - [um [x_center $box]]}]
    set dy [expr {$::die_h - [um [y_center $box]]}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
  }
  list [expr {$worst <= $limit}] [format "farthest %s at %.1f um, limit %s um" $worst_name $worst $limit]
}

# The clock pin stands over the east channel, between the third and fourth
# SRAM columns, within one strap pitch of mid-height.
check "clock pin" {
  set places [pin_places clk]
  lassign [lindex $places 0] name box
  set layer [[$box getTechLayer] getName]
  set edges {}
  foreach inst $srams {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  set edges [lsort -integer -unique $edges]
  set channel_x0 [lindex $edges end-2]
  set channel_x1 [lindex $edges end-1]
  set inside  [expr {[on_edge $box] eq "inside"}]
  set channel [expr {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1}]
  set middle  [expr {abs([um [y_center $box]] - $::die_h / 2.0) <= 5.4}]
  list [expr {[llength $places] == 1 && $layer eq "M6" && $inside && $channel && $middle}] \
    [format "%s at (%.1f, %.1f) um, %s the outline, %s the east channel" $layer \
      [um [x_center $box]] [um [y_center $box]] [expr {$inside ? "inside" : "on the edge of"}] \
      [expr {$channel ? "over" : "off"}]]
}

# ------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------

check "routing layers" {
  set top_name [setting MAX_ROUTING_LAYER]
  set top [$tech findLayer $top_name]
  if {$top eq "NULL"} {
    error "MAX_ROUTING_LAYER $top_name is no layer"
  }
  set limit [$top getRoutingLevel]
  set misses {}
  if {$limit > [[$tech findLayer M6] getRoutingLevel]} {
    lappend misses "MAX_ROUTING_LAYER is $top_name"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend misses "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend misses "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M6"} {
      lappend misses "$net pins on [lsort -unique $layers]"
    }
  }
  list [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] ", "] : "signals up to $top_name, supply pins on M6"}]
}

# ------------------------------------------------------------------------
# Taps and scan
# ------------------------------------------------------------------------

check "taps" {
  set limit [expr {30.0 * $dbu}]
  set rows {}
  foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [x_center $box]
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set worst 0
  set worst_name ""
  foreach inst $cells {
    set box [$inst getBBox]
    set x [x_center $box]
    # Each well of a row is shared with one neighbour row
    foreach well {0 1} {
      set best ""
      foreach row [list [$box yMin] [expr {[$box yMin] + ($well ? $row_height : -$row_height)}]] {
        if {![dict exists $rows $row]} {
          continue
        }
        foreach tap [dict get $rows $row] {
          set distance [expr {abs($tap - $x)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
          }
        }
      }
      if {$best eq ""} {
        set best Inf
      }
      if {$best > $worst} {
        set worst $best
        set worst_name [$inst getName]
      }
    }
  }
  list [expr {$worst <= $limit}] [format "farthest cell %s at %s um from a tap, limit 30 um" \
    $worst_name [expr {$worst eq "Inf" ? "no tap" : [format %.1f [um $worst]]}]]
}

check "scan flops" {
  set plain {}
  set scan 0
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
      incr scan
    } elseif {[string match DFF* $name]} {
      lappend plain [$inst getName]
    }
  }
  list [expr {[llength $plain] == 0 && $scan > 0}] \
    "$scan scan flops, [llength $plain] plain[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"
}

# Each chain runs from its scan input through buffers and inverters to SI
# pins, and from each flop's QN to the next, until a scan output. Paths
# that leave through other ports are functional. Every scan flop lies on
# exactly one chain, and no chain ends on the first stage of a
# synchronizer.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[lindex [lsearch -all -inline -not [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : ""}}] ""] 0] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

check "scan chains" {
  set scan {}
  foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set scan [$inst getName] 0
    }
  }
  set lengths {}
  set misses {}
  foreach bterm [lsort [lmap b [$block getBTerms] {expr {[string match scan_in* [$b getName]] ? [$b getName] : [continue]}}]] {
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    set last ""
    while 1 {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        lappend misses "$bterm: [llength $loads] scan loads after [expr {$last eq "" ? "the port" : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {$last ne "" && [string match *sync.first* [$last getName]]} {
          lappend misses "$bterm ends on the synchronizer stage [$last getName]"
        }
        break
      }
      if {![dict exists $scan [$object getName]] || [dict get $scan [$object getName]]} {
        lappend misses "$bterm reaches [$object getName] twice or off the scan flops"
        break
      }
      dict set scan [$object getName] 1
      incr length
      set last $object
      set net [[$object findITerm QN] getNet]
    }
    lappend lengths "$bterm $length"
  }
  set left [llength [lsearch -all [dict values $scan] 0]]
  if {$left > 0} {
    lappend misses "$left scan flops on no chain"
  }
  list [expr {[llength $lengths] > 0 && [llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 3] "; "] : "[join $lengths ", "] flops, all [dict size $scan] stitched"}]
}

puts [expr {$failures ? "check_floorplan: $failures targets missed" : "check_floorplan: all targets met"}]
exit [expr {$failures ? 1 : 0}]
