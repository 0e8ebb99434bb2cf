# ------------------------------------------------------------------------
# post_floorplan.tcl  Scan flops in place from the first placement
# ------------------------------------------------------------------------

source $::env(COMMON_SCRIPTS)/scan.tcl

swap_scan_flops {*}$::env(TIELO_CELL_AND_PORT)
