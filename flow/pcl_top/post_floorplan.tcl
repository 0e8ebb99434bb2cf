# ------------------------------------------------------------------------
# post_floorplan.tcl  Scan flops of the top's logic
# ------------------------------------------------------------------------

source $::env(COMMON_SCRIPTS)/scan.tcl

swap_scan_flops {*}$::env(TIELO_CELL_AND_PORT)
