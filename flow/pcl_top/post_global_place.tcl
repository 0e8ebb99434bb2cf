# ------------------------------------------------------------------------
# post_global_place.tcl  Channels cleared of logic, opened to buffers
# ------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set side  [[[ord::get_db] findMaster pcl_part] getWidth]

set column_left  $side
set column_right [expr {[$die xMax] - $side}]

# Global placement lets a few cells overlap the blockages and the edges of
# the partitions, where the legalizer would then settle them in the
# channel. Each logic cell outside the column moves to the nearer column
# edge at the same height; buffers, those at the ports among them, stay.
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [string match BUF* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $column_left && [$box xMax] <= $column_right} continue
    if {[$box xMin] < $column_left} {
        set x $column_left
    } else {
        set x [expr {$column_right - [$box dx]}]
    }
    $inst setLocation $x [$box yMin]
    incr moved
}
puts "post_global_place.tcl: $moved cells moved into the column"

# Buffers of repair and the clock tree may stand in the channel
foreach blockage [$block getBlockages] {
    $blockage setSoft
}
