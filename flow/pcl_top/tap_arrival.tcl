# ------------------------------------------------------------------------
# tap_arrival.tcl  Tap arrival report of the routed top
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] tap_report.tcl]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set figures [tap_figures $::env(PARTITION) $::env(PART_VIEW) $::env(TAP) $::env(CLOCK) $::env(VIEW_DERATE) \
               $::env(PART_REPORT)]
write_tap_report $figures $::env(REPORT) "Tap arrival of the routed top, extracted parasitics" $::env(CORNER_NAME)

set channel [open $::env(REPORT) a]
puts $channel "\n[join [htree_layer_lines clk_*] \n]"
close $channel
