# ------------------------------------------------------------------------
# endpoint_slack.tcl  Worst slack at named ports and register pins
# ------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS holds port patterns and register names; a register is timed
# at its D pin.
proc path_slack {pin check} {
  set paths [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set report [open $::env(REPORT) w]
puts $report [format "%-12s %s" corner $::env(CORNER_NAME)]
puts $report [format "%-40s %8s %8s" Endpoint Setup Hold]
set found 0
foreach pattern $::env(ENDPOINTS) {
  set pins [get_ports -quiet $pattern]
  if {[llength $pins] == 0} {
    set pins [get_pins -quiet "$pattern/D"]
  }
  if {[llength $pins] == 0} {
    puts $report "no endpoint matches $pattern"
    close $report
    error "endpoint_slack: no endpoint matches $pattern"
  }
  foreach pin $pins {
    puts $report [format "%-40s %8s %8s" [get_full_name $pin] [path_slack $pin max] [path_slack $pin min]]
    incr found
  }
}
close $report
puts "endpoint_slack: $found endpoints"
