# ------------------------------------------------------------------------
# clock_trim.tcl  Leaf spread of a clock tree evened out
# ------------------------------------------------------------------------

proc sink_arrivals {sinks} {
  return [lmap iterm $sinks {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]
}

# Buffer that drives a pin's net, unless it is held
proc driving_buffer {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set inst [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return ""
  }
  return $inst
}

# Clock gate that drives a pin's net
proc driving_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set inst [[$net getFirstOutput] getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Other threshold flavours of a cell, with the same footprint and pins,
# that the timer knows. A swap between them needs no new wiring.
proc cell_flavors {inst} {
  set db [ord::get_db]
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|R|L)$} $name -> base own]} {
    return {}
  }
  set found {}
  foreach flavor {SL R L} {
    set master [$db findMaster $base$flavor]
    if {$flavor ne $own && $master ne "NULL" && [llength [get_lib_cells -quiet */$base$flavor]]} {
      lappend found $master
    }
  }
  return $found
}

# Sizes or flavours that a clock buffer may take: the list given, or with
# the word flavors, the cell's other threshold flavours
proc trim_masters {inst masters} {
  return [expr {$masters eq "flavors" ? [cell_flavors $inst] : $masters}]
}

# Buffers of the tree from a leaf upwards, as far as they may be resized.
# A clock gate is passed, not resized, so that a gated branch that comes
# out late or early can be moved by the buffer above its gate.
proc buffer_ancestors {leaf depth} {
  set found {}
  set inst $leaf
  while {$inst ne "" && [llength $found] < $depth} {
    lappend found $inst
    set pin [$inst findITerm A]
    set gate [driving_gate $pin]
    if {$gate ne ""} {
      set pin [$gate findITerm CLK]
    }
    set inst [driving_buffer $pin]
  }
  return $found
}

