# ------------------------------------------------------------------------
# report_routed.tcl  Slack, clock and cell figures of a routed layout
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_report.tcl]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
puts $report [format "%-12s %s" corner $::env(CORNER_NAME)]
foreach {name command check} {
  setup_worst worst_slack_cmd          max
  setup_tns   total_negative_slack_cmd max
  hold_worst  worst_slack_cmd          min
  hold_tns    total_negative_slack_cmd min
} {
  puts $report [format "%-12s %8.1f" $name [sta::time_sta_ui [sta::$command $check]]]
}
puts $report [report_clock_arrivals "clock"]
puts $report [report_cell_shares "cells"]
close $report

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT).paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT).paths
