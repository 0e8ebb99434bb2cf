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

# A driver whose net has no load, such as a spare cell's open output, has
# no wire to annotate and is counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated 0
set open_outputs 0
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {Found \d+ partially} $line]} {
    set listing 0
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads] == 0} {
    incr open_outputs
  } else {
    incr unannotated
  }
}
figure unannotated_drivers $unannotated
figure partly_annotated_drivers $partial
figure open_output_drivers $open_outputs

# Endpoints that no constraint reaches, such as registers behind a clock
# gate that the libraries leave without a clock
with_output_to_variable unchecked { check_setup -unconstrained_endpoints }
if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unchecked -> unconstrained]} {
  set unconstrained 0
}
figure unconstrained_endpoints $unconstrained

figure setup_wns [format %.1f [worst_slack -max]]
figure setup_tns [format %.1f [total_negative_slack -max]]
figure hold_wns  [format %.1f [worst_slack -min]]
figure hold_tns  [format %.1f [total_negative_slack -min]]

# Scan enable, an input in shift alone
if {$::env(MODE) eq "shift"} {
  foreach {name delay} {scan_en_setup max scan_en_hold min} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $delay] 0]
    figure $name [expr {$path eq "" ? "missing" : [format %.1f [get_property $path slack]]}]
  }
}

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

# ------------------------------------------------------------------------
# Boundary slack of the partitions
# ------------------------------------------------------------------------

# Worst slack through each port group of every copy: for inputs the paths
# that enter the partition there, for outputs those that leave it. Setup
# is read at SS and hold at FF, as BOUNDARY_CHECK says.
if {[info exists ::env(BOUNDARY)] && $::env(BOUNDARY) ne ""} {
  set check [expr {[info exists ::env(BOUNDARY_CHECK)] ? $::env(BOUNDARY_CHECK) : ""}]
  if {$check ni {setup hold}} {
    missing "BOUNDARY_CHECK is '$check', not setup or hold"
  }
  set delay [expr {$check eq "setup" ? "max" : "min"}]

  set port_groups {
    kin       in   {kin_valid kin_key*}
    gen       in   {gen*}
    wr        in   {wr_*}
    rst_n     in   {rst_n}
    scan_in   in   {scan_in*}
    kout      out  {kout_valid kout_key*}
    hit       out  {hit_*}
    scan_out  out  {scan_out*}
  }

  set boundary [open $::env(BOUNDARY).part w]
  puts $boundary [format "# %-8s %-9s %-4s %-6s %8s  %s" partition group side check slack "startpoint  endpoint"]
  foreach partition $::env(PARTITIONS) {
    foreach {group side patterns} $port_groups {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $partition/ $pattern}]]
      set worst ""
      if {[llength $pins] > 0} {
        foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                                   [get_full_name [get_property $path endpoint]]]
          }
        }
      }
      if {[llength $pins] == 0} {
        set result "missing  no pin matches $patterns"
      } elseif {$worst eq ""} {
        # The last partition's key out drives nothing, so a group without
        # paths is told apart by the cells outside it.
        set outside 0
        foreach net [get_nets -quiet -of_objects $pins] {
          foreach pin [get_pins -quiet -of_objects $net] {
            if {![get_property $pin is_hierarchical] && ![string match $partition/* [get_full_name $pin]]} {
              incr outside
            }
          }
        }
        if {$outside == 0} {
          set result "unused   its [llength $pins] pins reach no cell outside the partition"
        } else {
          set result "missing  no timed path through its [llength $pins] pins"
        }
      } else {
        set result [format "%8.1f  %s  %s" {*}$worst]
      }
      puts $boundary [format "%-10s %-9s %-4s %-6s %s" $partition $group $side $check $result]
    }
  }
  close $boundary
  file rename -force $::env(BOUNDARY).part $::env(BOUNDARY)
}

close $figures
file rename -force $::env(FIGURES).part $::env(FIGURES)
