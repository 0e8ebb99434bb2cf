# ------------------------------------------------------------------------
# scan_chains.tcl  Top scan chains by clock domain and location
# ------------------------------------------------------------------------

source $::env(COMMON_SCRIPTS)/scan_stitch.tcl

# Clock of a register, by the timer's clocks on its clock pin
proc register_clock {inst} {
  set clocks [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks]
  if {[llength $clocks] != 1} {
    error "scan chains: [$inst getName] has [llength $clocks] clocks"
  }
  return [get_property [lindex $clocks 0] name]
}

# Order of a group of flops
# The group is cut into bands of the given counts from south to north, one
# for each chain. A chain winds through its band in vertical strips from
# east to west.
proc band_orders {flops counts strip} {
  set by_y [lsort -integer -index 1 $flops]
  set orders {}
  set first 0
  foreach count $counts {
    set strips {}
    foreach flop [lrange $by_y $first [expr {$first + $count - 1}]] {
      dict lappend strips [expr {-([lindex $flop 0] / $strip)}] $flop
    }
    incr first $count
    set order {}
    set upward 1
    foreach key [lsort -integer [dict keys $strips]] {
      set members [lsort -integer -index 1 [dict get $strips $key]]
      if {!$upward} {
        set members [lreverse $members]
      }
      lappend order {*}[lmap flop $members {lindex $flop 2}]
      set upward [expr {!$upward}]
    }
    lappend orders $order
  }
  return $orders
}

# Pin of a chain's source: a scan input port, or a partition's scan output
# given as instance/pin
proc chain_source {source} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $source]
  if {$bterm ne "NULL"} {
    return [list port $bterm]
  }
  set split [string last / $source]
  set inst [$block findInst [string range $source 0 [expr {$split - 1}]]]
  if {$split < 1 || $inst eq "NULL"} {
    error "scan chains: no port or instance pin $source"
  }
  set iterm [$inst findITerm [string range $source [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "scan chains: no port or instance pin $source"
  }
  return [list pin $iterm]
}

# Stitch one chain from its source to a scan output port
# A chain from a partition's scan output takes the partition's pin off the
# port's net and continues the partition's chain through the top's flops.
proc stitch_chain {order source scan_out port_master} {
  set block [ord::get_db_block]
  set out_port [$block findBTerm $scan_out]
  if {$out_port eq "NULL"} {
    error "scan chains: no port $scan_out"
  }
  lassign [chain_source $source] kind pin

  if {$kind eq "port"} {
    set in_net [$pin getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block $source]
      $pin connect $in_net
    }
    set net [place_buffer $port_master "scan_in_buffer_[string map {[ _ ] {}} $source]" \
               [bterm_location $pin] $in_net ""]
  } else {
    # The flow may have buffered the way to the port already. Those
    # buffers then stay and the chain's last flop drives the first.
    set out_net [$pin getNet]
    set port_net [$out_port getNet]
    set hop $out_net
    set buffers 0
    while {$hop ne $port_net && $hop ne "NULL" && $buffers < 64} {
      set loads {}
      foreach iterm [$hop getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![is_plain_buffer [lindex $loads 0]]} {
        break
      }
      set hop [[[lindex $loads 0] findITerm Y] getNet]
      incr buffers
    }
    if {$hop ne $port_net || [llength [$port_net getITerms]] != 1} {
      error "scan chains: $source does not drive $scan_out alone"
    }
    $pin disconnect
    set net [odb::dbNet_create $block "[string map {[ _ ] {} / _} $source]_scan"]
    $pin connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }

  # The RTL ties the top's own scan outputs low
  set ties 0
  if {$kind eq "port"} {
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block $scan_out]
      $out_port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan chains: $scan_out is driven by [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
      incr ties
    }
  }
  place_buffer $port_master "scan_out_buffer_[string map {[ _ ] {}} $scan_out]" \
    [bterm_location $out_port] $net $out_net
  return $ties
}

# ------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------

