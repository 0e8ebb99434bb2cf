# ------------------------------------------------------------------------
# spare_report.tcl  Spare cells of a layout by kind
# ------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set prefix [expr {[info exists ::env(PREFIX)] ? $::env(PREFIX) : "spare_"}]
set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : [[ord::get_db_block] getName]}]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

proc cell_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

proc driven_by_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------

# The level's standard cells are counted as the cell checks count them:
# every core cell but fill, decap, taps and end caps.
set standard_area 0.0
set kinds    [dict create]
set clusters [dict create]
set inputs   0
set tied     0
set outputs  0
set open     0
set flops    0
set clocked  0
set chained  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set standard_area [expr {$standard_area + [cell_area $master]}]
  set name [$inst getName]
  if {![string match $prefix* $name]} {
    continue
  }

  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind vt]} {
    set kind [$master getName]
    set vt   -
  }
  dict update kinds "$kind $vt" entry {
    if {![info exists entry]} {
      set entry {0 0.0}
    }
    lassign $entry count area
    set entry [list [incr count] [expr {$area + [cell_area $master]}]]
  }
  if {[regexp {^(\d+)_} [string range $name [string length $prefix] end] -> cluster]} {
    dict incr clusters $cluster
  }

  # Ties drive the spares and stand for constants
  if {[string match TIE* [$master getName]]} {
    continue
  }
  if {[$master isSequential]} {
    incr flops
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getSigType] eq "CLOCK"} {
      incr clocked
    }
    if {[driven_by_tie [$inst findITerm D]]} {
      incr tied
    }
    incr inputs
    if {[[$inst findITerm SI] getNet] ne "NULL" && [[$inst findITerm SE] getNet] ne "NULL"
        && [[$inst findITerm QN] getNet] ne "NULL"} {
      incr chained
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      incr tied [driven_by_tie $iterm]
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
}

# ------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------

set lines {}
lappend lines "Spare cells of $level, from $::env(DEF)"
lappend lines ""
lappend lines [format "%-10s %-3s %6s %11s" Kind Vt Count "Area (um2)"]
set count 0
set area  0.0
foreach key [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $key] number size
  lappend lines [format "%-10s %-3s %6d %11.3f" {*}$key $number $size]
  incr count $number
  set area [expr {$area + $size}]
}
lappend lines [format "%-14s %6d %11.3f" Total $count $area]
lappend lines ""
set share [expr {100.0 * $area / max($standard_area, 1e-9)}]
lappend lines [format "%-28s %d" Clusters [dict size $clusters]]
lappend lines [format "%-28s %.1f um2" "Standard-cell area" $standard_area]
lappend lines [format "%-28s %.2f%%" "Spare share of it" $share]
lappend lines [format "%-28s %d of %d" "Inputs and D pins on a tie" $tied $inputs]
lappend lines [format "%-28s %d of %d" "Gate outputs open" $open $outputs]
lappend lines [format "%-28s %d of %d" "Flops on a clock net" $clocked $flops]
lappend lines [format "%-28s %d of %d" "Flops stitched (SI, SE, QN)" $chained $flops]

if {$count == 0} {
  lappend lines "No cell named $prefix* in the layout"
}
puts [join $lines \n]
if {[info exists ::env(REPORT)]} {
  set channel [open $::env(REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}
exit [expr {$count == 0}]
