# ------------------------------------------------------------------------
# flat_timing.tcl  Assembled block timed flat, one mode and corner
# ------------------------------------------------------------------------

# Every figure goes to FIGURES as "name value" lines. A missing input
# stops the session before any figure is written, so the judge fails it.
set session [lmap name {CORNER MODE} {expr {[info exists ::env($name)] ? $::env($name) : "?"}}]
proc missing {what} {
  puts "FAIL flat timing $::session: $what"
  exit 1
}

foreach name {CORNER MODE LIBS NETLISTS TOP PARTITIONS PART_SPEF TOP_SPEF SDC FIGURES PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    missing "$name is not set"
  }
}
foreach file [concat $::env(LIBS) $::env(NETLISTS) $::env(PART_SPEF) $::env(TOP_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    missing "cannot read $file"
  }
}

# ------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The top's netlist comes first, so that the partition's own netlist
# defines pcl_part even where the top's names it as an empty module.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

foreach partition $::env(PARTITIONS) {
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    missing "$partition is not linked to the partition's netlist"
  }
}

read_spef $::env(TOP_SPEF)
foreach partition $::env(PARTITIONS) {
  read_spef -path $partition $::env(PART_SPEF)
}

# ------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------

# Sign-off holds scan_en low in func through SCAN_EN; shift holds it high
# in the constraints themselves.
set ::env(SIGNOFF_MODE) $::env(MODE)
if {$::env(MODE) eq "func"} {
  set ::env(SCAN_EN) 0
} else {
  unset -nocomplain ::env(SCAN_EN)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------

set figures [open $::env(FIGURES).part w]
proc figure {name value} {
  puts $::figures [format "%-24s %s" $name $value]
}

figure cells [llength [get_cells -hierarchical *]]
figure registers [llength [all_registers -edge_triggered]]

with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
figure unannotated_drivers $unannotated
figure partly_annotated_drivers $partial

figure setup_wns [format %.1f [worst_slack -max]]
figure setup_tns [format %.1f [total_negative_slack -max]]
figure hold_wns  [format %.1f [worst_slack -min]]
figure hold_tns  [format %.1f [total_negative_slack -min]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(PATHS)

# ------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------

# Late rising arrival of clk, derates included, at every flop and SRAM
# clock pin, each under its level, and at the five taps of the H-tree.
# A partition's tap is read at the cell inputs on its clk net, which the
# partition's own wire joins to the pin.
if {[info exists ::env(CLOCK_SINKS)] && $::env(CLOCK_SINKS) ne ""} {
  set sinks [open $::env(CLOCK_SINKS) w]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name  [get_full_name $pin]
    set cell  [get_cells -of_objects $pin]
    set kind  [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "flop"}]
    set level top
    foreach partition $::env(PARTITIONS) {
      if {[string match $partition/* $name]} {
        set level $partition
      }
    }
    puts $sinks [format "%-8s %-5s %8.1f  %s" $level $kind [get_property $pin arrival_max_rise] $name]
  }
  close $sinks

  proc tap_arrival {net} {
    set latest ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set time [get_property $pin arrival_max_rise]
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
      }
    }
    return $latest
  }

  foreach partition $::env(PARTITIONS) {
    set tap [tap_arrival [get_nets -quiet $partition/clk]]
    if {$tap eq ""} {
      figure tap_$partition missing
    } else {
      figure tap_$partition [format "%.1f %s" {*}$tap]
    }
  }

  set top_tap [expr {[info exists ::env(TOP_TAP)] ? $::env(TOP_TAP) : ""}]
  set nets [expr {$top_tap eq "" ? "" : [get_nets -quiet $top_tap]}]
  if {$top_tap eq ""} {
    figure tap_top "missing the H-tree settings name no tap net for the top"
  } elseif {[llength $nets] != 1} {
    figure tap_top "missing [llength $nets] nets named $top_tap in the top's netlist"
  } else {
    set tap [tap_arrival $nets]
    figure tap_top [expr {$tap eq "" ? "missing no cell input on [get_full_name $nets]" : [format "%.1f %s" {*}$tap]}]
  }
}

close $figures
file rename -force $::env(FIGURES).part $::env(FIGURES)
