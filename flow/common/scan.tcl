# ------------------------------------------------------------------------
# scan.tcl  Scan flop swap for ASAP7 blocks
# ------------------------------------------------------------------------

# Scan twin of a plain flop
# The kit's twins are SDFH (rising edge) and SDFL (falling edge). Like the
# plain DFF*QN cells they drive QN only, so the swap keeps each register's
# polarity. DFFHQx4 has no twin with Q and must be barred in synthesis.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size vt]} {
    return "SDF${edge}x${size}_$vt"
  }
  return ""
}

# Swap every plain flop for its scan twin
# Each twin gets its own tie cell on SE and SI until the chains are stitched
# after placement, so that no tie net spans the die.
proc swap_scan_flops {tie_cell tie_pin} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set tie_master [$db findMaster $tie_cell]
  if {$tie_master eq "NULL"} {
    error "scan swap: no tie cell $tie_cell"
  }

  # Plain flops and their twins
  set swaps {}
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || ![string match DFF* [$master getName]]} {
      continue
    }
    set twin_name [scan_twin [$master getName]]
    set twin [expr {$twin_name eq "" ? "NULL" : [$db findMaster $twin_name]}]
    if {$twin eq "NULL"} {
      lappend missing "[$inst getName] ([$master getName])"
    } else {
      lappend swaps $inst $twin
    }
  }
  if {[llength $missing] > 0} {
    error "scan swap: no scan twin for [llength $missing] flops, first [lindex $missing 0]"
  }

  # Swap
  foreach {inst twin} $swaps {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setOrigin {*}$origin
      $scan setPlacementStatus $status
    }

    set tie_net  [odb::dbNet_create $block "${name}_scan_tie"]
    set tie_inst [odb::dbInst_create $block $tie_master "${name}_scan_tie"]
    [$tie_inst findITerm $tie_pin] connect $tie_net
    [$scan findITerm SE] connect $tie_net
    [$scan findITerm SI] connect $tie_net
  }

  puts "scan swap: [expr {[llength $swaps] / 2}] flops swapped to scan flops"
  return [expr {[llength $swaps] / 2}]
}
