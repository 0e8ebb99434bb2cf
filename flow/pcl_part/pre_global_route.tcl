# ------------------------------------------------------------------------
# pre_global_route.tcl  Routing reserve by layer
# ------------------------------------------------------------------------

# Over an SRAM only M5 and M6 are free, and M6 alone runs across a column.
# The 256 half-AND results of the west pair and the write data cross the
# inner columns there, with no cell pins to reach, so the platform's 25%
# reserve on these two layers is cut to 10%.
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10

# In the channels the supply vias from M2 to M5 take half of the tracks
# under each M5 strap, and the SRAM reads run along the channel on M3 to
# their AND gates. M3 keeps 15% and the horizontal layers 20%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.20
