# ------------------------------------------------------------------------
# write_views.tcl  Timing view and abstract of a routed block
# ------------------------------------------------------------------------

# One corner is loaded per run. With several, every view took the slow
# corner's clock-to-output, which hides hold misses at the level above.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The view holds the tree's own insertion in every arc, and none from
# outside the block.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBRARY) $::env(LIB)

if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
