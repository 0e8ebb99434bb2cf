# ------------------------------------------------------------------------
# clock_report.tcl  Clock arrivals, hold cells and threshold shares
# ------------------------------------------------------------------------

# Clock pins of registers and macros
# Clock gates are part of the tree, not its sinks.
proc register_clock_pins {} {
  set flops {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        if {[$master isBlock]} {
          lappend macros $iterm
        } else {
          lappend flops $iterm
        }
      }
    }
  }
  return [list $flops $macros]
}

# Late rising arrival at each pin: the slowest corner with derates
proc clock_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc clock_arrivals {pins} {
  set times [lmap pin $pins {clock_arrival $pin}]
  if {[llength $times] == 0} {
    return [dict create count 0 min 0 mean 0 max 0]
  }
  return [dict create count [llength $times] \
    min  [tcl::mathfunc::min {*}$times] \
    mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    max  [tcl::mathfunc::max {*}$times]]
}

# Insertion and leaf spread over flops and macros, in the library time unit
proc report_clock_arrivals {title} {
  lassign [register_clock_pins] flops macros
  set lines [list "$title: late clock arrival at the slowest corner, with derates"]
  foreach name {registers macros all} pins [list $flops $macros [concat $flops $macros]] {
    set figures [clock_arrivals $pins]
    lappend lines [format "  %-10s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f" $name \
      [dict get $figures count] [dict get $figures min] [dict get $figures mean] \
      [dict get $figures max] [expr {[dict get $figures max] - [dict get $figures min]}]]
  }
  puts [join $lines \n]
  return [join $lines \n]
}

# Hold cells and SLVT cells
# Hold cells are those that hold repair names hold*, delay cells included.
# Cell area counts standard cells without taps, end caps and fill.
proc report_cell_shares {title} {
  set cells 0
  set slvt 0
  set area 0
  set hold_area 0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight]}]
    incr cells
    incr area $cell_area
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      incr hold_area $cell_area
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set line [format "%s: %d cells, %.1f um2; SLVT %d cells (%.1f%%); hold cells %d, %.1f um2 (%.1f%% of cell area)" \
    $title $cells [expr {$area / double($dbu) / $dbu}] $slvt [expr {100.0 * $slvt / max($cells, 1)}] \
    $hold_cells [expr {$hold_area / double($dbu) / $dbu}] [expr {100.0 * $hold_area / max($area, 1)}]]
  puts $line
  return $line
}

# Even out the latest leaves of a clock tree
# The leaf buffer whose registers are clocked last is made larger, or its
# parent if that gains nothing, as long as the spread of all register and
# macro clock arrivals shrinks. Parasitics are estimated with the given
# options after each change.
proc trim_late_leaves {limit masters estimate {rounds 20}} {
  lassign [register_clock_pins] flops macros
  set sinks [concat $flops $macros]
  set tried {}
  for {set round 0} {$round < $rounds} {incr round} {
    set latest {}
    foreach pin $sinks {
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set time [clock_arrival $pin]
      if {![dict exists $latest $inst] || $time > [dict get $latest $inst]} {
        dict set latest $inst $time
      }
    }
    set figures [clock_arrivals $sinks]
    set spread [expr {[dict get $figures max] - [dict get $figures min]}]
    if {$spread <= $limit} {
      break
    }
    set leaves [lsort -real -decreasing -stride 2 -index 1 $latest]
    set changed 0
    foreach {leaf time} $leaves {
      if {$leaf in $tried || ![string match BUF* [[$leaf getMaster] getName]]} {
        continue
      }
      lappend tried $leaf
      set parent [[[$leaf findITerm A] getNet] getFirstOutput]
      set candidates [list $leaf]
      if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        lappend candidates [$parent getInst]
      }
      foreach inst $candidates {
        set original [$inst getMaster]
        set best [list $spread $original]
        set larger 0
        foreach master $masters {
          if {$master eq $original} {
            set larger 1
            continue
          }
          if {!$larger} {
            continue
          }
          $inst swapMaster $master
          estimate_parasitics {*}$estimate
          set figures [clock_arrivals $sinks]
          set trial [expr {[dict get $figures max] - [dict get $figures min]}]
          if {$trial < [lindex $best 0] - 0.5} {
            set best [list $trial $master]
          }
        }
        $inst swapMaster [lindex $best 1]
        estimate_parasitics {*}$estimate
        if {[lindex $best 1] ne $original} {
          puts [format "clock trim: %s %s to %s, spread %.1f to %.1f" [$inst getName] \
            [$original getName] [[lindex $best 1] getName] $spread [lindex $best 0]]
          set changed 1
          break
        }
      }
      if {$changed} {
        break
      }
    }
    if {!$changed} {
      break
    }
  }
}
