# ------------------------------------------------------------------------
# clock_gates.tcl  Clock gates split by location before the tree
# ------------------------------------------------------------------------

source $::env(COMMON_SCRIPTS)/scan_stitch.tcl

# The placer spreads the registers of one clock gate along the data they
# carry, so that a result FIFO slot's 164 registers span 300 um of the
# column.
# The tree behind such a gate grew five levels deep and came out 20 to
# 30 ps uneven, while those of small gates took one level. Each gate with
# more than limit registers is copied, and every copy clocks a group of
# nearby registers with the same enables, so that the trees behind the
# gates are small and alike.
proc split_clock_gates {limit} {
  set block [ord::get_db_block]
  set copies 0
  set gates 0
  foreach gate [$block getInsts] {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set gated_net [$output getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [concat [iterm_location $iterm] [list $iterm]]
      }
    }
    if {[llength $sinks] <= $limit} {
      continue
    }
    set groups [split_by_location $sinks $limit]
    incr gates

    # The gate keeps the group nearest to it
    set gate_x [[$gate getBBox] xMin]
    set gate_y [[$gate getBBox] yMin]
    set nearest 0
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [group_center [lindex $groups $i]] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $i
      }
    }

    set index 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $nearest} {
        continue
      }
      set group [lindex $groups $i]
      set name "[$gate getName]_split_$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_split_$index"]
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      lassign [group_center $group] x y
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      incr index
      incr copies
    }
  }
  puts "clock gates: $gates gates over $limit registers split, $copies copies added"
}
