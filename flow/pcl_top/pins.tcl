# ------------------------------------------------------------------------
# pins.tcl  Port placement of pcl_top by interface
# ------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Column and channel between the partitions
set side         [expr {[[[ord::get_db] findMaster pcl_part] getWidth] / double($dbu)}]
set die_width    [expr {[$die dx] / double($dbu)}]
set die_height   [expr {[$die dy] / double($dbu)}]
set column_left  $side
set column_right [expr {$die_width - $side}]
set channel_low  $side
set channel_high [expr {$die_height - $side}]

# Ports by interface prefix
set west  {}
set north {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        clk     { }
        key_*   -
        rst_n   { lappend west $name }
        res_*   { lappend north $name }
        h*      -
        scan_*  { lappend south $name }
        default { error "pins.tcl: no edge for port $name" }
    }
}

# Core clock at mid-west, in the channel
place_pin -pin_name clk -layer M6 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary

# Key link enters through the channel from the header parser
set_io_pin_constraint -pin_names $west \
    -region left:[expr {$channel_low + 0.5}]-[expr {$channel_high - 0.5}]

# Result link leaves the column to the policer
set_io_pin_constraint -pin_names $north \
    -region top:[expr {$column_left + 1}]-[expr {$column_right - 1}]

# AHB-Lite and scan at the south end of the column
set_io_pin_constraint -pin_names $south \
    -region bottom:[expr {$column_left + 1}]-[expr {$column_right - 1}]

place_pins -hor_layers $::env(PIN_HORIZONTAL_LAYERS) -ver_layers $::env(PIN_VERTICAL_LAYERS)

# Pins stay where they are for the rest of the flow
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
