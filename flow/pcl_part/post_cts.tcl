# ------------------------------------------------------------------------
# post_cts.tcl  SRAM clocks, constraints and repair after the tree
# ------------------------------------------------------------------------

source $::env(COMMON_SCRIPTS)/clock_report.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set masters [lmap name $::env(SRAM_CLOCK_BUFFERS) {$db findMaster $name}]

estimate_parasitics -placement
report_clock_arrivals "tree as built"

# ------------------------------------------------------------------------
# SRAM clock branch
# ------------------------------------------------------------------------

# The SRAMs join the tree through one buffer beside the root buffer, on the
# clock pin's net or on the root net behind the root buffer, and the tree
# builder gives that branch a balanced tree of its own. A second buffer in
# series may follow the first. Their net and sizes then set the branch's
# arrival as near the registers' mean as they allow and never before it,
# because an early SRAM clock eats into the SRAMs' 50 ps of hold. Nets
# deeper in the registers' tree are left alone, since a load there moves
# their registers too.
# Where the tree starts with several buffers on the pin's net, that net is
# the only source tried.
set port_net [[$block findBTerm clk] getNet]
set root_buffers [lmap iterm [$port_net getITerms] {$iterm getInst}]
foreach root_buffer $root_buffers {
  if {![string match BUF* [[$root_buffer getMaster] getName]]} {
    error "post cts: the clock pin drives [$root_buffer getName], which is no buffer"
  }
}
set root_buffer [lindex $root_buffers 0]
set sources [list $port_net]
if {[llength $root_buffers] == 1} {
  lappend sources [[$root_buffer findITerm Y] getNet]
}

set branch [odb::dbInst_create $block [lindex $masters end] sram_clock_root]
set branch_net [odb::dbNet_create $block sram_clock]
[$branch findITerm A] connect $port_net
[$branch findITerm Y] connect $branch_net
$branch setLocation {*}[$root_buffer getLocation]
$branch setPlacementStatus PLACED
foreach pin $::sram_clock_pins {
  $pin connect $branch_net
}
clock_tree_synthesis -clk_nets sram_clock {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The second buffer sits beside the first, between it and the branch's net
set stage [odb::dbInst_create $block [lindex $masters end] sram_clock_stage]
set stage_net [odb::dbNet_create $block sram_clock_stage_net]
[$stage findITerm Y] connect $branch_net
$stage setLocation {*}[$root_buffer getLocation]
$stage setPlacementStatus PLACED

proc sram_branch {branch stage stage_net branch_net source first second} {
  foreach iterm [list [$branch findITerm A] [$branch findITerm Y] [$stage findITerm A]] {
    $iterm disconnect
  }
  [$branch findITerm A] connect $source
  $branch swapMaster $first
  if {$second eq ""} {
    [$branch findITerm Y] connect $branch_net
    [$stage findITerm Y] disconnect
  } else {
    [$branch findITerm Y] connect $stage_net
    [$stage findITerm A] connect $stage_net
    [$stage findITerm Y] connect $branch_net
    $stage swapMaster $second
  }
  estimate_parasitics -placement
}

lassign [register_clock_pins] flops
set best ""
foreach source $sources {
  foreach first $masters {
    foreach second [concat [list ""] $masters] {
      sram_branch $branch $stage $stage_net $branch_net $source $first $second
      set target [dict get [clock_arrivals $flops] mean]
      set srams  [clock_arrivals $::sram_clock_pins]
      set miss   [expr {abs([dict get $srams mean] - $target)}]
      if {[dict get $srams min] < $target - 2.0} {
        set miss [expr {$miss + 1000}]
      }
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $source $first $second]
      }
    }
  }
}
lassign $best miss source first second
sram_branch $branch $stage $stage_net $branch_net $source $first $second
if {$second eq ""} {
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
}
puts "post cts: SRAM branch on net [$source getName] through [$first getName][expr {$second eq "" ? "" : " and [$second getName]"}]"
report_clock_arrivals "SRAM clocks hung on the tree"

# ------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(PART_SDC)
set_propagated_clock [all_clocks]

# Scan enable in the flow
# Sign-off holds scan_en low by case analysis in func and times it at
# 10 ns in shift, so the flow's single-cycle setup check on it stands for
# no real path. Against the clock gates, which sit near the root and are
# clocked far ahead of the registers, it cannot be met. It gets two cycles
# for setup here, and hold keeps its single-cycle check, which the shift
# paths need.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Hold into the SRAMs
# ------------------------------------------------------------------------

# A net that feeds several SRAMs (the write data) gets one delay cell ahead
# of those pins, in place of one hold buffer at each. The cell is the
# smallest of the list that meets the margin, and later repairs leave it.
set margin $::env(HOLD_SLACK_MARGIN)
set shared {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FP_SRAM_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {[get_property [sta::db_to_sta_pin $iterm] slack_min] < $margin} {
      dict lappend shared [[$iterm getNet] getName] $iterm
    }
  }
}
set delay_cells 0
set delay_masters $::env(SRAM_HOLD_CELLS)
dict for {name pins} $shared {
  if {[llength $pins] < 2} {
    continue
  }
  set sta_pins [lmap pin $pins {sta::db_to_sta_pin $pin}]
  set cell [insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins $sta_pins \
              -buffer_name hold_sram -net_name hold_sram_net]
  set inst [sta::sta_to_db_inst $cell]
  foreach master $delay_masters {
    $inst swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set worst [tcl::mathfunc::min {*}[lmap pin $sta_pins {get_property $pin slack_min}]]
    if {$worst >= $margin} {
      break
    }
  }
  set_dont_touch $cell
  incr delay_cells
}
puts "post cts: $delay_cells delay cells ahead of SRAM inputs on shared nets"

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_clock_arrivals "after repair"
report_cell_shares "after repair"
report_worst_slack -max
report_worst_slack -min
