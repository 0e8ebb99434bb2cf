# ------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains and scan enable tree by location
# ------------------------------------------------------------------------

# Groups of placed points
# Each item is {x y payload}. A group larger than the limit is cut at the
# median of its wider spread until every group fits.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

proc group_center {group} {
  set x 0
  set y 0
  foreach item $group {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New buffer at a place inside the core, driving a new net or a given one
proc place_buffer {master name location input output} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  lassign $location x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  if {$output eq ""} {
    set output [odb::dbNet_create $block "${name}_net"]
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Disconnect a pin from a tie net, and remove the tie once it drives nothing
proc release_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  $iterm disconnect
  set loads 0
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach tie $ties {
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
  return [llength $ties]
}

# Stitch the scan flops into chains
#   scan_in, scan_out   port names, one of each for every chain
#   scan_en             port of the scan enable
#   port_buffer         buffer on each scan port and in the enable trunk
#   leaf_buffer         buffer that drives a group of SE pins
#   leaf_size           most SE pins on one leaf buffer
#   trunk_size          most leaf buffers on one trunk buffer
#   strip               width of the vertical strips a chain winds through, um
#   keep_off_end        patterns of flops that must not end a chain
#   report              file that gets each chain's length and ends
proc stitch_scan_chains {args} {
  set options [dict create leaf_size 32 trunk_size 12 strip 10 keep_off_end {} report ""]
  foreach {name value} $args {
    dict set options [string trimleft $name -] $value
  }
  foreach name {scan_in scan_out scan_en port_buffer leaf_buffer} {
    if {![dict exists $options $name]} {
      error "scan stitch: -$name is required"
    }
  }
  set scan_in  [dict get $options scan_in]
  set scan_out [dict get $options scan_out]
  if {[llength $scan_in] != [llength $scan_out] || [llength $scan_in] == 0} {
    error "scan stitch: give as many scan outputs as scan inputs"
  }
  set chains [llength $scan_in]

  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port_master [$db findMaster [dict get $options port_buffer]]
  set leaf_master [$db findMaster [dict get $options leaf_buffer]]
  if {$port_master eq "NULL" || $leaf_master eq "NULL"} {
    error "scan stitch: buffer master not found"
  }

  # Scan flops and their places
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SE] eq "NULL" || [$master findMTerm SI] eq "NULL"} {
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "scan stitch: [$inst getName] is not placed"
    }
    lappend flops [concat [iterm_location [$inst findITerm CLK]] [list $inst]]
  }
  if {[llength $flops] < $chains} {
    error "scan stitch: [llength $flops] scan flops for $chains chains"
  }

  # Ties of SE and SI
  set ties 0
  foreach flop $flops {
    set inst [lindex $flop 2]
    incr ties [release_tie [$inst findITerm SE]]
    incr ties [release_tie [$inst findITerm SI]]
  }

  # Chain order
  # The flops are cut into bands of equal count from south to north. Each
  # chain winds through its band in vertical strips, from the east edge,
  # where the scan pins are, to the west.
  set strip [expr {int([dict get $options strip] * $dbu)}]
  set by_y [lsort -integer -index 1 $flops]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $by_y] / $chains}]
    set last  [expr {($chain + 1) * [llength $by_y] / $chains - 1}]
    set strips {}
    foreach flop [lrange $by_y $first $last] {
      dict lappend strips [expr {-([lindex $flop 0] / $strip)}] $flop
    }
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

    # A synchronizer's first stage may not drive the scan output
    set patterns [dict get $options keep_off_end]
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      set name [[lindex $order $i] getName]
      set held 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set held 1
        }
      }
      if {!$held} {
        break
      }
    }
    if {$i < 0} {
      error "scan stitch: chain $chain holds only flops that may not end it"
    }
    if {$i != [llength $order] - 1} {
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
    lappend orders $order
  }

  # Stitch
  # The kit's scan flops have QN only, so every link inverts.
  set lines {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set in_port  [$block findBTerm [lindex $scan_in $chain]]
    set out_port [$block findBTerm [lindex $scan_out $chain]]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan stitch: no port [lindex $scan_in $chain] or [lindex $scan_out $chain]"
    }

    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [lindex $scan_in $chain]]
      $in_port connect $in_net
    }
    set net [place_buffer $port_master "scan_in_buffer_$chain" [bterm_location $in_port] $in_net ""]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $net
      }
    }

    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block [lindex $scan_out $chain]]
      $out_port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan stitch: [lindex $scan_out $chain] is driven by [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
      incr ties
    }
    place_buffer $port_master "scan_out_buffer_$chain" [bterm_location $out_port] $net $out_net

    lappend lines [format "chain %d  length %5d  in %-12s out %-12s first %s  last %s" $chain \
      [llength $order] [lindex $scan_in $chain] [lindex $scan_out $chain] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }

  # Scan enable tree
  # Leaf buffers drive groups of nearby SE pins, and trunk buffers drive
  # groups of leaves from the net behind the port's own buffer, which also
  # keeps the clock gates' test enables.
  set en_port [$block findBTerm [dict get $options scan_en]]
  if {$en_port eq "NULL" || [$en_port getNet] eq "NULL"} {
    error "scan stitch: no net on port [dict get $options scan_en]"
  }
  set root [$en_port getNet]
  set loads [$root getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set pins [lmap flop $flops {concat [iterm_location [[lindex $flop 2] findITerm SE]] [list [[lindex $flop 2] findITerm SE]]}]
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

  lappend lines [format "scan flops %d in %d chains, %d tie cells removed" [llength $flops] $chains $ties]
  lappend lines [format "scan enable: %d leaf buffers of up to %d pins under %d trunk buffers on net %s" \
    [llength $leaves] [dict get $options leaf_size] $trunks [$root getName]]
  foreach line $lines {
    puts "scan stitch: $line"
  }
  if {[dict get $options report] ne ""} {
    set channel [open [dict get $options report] w]
    puts $channel [join $lines \n]
    close $channel
  }
  return [llength $flops]
}
