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
# and M9 for power alone. The M7 straps stand clear of the column's edges,
# where the hops between partitions turn round the partitions' corners; a
# pair of straps on the west edge left the corner gcell of u_part1 three
# tracks short.
#
# Each bump of the 100 um array feeds about 30 mA into M9, which is thin
# (0.4 ohm a square). M8 and M9 therefore take straps at the deck's 2 um
# width limit and 1 um spacing on a 6 um pitch, so that current spreads
# from each bump pad over several straps. With 1.6 um straps on a 20 um
# pitch the drop was 36%.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.8 -offset 7.400
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.0  -offset 1.500
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.0  -offset 1.500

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

# Each partition's M6 supply straps meet M7 straps of their own. The top's
# IR analysis draws a partition's power at the middle of each of its M6
# supply straps, a line down the partition's centre, and bumps stand on
# that line only every 100 um, so the current runs along it. One pair of
# M7 straps stands on the line and the others follow at a hundredth of the
# side, which carries that current beside M9 and keeps them 4.7 um clear of
# the partition's edges. The top routes only the clock legs to the
# partitions' pins over them, between the pairs.
set part_side   [expr {[[[ord::get_db] findMaster pcl_part] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set part_pitch  [expr {$part_side / 100.0}]
set part_offset [expr {$part_side / 2.0 - 48 * $part_pitch - (0.544 + 0.480) / 2.0}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pcl_part
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.480 -pitch $part_pitch -offset $part_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# ------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------

# SRAM supply pins run along M4. Each SRAM takes 5 to 6 mW, which the
# core's sparse M5 and M6 straps carried with 1.2% of drop on their own,
# and no core M7 strap passes over the group-select SRAM. The SRAMs get a
# grid of their own up to M7, which meets the core's M8 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.408 -spacing 0.504 -pitch 1.824 -offset 0.456
add_pdn_stripe -grid srams -layer M6 -width 0.608 -spacing 0.672 -pitch 2.560 -offset 0.640
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.480 -pitch 2.048 -offset 0.512
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
