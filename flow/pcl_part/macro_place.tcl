# ------------------------------------------------------------------------
# macro_place.tcl  SRAM columns, halos and keep-outs
# ------------------------------------------------------------------------

source $::env(PART_SCRIPTS)/geometry.tcl

set block    [ord::get_db_block]
set geometry [part_geometry]
set sram_w   [dict get $geometry sram_w]
set sram_h   [dict get $geometry sram_h]
set pitch    [dict get $geometry sram_pitch]
set y0       [dict get $geometry y0]

# SRAMs by slice number
# The slice is the last number in the instance name. SRAMs 0-8 go to the
# west pair and 9-17 to the east pair, whose channel holds the final AND.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FP_SRAM_MASTER)} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> slice]} {
      error "macro placement: no slice number in [$inst getName]"
    }
    dict set srams [scan $slice %d] $inst
  }
}
if {[dict size $srams] != 18} {
  error "macro placement: [dict size $srams] SRAMs found, 18 expected"
}

# Columns
set slice 0
foreach x [dict get $geometry columns] count [dict get $geometry heights] \
    orient [dict get $geometry orients] {
  for {set row 0} {$row < $count} {incr row} {
    if {![dict exists $srams $slice]} {
      error "macro placement: no SRAM for slice $slice"
    }
    set inst [dict get $srams $slice]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y0 + $row * $pitch}]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr slice
  }
}

# Keep-out between the pairs
# The back edges of the two pairs face each other across a gap that is too
# narrow for a tapped row, so nothing is placed there. Above the shorter
# column the rows run on to the taller one.
lassign [dict get $geometry gap] gap_x0 gap_x1
set gap_top [expr {$y0 + ([lindex [dict get $geometry heights] 1] - 1) * $pitch + $sram_h}]
create_blockage -region [list $gap_x0 $y0 $gap_x1 $gap_top]

# Keep-out along the pin edges
# A soft blockage keeps the global placer off the pin edges, which leaves
# room for the escape of about 520 pins per SRAM on M4 and for the hold
# buffers of the address and write data nets. End caps and taps may still
# stand there.
set keepout $::env(FP_PIN_KEEPOUT)
foreach x [dict get $geometry columns] count [dict get $geometry heights] \
    orient [dict get $geometry orients] {
  set top [expr {$y0 + ($count - 1) * $pitch + $sram_h}]
  if {$orient eq "MY"} {
    set edge [expr {$x + $sram_w}]
    create_blockage -soft -region [list $edge $y0 [expr {$edge + $keepout}] $top]
  } else {
    create_blockage -soft -region [list [expr {$x - $keepout}] $y0 $x $top]
  }
}
