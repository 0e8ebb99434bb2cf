# ------------------------------------------------------------------------
# spares.tcl  Spare cell clusters for metal-only changes
# ------------------------------------------------------------------------

# Macros and hard blockages, widened by a margin, in database units
proc spare_obstacles {margin} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_box_free {box obstacles} {
  lassign $box x0 y0 x1 y1
  foreach obstacle $obstacles {
    lassign $obstacle a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

# Cluster centres
# Clusters are shared out over the regions by area, largest remainder
# first. Each region gets a grid about as fine across as along, and a
# centre that falls on a macro or hard blockage moves to the nearest free
# place inside its region.
proc spare_centres {regions count width height} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set obstacles [spare_obstacles [expr {2 * $dbu}]]

  set areas [lmap region $regions {
    lassign $region x0 y0 x1 y1
    expr {($x1 - $x0) * ($y1 - $y0)}
  }]
  set total [tcl::mathop::+ {*}$areas]
  set shares {}
  set remainders {}
  set given 0
  foreach area $areas {
    set exact [expr {double($count) * $area / $total}]
    lappend shares [expr {int($exact)}]
    lappend remainders [expr {$exact - int($exact)}]
    incr given [expr {int($exact)}]
  }
  set order [lsort -real -decreasing -indices $remainders]
  for {set i 0} {$given < $count} {incr i} {
    set index [lindex $order $i]
    lset shares $index [expr {[lindex $shares $index] + 1}]
    incr given
  }

  set centres {}
  foreach region $regions share $shares {
    if {$share == 0} {
      continue
    }
    lassign [lmap value $region {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set across [expr {max(1, round(sqrt($share * ($x1 - $x0) / double($y1 - $y0))))}]
    set along  [expr {int(ceil($share / double($across)))}]
    for {set i 0} {$i < $share} {incr i} {
      set x [expr {$x0 + ($i % $across + 0.5) * ($x1 - $x0) / $across}]
      set y [expr {$y0 + ($i / $across + 0.5) * ($y1 - $y0) / $along}]

      # Nearest free place on a 1 um grid, within the region
      set best ""
      set step $dbu
      for {set radius 0} {$radius <= 60 && $best eq ""} {incr radius} {
        set found {}
        for {set dx -$radius} {$dx <= $radius} {incr dx} {
          foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
            set cx [expr {round($x + $dx * $step)}]
            set cy [expr {round($y + $dy * $step)}]
            set box [list [expr {$cx - $width / 2}] [expr {$cy - $height / 2}] \
                          [expr {$cx + $width / 2}] [expr {$cy + $height / 2}]]
            if {[lindex $box 0] < $x0 || [lindex $box 2] > $x1 || [lindex $box 1] < $y0 || [lindex $box 3] > $y1} {
              continue
            }
            if {[spare_box_free $box $obstacles]} {
              lappend found [list [expr {hypot($dx, $dy)}] $cx $cy]
            }
          }
        }
        if {[llength $found]} {
          set best [lrange [lindex [lsort -real -index 0 $found] 0] 1 2]
        }
      }
      if {$best eq ""} {
        error [format "spares: no free place for a cluster near (%.1f, %.1f) um" \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      lappend centres $best
    }
  }
  return $centres
}

# ------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------

#   cells      masters of one cluster's spares, one entry per cell
#   clusters   number of clusters
#   regions    rectangles {x0 y0 x1 y1} in um that clusters may stand in
#   clock      port whose net clocks the spare flops
#   tie_low    tie cell and pin that drive every spare input
#   tie_high   tie cell and pin, left open as a constant for a change
#   prefix     start of every spare instance's and net's name
#   row_width  width (um) of a cluster's rows as first placed
# Inputs of the spare gates and the D pins of the spare flops go to the
# cluster's low tie. SI and SE stay open for the scan stitcher, which
# takes the spare flops into the chains with the others. Gates and ties
# are held against repair and removal. The flops are not: the tree
# builder refuses a held register.
proc insert_spare_cells {args} {
  set options [dict create prefix spare_ row_width 3.0]
  foreach {name value} $args {
    dict set options [string trimleft $name -] $value
  }
  foreach name {cells clusters regions clock tie_low tie_high} {
    if {![dict exists $options $name]} {
      error "spares: -$name is required"
    }
  }
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set prefix [dict get $options prefix]

  set masters {}
  foreach name [dict get $options cells] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    lappend masters $master
  }
  lassign [dict get $options tie_low] low_name low_pin
  lassign [dict get $options tie_high] high_name high_pin
  set low_master  [$db findMaster $low_name]
  set high_master [$db findMaster $high_name]
  if {$low_master eq "NULL" || $high_master eq "NULL"} {
    error "spares: no tie cell $low_name or $high_name"
  }

  set clock_port [$block findBTerm [dict get $options clock]]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: no net on clock port [dict get $options clock]"
  }
  set clock_net [$clock_port getNet]

  # Cluster footprint
  # Cells are laid side by side in rows of about row_width, one site
  # apart, and the detailed placer settles them in free sites nearby.
  set row_width [expr {round([dict get $options row_width] * $dbu)}]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set layout {}
  set x 0
  set y 0
  set width 0
  foreach master [concat $masters [list $low_master $high_master]] {
    if {$x > 0 && $x + [$master getWidth] > $row_width} {
      set x 0
      incr y $row_height
    }
    lappend layout [list $x $y]
    set width [expr {max($width, $x + [$master getWidth])}]
    incr x [expr {[$master getWidth] + $site_width}]
  }
  set height [expr {$y + $row_height}]

  set centres [spare_centres [dict get $options regions] [dict get $options clusters] $width $height]

  # Spares and ties of each cluster
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set held {}
  set tie_nets {}
  set flops 0
  set area 0
  set cluster 0
  foreach centre $centres {
    lassign $centre cx cy
    set tag [format "%s%02d" $prefix $cluster]
    set low_net [odb::dbNet_create $block "${tag}_low_net"]
    lappend tie_nets "${tag}_low_net"
    set members {}
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master "${tag}_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || ![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock_net }
          SI - SE { }
          default { $iterm connect $low_net }
        }
      }
      lappend members $inst
      incr index
    }
    set low  [odb::dbInst_create $block $low_master "${tag}_tie_low"]
    set high [odb::dbInst_create $block $high_master "${tag}_tie_high"]
    [$low findITerm $low_pin] connect $low_net
    lappend members $low $high

    set x0 [expr {$row_x + ($cx - $width / 2 - $row_x) / $site_width * $site_width}]
    set y0 [expr {$row_y + ($cy - $height / 2 - $row_y) / $row_height * $row_height}]
    foreach inst $members offset $layout {
      lassign $offset dx dy
      $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
      $inst setPlacementStatus PLACED
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      if {[$master isSequential]} {
        incr flops
      } else {
        lappend held [$inst getName]
      }
    }
    incr cluster
  }
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets $tie_nets]

  set cells [expr {$cluster * ([llength $masters] + 2)}]
  puts [format "spares: %d clusters, %d cells with ties, %d scan flops on %s, %.2f um2" \
    $cluster $cells $flops [$clock_net getName] $area]
  return $cells
}
