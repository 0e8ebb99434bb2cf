# ------------------------------------------------------------------------
# macros.tcl  Partition and SRAM placement of pcl_top
# ------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Column and channel between the partitions
set side         [microns [[[ord::get_db] findMaster pcl_part] getWidth]]
set die_width    [microns [$die dx]]
set die_height   [microns [$die dy]]
set column_left  $side
set column_right [expr {$die_width - $side}]
set channel_low  $side
set channel_high [expr {$die_height - $side}]

# Macros by master
set partitions {}
set group_select {}
set actions {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
        pcl_part        { lappend partitions $inst }
        fakeram7_256x32 { lappend group_select $inst }
        fakeram_256x64  { lappend actions $inst }
    }
}
if {[llength $partitions] != 4 || [llength $group_select] != 1 || [llength $actions] != 4} {
    error "macros.tcl: expected 4 partitions, 1 group-select and 4 action SRAMs,\
           found [llength $partitions], [llength $group_select] and [llength $actions]"
}

# ------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------

# The key runs p0 (south-west), p1 (north-west), p2 (north-east) and p3
# (south-east). Each copy is mirrored so that its north-east corner, where
# kin_* and kout_* sit, faces the crossing of the channel and the column.
set partition_places [dict create \
    0 [list 0             0             R0] \
    1 [list 0             $channel_high MX] \
    2 [list $column_right $channel_high R180] \
    3 [list $column_right 0             MY]]

foreach inst $partitions {
    if {![regexp {u_part([0-3])$} [$inst getName] -> index]} {
        error "macros.tcl: partition instance [$inst getName] has no index"
    }
    lassign [dict get $partition_places $index] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------

# All SRAM pins are on the west edge. The macros keep 4 um off the
# east side of the column, so that the partition pins there can escape
# on M4, and face the logic lane along the west side. The placer moves
# each SRAM by less than a track so that its M4 pins lie on tracks; placed
# exactly, two of the stacked action SRAMs and the group-select SRAM had
# pins between tracks that the router could not reach.
set sram_gap  4.0
set stack_gap 2.0

# Group select at mid-height, just south of the channel
set master [[lindex $group_select 0] getMaster]
set x [expr {$column_right - $sram_gap - [microns [$master getWidth]]}]
set y [expr {$channel_low - $stack_gap - [microns [$master getHeight]]}]
place_macro -macro_name [[lindex $group_select 0] getName] -location [list $x $y] -orientation R0
[lindex $group_select 0] setPlacementStatus FIRM

# Action SRAMs stacked above the AHB interface at the south end, table 0
# nearest the merge at mid-height
set ahb_depth 24.0
set y $ahb_depth
set by_name [dict create]
foreach inst $actions {
    dict set by_name [$inst getName] $inst
}
foreach name [lsort -decreasing -dictionary [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    set master [$inst getMaster]
    set x [expr {$column_right - $sram_gap - [microns [$master getWidth]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    set y [expr {$y + [microns [$master getHeight]] + $stack_gap}]
}

# ------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------

# The channel outside the column takes repeaters and clock buffers only.
# Global placement sees hard blockages there, which become soft once it
# has run, so that the buffers of repair and the clock tree can follow.
foreach {x_low x_high} [list 0 $column_left $column_right $die_width] {
    odb::dbBlockage_create $block \
        [expr {round($x_low * $dbu)}] [expr {round($channel_low * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round($channel_high * $dbu)}]
}
