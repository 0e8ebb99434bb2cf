# ------------------------------------------------------------------------
# pre_global_route.tcl  Routing reserve by layer
# ------------------------------------------------------------------------

# The column's logic reaches its pins on M2 to M4, which keep 15% of their
# tracks. Above them only the clock trunks, the hops between partitions and
# long wires along the column run, with no cell pins to reach, so M5 to M7
# keep no reserve. The gcells at the partitions' inner corners straddle
# the partitions' edges and are half blocked, and the hop from u_part0 to
# u_part1 fills the vertical edge above the corner gcell at x and y 261.06
# to 261.63 um to within a track. That holds only while the corner
# keep-outs keep the column's cells off the strip beside the corner. With
# the input stage there, this reserve on M3 left that edge one track short.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.15
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.00

# The tree step's global routes left their overflow markers in the
# database. They go, so that the check after this step counts only its
# own routes.
foreach category [[ord::get_db_block] getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    odb::dbMarkerCategory_destroy $category
  }
}
