# ------------------------------------------------------------------------
# post_global_place.tcl  Scan chains stitched on the global placement
# ------------------------------------------------------------------------

source $::env(COMMON_SCRIPTS)/scan_stitch.tcl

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

# The chain's new buffers join the supply nets now, so that the placement
# that CI checks has every supply pin connected.
global_connect
