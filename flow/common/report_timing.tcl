# ------------------------------------------------------------------------
# report_timing.tcl  Slack of a placed layout at one corner
# ------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
close $report

report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORT).paths
report_checks -path_delay min -path_group clk -group_path_count 3 -digits 1 >> $::env(REPORT).paths
check_setup -verbose > $::env(REPORT).setup
