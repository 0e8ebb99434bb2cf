# ------------------------------------------------------------------------
# eco.tcl  Functional ECO on the routed top
# ------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(ECO_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

proc eco_error {message} {
  error "eco: $message"
}

# ------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------

# Fill is taken out and put back at the end. Every other cell is locked,
# so that only the new cells are placed.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(TOP_SCRIPTS)/pre_global_route.tcl
global_route -start_incremental

# ------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------

# Nets go by name, since the sweep below destroys some of them.
set touched {}
proc touch {net} {
  set name [$net getName]
  if {$name ni $::touched} {
    lappend ::touched $name
  }
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name source
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_error "no master $master_name for $name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}

# A port's input buffer drives the logic, so new loads go on its output.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    eco_error "no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc tie_net {value} {
  set cell [expr {$value ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}]
  lassign $cell master_name pin
  set index [llength $::added]
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] ${::env(ECO_PREFIX)}_tie$index]
  lappend ::added $inst
  set net [odb::dbNet_create $::block ${::env(ECO_PREFIX)}_tie${index}_net]
  [$inst findITerm $pin] connect $net
  return $net
}

proc reference_net {reference} {
  switch -- [lindex $reference 0] {
    net {
      set name [lindex $reference 1]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    register {
      lassign $reference kind name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        eco_error "no register $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_error "register $name has no net on $pin"
      }
      return [$iterm getNet]
    }
    port {
      return [port_net [lindex $reference 1]]
    }
    const {
      return [tie_net [lindex $reference 1]]
    }
  }
  eco_error "unknown reference $reference"
}

foreach connection $eco_pins {
  set name [lindex $connection 0]
  set pin  [lindex $connection 1]
  set net  [reference_net [lrange $connection 2 end]]
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "no pin $pin on $name"
  }
  $iterm connect $net
  touch $net
}

# ------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------

set swept {}
foreach register $eco_registers {
  set name [lindex $register 0]
  set pin  [lindex $register 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no register $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set new [reference_net [lrange $register 2 end]]
  $iterm connect $new
  touch $new
  lappend swept [$old getName]
}

# ------------------------------------------------------------------------
# Gates left without a load
# ------------------------------------------------------------------------

# Only combinational cells go: registers, clock gates, macros and the
# clock tree stay whatever they drive.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  if {[string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  return 1
}

proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $swept]} {
  set net [$block findNet [lindex $swept 0]]
  set swept [lrange $swept 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[has_load $net]} {
    touch $net
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![removable $driver]} {
    touch $net
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      lappend swept [$input getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  set index [lsearch -exact $locked $driver]
  set locked [lreplace $locked $index $index]
  odb::dbInst_destroy $driver
  set index [lsearch -exact $touched [$net getName]]
  if {$index >= 0} {
    set touched [lreplace $touched $index $index]
  }
  odb::dbNet_destroy $net
}

# A net that lost a load keeps its driver and is routed again.
foreach name $touched {
  if {[[$block findNet $name] isSpecial]} {
    eco_error "special net $name touched"
  }
}

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

# Each new cell starts at the mean of the cells on its nets, found by a few
# rounds from the placed cells inward, and is then legalized into free
# sites around that point.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set point {}
foreach inst $added {
  set point($inst) ""
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists point($neighbour)]} {
          if {$point($neighbour) eq ""} {
            continue
          }
          lassign $point($neighbour) x y
        } else {
          lassign [inst_centre $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set point($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {$point($inst) eq ""} {
    eco_error "no place found for [$inst getName]"
  }
  lassign $point($inst) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

detailed_placement
check_placement

# New cells must stand in the column between the partitions, as all logic
set side [[$db findMaster $::env(HTREE_PARTITION)] getWidth]
set column_left  $side
set column_right [expr {[[$block getDieArea] xMax] - $side}]
foreach inst $added {
  set box [$inst getBBox]
  if {[$box xMin] < $column_left || [$box xMax] > $column_right} {
    eco_error "[$inst getName] placed outside the column"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires.
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 0]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  repair_antennas
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

# ------------------------------------------------------------------------
# Fill and the result
# ------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
puts $report "ECO: [llength $added] cells added, [llength $removed] removed, [llength $touched] nets routed again"
puts $report "Run time: [expr {[clock seconds] - $started}] s"
puts $report ""
puts $report "Added (name, cell, lower left x and y, width and height in um)"
foreach inst $added {
  set box [$inst getBBox]
  puts $report [format "  %-16s %-24s %8.3f %8.3f %6.3f %6.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}]]
}
puts $report ""
puts $report "Removed"
foreach item $removed {
  puts $report [format "  %-24s %s" {*}$item]
}
puts $report ""
puts $report "Routed again"
foreach name $touched {
  puts $report "  $name"
}
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $touched] nets routed again"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