#   domains      list of {clock chains}, each chain {source scan_out held}
#                from south to north: source is a scan input port or a
#                partition's scan output pin, held the flops before it
#   sync_first   pattern of a synchronizer's first stage; its second stage
#                has the same name with sync_second in place of sync_first
proc stitch_top_chains {args} {
  set options [dict create strip 10 leaf_size 32 trunk_size 12 report ""]
  foreach {name value} $args {
    dict set options [string trimleft $name -] $value
  }
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port_master [$db findMaster [dict get $options port_buffer]]
  set leaf_master [$db findMaster [dict get $options leaf_buffer]]
  if {$port_master eq "NULL" || $leaf_master eq "NULL"} {
    error "scan chains: buffer master not found"
  }
  set strip [expr {int([dict get $options strip] * $dbu)}]
  set sync_first  [dict get $options sync_first]
  set sync_second [dict get $options sync_second]

  # Scan flops by clock, with their places
  set by_clock [dict create]
  set all_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SE] eq "NULL" || [$master findMTerm SI] eq "NULL"} {
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "scan chains: [$inst getName] is not placed"
    }
    set flop [concat [iterm_location [$inst findITerm CLK]] [list $inst]]
    dict lappend by_clock [register_clock $inst] $flop
    lappend all_flops $flop
  }

  # Ties of SE and SI
  set ties 0
  foreach flop $all_flops {
    set inst [lindex $flop 2]
    incr ties [release_tie [$inst findITerm SE]]
    incr ties [release_tie [$inst findITerm SI]]
  }

  # Synchronizer pairs lead a chain of their clock, each first stage
  # followed by its own second stage, so that no first stage drives
  # anything but its second stage or ends a chain.
  set lines {}
  foreach domain [dict get $options domains] {
    lassign $domain clock chains
    if {![dict exists $by_clock $clock]} {
      error "scan chains: no scan flop on clock $clock"
    }
    set pairs {}
    set others {}
    foreach flop [dict get $by_clock $clock] {
      set name [[lindex $flop 2] getName]
      if {[string match $sync_first $name]} {
        set second_name [string map [list [string trim $sync_first *] [string trim $sync_second *]] $name]
        set second [$block findInst $second_name]
        if {$second eq "NULL"} {
          error "scan chains: no second stage $second_name for $name"
        }
        lappend pairs [lindex $flop 2] $second
      }
    }
    foreach flop [dict get $by_clock $clock] {
      if {[lindex $flop 2] ni $pairs} {
        lappend others $flop
      }
    }

    # Every chain of the clock gets the same length, counting the flops
    # that it already holds in a partition. The synchronizers lead the
    # first chain that starts at a port.
    set total [llength [dict get $by_clock $clock]]
    foreach chain $chains {
      incr total [lindex $chain 2]
    }
    set lead ""
    set counts {}
    set index 0
    foreach chain $chains {
      lassign $chain source out_name held
      set length [expr {$total / [llength $chains] + ($index < $total % [llength $chains])}]
      set count [expr {$length - $held}]
      if {$lead eq "" && [lindex [chain_source $source] 0] eq "port"} {
        set lead $index
        incr count -[llength $pairs]
      }
      if {$count < 1} {
        error "scan chains: no top flops left for the chain from $source"
      }
      lappend counts $count
      incr index
    }
    if {$lead eq ""} {
      error "scan chains: no chain of clock $clock starts at a port"
    }
    set orders [band_orders $others $counts $strip]
    lset orders $lead [concat $pairs [lindex $orders $lead]]

    foreach order $orders chain $chains {
      lassign $chain source out_name held
      set last [[lindex $order end] getName]
      if {[string match $sync_first $last]} {
        error "scan chains: chain from $source would end on synchronizer stage $last"
      }
      incr ties [stitch_chain $order $source $out_name $port_master]
      lappend lines [format "chain %-20s %-5s length %5d  out %-12s held %5d  first %s  last %s" $source $clock \
        [llength $order] $out_name $held [[lindex $order 0] getName] $last]
    }
    lappend lines [format "clock %-5s %d synchronizer flops lead chain %s" $clock [llength $pairs] \
      [lindex $chains $lead 0]]
  }

  # ------------------------------------------------------------------------
  # Scan enable tree
  # ------------------------------------------------------------------------

  # Leaf buffers drive groups of nearby SE pins, and trunk buffers drive
  # groups of leaves from the scan enable pin's net, which also holds the
  # clock gates' test enables and the partitions' scan enables.
  set root [[$block findBTerm [dict get $options scan_en]] getNet]
  if {$root eq "NULL"} {
    error "scan chains: no net on port [dict get $options scan_en]"
  }
  set pins [lmap flop $all_flops {concat [iterm_location [[lindex $flop 2] findITerm SE]] [list [[lindex $flop 2] findITerm SE]]}]
  set leaves {}
  set index 0
  foreach group [split_by_location $pins [dict get $options leaf_size]] {
    set name "scan_en_leaf_$index"
    set net [odb::dbNet_create $block "${name}_net"]
    foreach item $group {
      [lindex $item 2] connect $net
    }
    set inst [odb::dbInst_create $block $leaf_master $name]
    [$inst findITerm Y] connect $net
    lassign [group_center $group] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend leaves [list $x $y [$inst findITerm A]]
    incr index
  }
  set trunks 0
  foreach group [split_by_location $leaves [dict get $options trunk_size]] {
    set name "scan_en_trunk_$trunks"
    set net [odb::dbNet_create $block "${name}_net"]
    foreach item $group {
      [lindex $item 2] connect $net
    }
    set inst [odb::dbInst_create $block $port_master $name]
    [$inst findITerm A] connect $root
    [$inst findITerm Y] connect $net
    lassign [group_center $group] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr trunks
  }

  lappend lines [format "scan flops %d, %d tie cells removed" [llength $all_flops] $ties]
  lappend lines [format "scan enable: %d leaf buffers of up to %d pins under %d trunk buffers on net %s" \
    [llength $leaves] [dict get $options leaf_size] $trunks [$root getName]]
  foreach line $lines {
    puts "scan chains: $line"
  }
  if {[dict get $options report] ne ""} {
    set channel [open [dict get $options report] w]
    puts $channel [join $lines \n]
    close $channel
  }
}

