# ------------------------------------------------------------------------
# pdn.tcl  Power grid of pcl_top
# ------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------

# Rails and M5/M6 straps serve the top's own cells in the column and the
# channel; partitions block them. M7 to M9 cover the whole die, with M8
# and M9 for power alone. Feed points stand on M9. The M7 straps stand
# clear of the column's edges, where the hops between partitions turn
# round the partitions' corners; a pair of straps on the west edge left
# the corner gcell of u_part1 three tracks short.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.8 -offset 7.400
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 20.0 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 20.0 -offset 4.000

# The deck wants 45 nm between V6 cuts and wider V8 spacing than pdngen
# draws by default, so those two connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------

# Each partition's M6 supply straps meet the M7 straps that cross it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pcl_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------

# SRAM supply pins run along M4; the core M5 straps cross them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_connect -grid srams -layers {M4 M5}
