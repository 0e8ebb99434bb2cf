# ------------------------------------------------------------------------
# tap_report.tcl  Clock arrival at the H-tree's five taps
# ------------------------------------------------------------------------

# Internal clock latency of a block's timing view
# The view gives the earliest and the latest register behind its clock
# pin as min_clock_tree_path and max_clock_tree_path, each a table over
# the pin's slew. The timer reads them without the SDC's derates.
proc view_clock_tables {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {all name index} [regexp -all -inline {lu_table_template\s*\((\w+)\)\s*\{[^\}]*?index_1\s*\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "tap report: no pin $pin in $lib_file"
  }
  set tables {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "tap report: no ${kind}_clock_tree_path on $pin in $lib_file"
    }
    dict set tables $kind [list [dict get $templates $template] [split $values ,]]
  }
  return $tables
}

proc table_value {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# ------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------

# Register and SRAM clock pins of the top's own logic on a clock. Clock
# gates are part of the tree, and the partitions have their own.
proc clock_sinks {partition clock} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      if {![get_property $pin is_register_clock]} {
        continue
      }
      if {$clock in [lmap found [get_property $pin clocks] {get_property $found name}]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Top's tree below its tap: the mean late arrival at its sinks less the
# tap's
proc top_tree_below {sinks tap} {
  set times [lmap iterm $sinks {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [pin_arrival $tap]}]
}

proc pin_slew {pin} {
  return [get_property [get_pins $pin] slew_max_rise]
}

# Lag of a partition's mean clock arrival behind its latest
# The view gives only the earliest and the latest register, and the mean
# of a partition's registers need not lie midway between them. The
# partition's routed report gives min, mean and max over all its register
# and SRAM clock pins at one corner with derates; the lag of the mean
# behind the latest is taken from there and put on the view's latest.
proc partition_clock_lag {report} {
  if {![file readable $report]} {
    error "tap report: no partition report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -glob $lines "clock: late clock arrival*"]
  if {$start >= 0} {
    foreach line [lrange $lines $start+1 $start+3] {
      if {[regexp {^\s+all\s+\d+ pins\s+min\s+(\S+)\s+mean\s+(\S+)\s+max\s+(\S+)} $line -> low mean high]} {
        return [expr {$high - $mean}]
      }
    }
  }
  error "tap report: no clock arrivals of all pins in $report"
}

# Arrivals at the taps, the partitions' insertion by their views and the
# top's own registers and SRAMs on the core clock
#   partition   master of the hardened partition
#   view        its timing view at the corner loaded
#   tap         output pin of the top's tap buffer
#   derate      late cell derate, put on the views' latency
#   report      the partition's routed report at the same corner
proc tap_figures {partition view tap clock derate report} {
  set block [ord::get_db_block]
  set tables [view_clock_tables $view clk]
  set lag [partition_clock_lag $report]
  set figures [dict create tap $tap lag $lag]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set pin "[$inst getName]/clk"
    set arrival [pin_arrival $pin]
    set slew    [pin_slew $pin]
    set early   [expr {$derate * [table_value [dict get $tables min] $slew]}]
    set late    [expr {$derate * [table_value [dict get $tables max] $slew]}]
    dict set figures partitions [$inst getName] [list $arrival $slew $early $late \
      [expr {$arrival + $late - $lag}] [expr {$arrival + $late}]]
  }

  set times [lmap iterm [clock_sinks $partition $clock] {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]
  dict set figures top_arrival [pin_arrival $tap]
  dict set figures top_slew    [pin_slew $tap]
  dict set figures top_count   [llength $times]
  dict set figures top_min     [tcl::mathfunc::min {*}$times]
  dict set figures top_max     [tcl::mathfunc::max {*}$times]
  dict set figures top_mean    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set taps [list [dict get $figures top_arrival]]
  set means {}
  set trees {}
  set latest 0
  dict for {name values} [dict get $figures partitions] {
    lappend taps  [lindex $values 0]
    lappend means [lindex $values 4]
    lappend trees [expr {[lindex $values 4] - [lindex $values 0]}]
    set latest [expr {max($latest, [lindex $values 5])}]
  }
  set pins [lrange $taps 1 end]
  dict set figures pin_mean   [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  dict set figures tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  dict set figures part_mean  [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  dict set figures part_tree  [expr {[tcl::mathop::+ {*}$trees] / [llength $trees]}]
  dict set figures part_max   $latest
  dict set figures top_tree   [expr {[dict get $figures top_mean] - [dict get $figures top_arrival]}]
  dict set figures tree_offset [expr {[dict get $figures top_tree] - [dict get $figures part_tree]}]
  dict set figures offset     [expr {[dict get $figures top_mean] - [dict get $figures part_mean]}]
  return $figures
}

# ------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------

proc write_tap_report {figures file title {corner slow}} {
  set lines [list $title "" \
    "Late rising arrival at the $corner corner with derates, in ps, from the clk pin." \
    "A partition's internal latency is its timing view's earliest and latest" \
    "register at the pin's slew, with the late derate. Its mean insertion is" \
    [format "its latest less the lag of the mean behind the latest (%.1f ps) in its routed report." [dict get $figures lag]] "" \
    [format "%-24s %8s %6s %9s %9s %10s %10s" Tap Arrival Slew "View min" "View max" "Mean ins." "Max ins."]]
  dict for {name values} [dict get $figures partitions] {
    lassign $values arrival slew early late mean latest
    lappend lines [format "%-24s %8.1f %6.1f %9.1f %9.1f %10.1f %10.1f" "$name/clk" $arrival $slew $early $late $mean $latest]
  }
  set arrival [dict get $figures top_arrival]
  lappend lines [format "%-24s %8.1f %6.1f %9.1f %9.1f %10.1f %10.1f" [dict get $figures tap] \
    $arrival [dict get $figures top_slew] \
    [expr {[dict get $figures top_min] - $arrival}] [expr {[dict get $figures top_max] - $arrival}] \
    [dict get $figures top_mean] [dict get $figures top_max]]
  lappend lines "" \
    "The top's row gives its own tree below the tap ([dict get $figures top_count] register and SRAM pins)" \
    "in place of a view's latency." "" \
    [format "%-56s %8.1f   limit  20" "Spread of the five taps" [dict get $figures tap_spread]] \
    [format "%-56s %8.1f" "Top's tap against the partition pins' mean" [expr {$arrival - [dict get $figures pin_mean]}]] \
    [format "%-56s %8.1f" "Top's tree below its tap, mean" [dict get $figures top_tree]] \
    [format "%-56s %8.1f" "Partitions' trees below their pins, mean" [dict get $figures part_tree]] \
    [format "%-56s %8.1f" "Top's tree, leaf spread" [expr {[dict get $figures top_max] - [dict get $figures top_min]}]] \
    [format "%-56s %8.1f   limit  10" "Top's tree against the partitions' mean tree" [dict get $figures tree_offset]] \
    [format "%-56s %8.1f" "Top's mean insertion against the partitions' mean" [dict get $figures offset]] \
    [format "%-56s %8.1f   limit 595" "Largest insertion, partitions" [dict get $figures part_max]] \
    [format "%-56s %8.1f   limit 595" "Largest insertion, top" [dict get $figures top_max]]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# ------------------------------------------------------------------------
# H-tree wires by layer
# ------------------------------------------------------------------------

# Routed length of each H-tree net on each layer, in um
proc htree_layer_lines {pattern} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layers {M2 M3 M4 M5 M6 M7}
  set lines [list "Routed length of the H-tree's nets by layer, in um." "" \
    [format "%-22s %8s %8s %8s %8s %8s %8s" Net {*}$layers]]
  foreach net [lsort -dictionary [lmap net [$block getNets] {expr {[string match $pattern [$net getName]] ? $net : [continue]}}]] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend lines [format "%-22s not routed" [$net getName]]
      continue
    }
    set length [dict create]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        dict incr length [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
    lappend lines [format "%-22s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [$net getName] \
      {*}[lmap layer $layers {expr {([dict exists $length $layer] ? [dict get $length $layer] : 0) / double($dbu)}}]]
  }
  return $lines
}