# ------------------------------------------------------------------------
# Order after the clock tree
# ------------------------------------------------------------------------

proc is_plain_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The scan input behind a net, through any buffers that repair put there
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} {
      return $iterm
    }
    if {[is_plain_buffer $inst]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Flops of the chain that starts at a port or partition pin, in order
proc chain_flops {source} {
  set net [[lindex [chain_source $source] 1] getNet]
  set flops {}
  while {1} {
    set iterm [next_scan_input $net]
    if {$iterm eq ""} {
      break
    }
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  return $flops
}

# Remove buffers that drive nothing, and the buffers before them that
# then drive nothing either
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || [llength $drivers] != 1
        || ![is_plain_buffer [lindex $drivers 0]]} {
      continue
    }
    set input [[[lindex $drivers 0] findITerm A] getNet]
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $net
    lappend nets $input
    incr removed
  }
  return $removed
}

# Each chain keeps its flops, its first and its last flop, and its
# synchronizers in front. Its other flops are ordered by the leaf of the
# clock tree that clocks them. Flops on one leaf follow each other, so
# that a scan path mostly launches and captures on the same leaf, and the
# leaves follow each other by location. Stitched by location alone, most
# scan paths crossed between leaves and needed a hold buffer.
proc reorder_top_chains {args} {
  set options [dict create strip 10 report ""]
  foreach {name value} $args {
    dict set options [string trimleft $name -] $value
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set strip [expr {int([dict get $options strip] * $dbu)}]
  set lines {}
  set removed 0
  foreach source [dict get $options sources] {
    set flops [chain_flops $source]
    if {[llength $flops] < 3} {
      error "scan chains: [llength $flops] flops behind $source"
    }
    set leading [list [lindex $flops 0]]
    set last [lindex $flops end]
    set flops [lrange $flops 1 end-1]
    while {[llength $flops] && [string match [dict get $options sync] [[lindex $flops 0] getName]]} {
      lappend leading [lindex $flops 0]
      set flops [lrange $flops 1 end]
    }

    # Leaves in the band's order, then the flops of each leaf
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] \
        [concat [iterm_location [$inst findITerm CLK]] [list $inst]]
    }
    set centres {}
    dict for {leaf members} $leaves {
      lappend centres [concat [lmap value [group_center $members] {expr {int($value)}}] [list $leaf]]
    }
    set order $leading
    foreach leaf [lindex [band_orders $centres [list [llength $centres]] $strip] 0] {
      set members [dict get $leaves $leaf]
      lappend order {*}[lindex [band_orders $members [list [llength $members]] [expr {$strip / 4}]] 0]
    }
    lappend order $last

    # Stitch again from the second flop on
    set stale {}
    for {set i 1} {$i < [llength $order]} {incr i} {
      set input [[lindex $order $i] findITerm SI]
      set source [[[lindex $order $i-1] findITerm QN] getNet]
      if {[$input getNet] eq $source} {
        continue
      }
      if {[$input getNet] ne "NULL"} {
        lappend stale [$input getNet]
      }
      $input disconnect
      $input connect $source
    }
    incr removed [remove_idle_buffers $stale]
    lappend lines [format "chain %-20s length %5d on %4d leaves, first %s  last %s" $source \
      [llength $order] [dict size $leaves] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  lappend lines "buffers left without loads and removed: $removed"
  foreach line $lines {
    puts "scan order: $line"
  }
  if {[dict get $options report] ne ""} {
    set channel [open [dict get $options report] w]
    puts $channel [join $lines \n]
    close $channel
  }
}
