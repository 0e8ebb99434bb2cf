# ------------------------------------------------------------------------
# post_global_place.tcl  Spare cells and scan chains on the global placement
# ------------------------------------------------------------------------

source $::env(COMMON_SCRIPTS)/scan_stitch.tcl
source $::env(COMMON_SCRIPTS)/spares.tcl
source $::env(PART_SCRIPTS)/geometry.tcl

# Spare cells
# Clusters stand along both logic channels, clear of the keep-outs at the
# SRAMs' pin edges. Their flops are stitched below with the others.
set geometry [part_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set regions {}
foreach channel {west_channel east_channel} {
  lassign [dict get $geometry $channel] x0 x1
  lappend regions [list [expr {$x0 + $::env(FP_PIN_KEEPOUT)}] $core_y0 \
                        [expr {$x1 - $::env(FP_PIN_KEEPOUT)}] $core_y1]
}
insert_spare_cells \
  -cells    $::env(SPARE_CELLS) \
  -clusters $::env(SPARE_CLUSTERS) \
  -regions  $regions \
  -clock    clk \
  -tie_low  $::env(SPARE_TIE_LOW) \
  -tie_high $::env(SPARE_TIE_HIGH)

# Two chains between the RTL's scan ports, with a buffer tree on the
# enable. A synchronizer's first stage must not end a chain, or the
# crossing check sees it drive a port; the partition has none, and the
# pattern keeps it so if one is added.
stitch_scan_chains \
  -scan_in      {scan_in[0] scan_in[1]} \
  -scan_out     {scan_out[0] scan_out[1]} \
  -scan_en      scan_en \
  -port_buffer  $::env(SCAN_PORT_BUFFER) \
  -leaf_buffer  $::env(SCAN_LEAF_BUFFER) \
  -leaf_size    32 \
  -trunk_size   12 \
  -keep_off_end {*sync.first*} \
  -report       $::env(REPORTS_DIR)/scan_chains.rpt

# The spares and the chain's new buffers join the supply nets now, so that
# the placement that CI checks has every supply pin connected.
global_connect