proc spread_of {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# Time by which a group of sinks stands outside a window
proc window_excess {times low high} {
  set excess 0.0
  foreach time $times {
    if {$time > $high} {
      set excess [expr {$excess + $time - $high}]
    } elseif {$time < $low} {
      set excess [expr {$excess + $low - $time}]
    }
  }
  return $excess
}

# Sinks below a buffer, through the buffers under it
proc sinks_below {inst sinks} {
  set found {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[dict exists $sinks $iterm]} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Leaves whose sinks stand outside a window of the given width around
# the mean are resized, or else the buffer above them, each to the size
# that brings its sinks closest to the window, in rounds until the spread
# fits or nothing gains. A tree is balanced on placement estimates, and its
# long branches come out uneven on global routes and more so once
# extracted. Parasitics need no new estimate while sizes are
# tried, since only pin loads change, and are estimated again after each
# round.
#   sinks      clock pins whose spread counts
#   masters    buffer sizes that may be used, smallest first
#   estimate   command that brings the parasitics up to date
#   each       1: a resized buffer also changes the load on the buffer
#              above it, and so the arrival at its siblings, so each
#              change is kept only if the sinks of the whole tree then
#              stand less far outside the window and their spread does not
#              grow, and is taken back at once otherwise. 0: the changes
#              of a round are made together, and the round is taken back
#              if the spread grows.
#   anchor     mean: the window is centred on the sinks' mean. late: it
#              ends at the latest sink, for changes that can only delay a
#              leaf, such as threshold swaps of buffers that are already
#              the fastest flavour.
# Returns the buffers that were resized and kept so.
proc even_clock_leaves {sinks masters limit rounds estimate {each 0} {anchor mean}} {
  set members [dict create]
  set leaves [dict create]
  foreach iterm $sinks {
    dict set members $iterm 1
    set leaf [driving_buffer $iterm]
    if {$leaf ne ""} {
      dict lappend leaves $leaf $iterm
    }
  }
  set first [dict create]
  set times [sink_arrivals $sinks]
  set start [spread_of $times]
  set spread $start
  for {set round 0} {$round < $rounds && $spread > $limit} {incr round} {
    if {$anchor eq "late"} {
      set high [tcl::mathfunc::max {*}$times]
      set low  [expr {$high - $limit}]
    } else {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low  [expr {$mean - $limit / 2.0}]
      set high [expr {$mean + $limit / 2.0}]
    }
    set total [window_excess $times $low $high]
    set touched {}
    set undo {}
    set changes 0
    set refused 0
    dict for {leaf group} $leaves {
      set before [window_excess [sink_arrivals $group] $low $high]
      if {$before <= 0} {
        continue
      }
      set best [list [expr {$before - 0.3}] "" ""]
      foreach inst [buffer_ancestors $leaf 3] {
        if {$inst in $touched} {
          continue
        }
        set below [expr {$inst eq $leaf ? $group : [sinks_below $inst $members]}]
        set original [$inst getMaster]
        set base [window_excess [sink_arrivals $below] $low $high]
        foreach master [trim_masters $inst $masters] {
          if {$master eq $original} {
            continue
          }
          $inst swapMaster $master
          set gain [expr {$base - [window_excess [sink_arrivals $below] $low $high]}]
          if {$before - $gain < [lindex $best 0]} {
            set best [list [expr {$before - $gain}] $inst $master]
          }
        }
        $inst swapMaster $original
        if {[lindex $best 1] ne ""} {
          break
        }
      }
      lassign $best after inst master
      if {$inst eq ""} {
        continue
      }
      set original [$inst getMaster]
      $inst swapMaster $master
      if {$each} {
        set trial [sink_arrivals $sinks]
        set trial_total [window_excess $trial $low $high]
        if {$trial_total >= $total - 0.1 || [spread_of $trial] > $spread + 0.1} {
          $inst swapMaster $original
          incr refused
          continue
        }
        set times $trial
        set total $trial_total
        set spread [spread_of $trial]
      }
      lappend undo $inst $original
      lappend touched $inst
      if {![dict exists $first $inst]} {
        dict set first $inst $original
      }
      incr changes
    }
    if {$changes == 0} {
      break
    }
    set previous $spread
    {*}$estimate
    set times [sink_arrivals $sinks]
    puts [format "clock trim: round %d, %d buffers resized, %d changes refused, spread %.1f to %.1f" \
      $round $changes $refused $previous [spread_of $times]]
    if {!$each && [spread_of $times] > $spread + 0.5} {
      foreach {inst master} $undo {
        $inst swapMaster $master
      }
      {*}$estimate
      set times [sink_arrivals $sinks]
      puts "clock trim: round $round taken back"
      break
    }
    set spread [spread_of $times]
  }
  puts [format "clock trim: leaf spread %.1f to %.1f ps" $start $spread]
  # A cell counts as resized only if it ends on another master than it
  # started with, since a round taken back restores its cells
  set resized {}
  dict for {inst original} $first {
    if {[$inst getMaster] ne $original} {
      lappend resized $inst
    }
  }
  return [lsort -unique $resized]
}

# Buffers and clock gates of the trees below the given nets
proc clock_tree_cells {nets} {
  set cells {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend cells $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend cells $inst
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $cells
}

# Location of a pin, in database units
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# The tree builder places a branch's buffers at the points of its own
# topology, which for a gate whose registers lie in two distant groups can
# be far from both the buffer's driver and its loads: the clock then runs
# out to the buffer and back. Each buffer of the trees below the given
# nets that stands more than reach um outside the box of its driver's
# output and its loads moves to the nearest point of that box. Cells whose
# names match skip are left where they are. The caller legalizes.
# Returns the buffers that moved.
proc relocate_clock_buffers {nets reach skip} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set moved {}
  foreach inst [clock_tree_cells $nets] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [string match $skip [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getFirstOutput] eq "NULL"} {
      continue
    }
    set points [list [pin_location [$input getFirstOutput]]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [pin_location $iterm]
      }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set to_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set to_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set distance [expr {double(abs($to_x - $x) + abs($to_y - $y)) / $units}]
    if {$distance <= $reach} {
      continue
    }
    $inst setLocation [expr {$to_x - [$box dx] / 2}] [expr {$to_y - [$box dy] / 2}]
    puts [format "clock buffers: %s moved %.1f um to %.1f, %.1f" [$inst getName] $distance \
      [expr {double($to_x) / $units}] [expr {double($to_y) / $units}]]
    lappend moved $inst
  }
  puts "clock buffers: [llength $moved] moved nearer their driver and loads"
  return $moved
}
