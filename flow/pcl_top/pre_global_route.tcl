# ------------------------------------------------------------------------
# pre_global_route.tcl  Routing reserve by layer
# ------------------------------------------------------------------------

# The column's logic reaches its pins on M2 to M4. Above them only the
# clock trunks, the hops between partitions and long wires along the
# column run, with no cell pins to reach, so M5 to M7 keep no reserve. The
# hops into and out of u_part1 turn round its inner corner, where the
# gcells straddle the partition's edges and are half blocked. With the
# platform's quarter kept back on every layer, that corner stayed one to
# three tracks short on M2 to M4 even after the M7 straps and the column's
# cells were moved off it. With a twentieth kept on M3 and a fifth on M2
# and M4 it was still one track short in two of three layouts, so M3, on
# which the hops climb there, keeps nothing, and M2 and M4 keep 15%. Both
# key buses now stand on the partitions' east edges and no longer turn at
# that corner. Tried again so, with 15% on M3 as well, or with the
# platform's quarter on M2 to M4, the gcell at x and y 261.06 to 261.63 um,
# which the key hop from u_part0 to u_part1 crosses, was still one track
# short after the column's logic step. Corner keep-outs that also filled
# the strips beside the partitions' edges kept the input stage's cells off
# that gcell and let 15% on M3 route clean, but the top's tree then came
# out 26.8 ps wide as routed, over its 25 ps share. The reserves stand.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.15
set_global_routing_layer_adjustment M3 0.00
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.00

# The tree step's global routes left their overflow markers in the
# database. They go, so that the check after this step counts only its
# own routes.
foreach category [[ord::get_db_block] getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    odb::dbMarkerCategory_destroy $category
  }
}
