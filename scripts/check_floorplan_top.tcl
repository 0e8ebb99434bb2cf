# ------------------------------------------------------------------------
# check_floorplan_top.tcl  Placed top against its floorplan targets
# ------------------------------------------------------------------------

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "PASS $message"
}
proc near {a b} {
    expr {abs($a - $b) < 0.01}
}

# Inputs
# A missing input fails the check like any miss.
foreach name {DEF LEFS CONFIG} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(DEF) $::env(LEFS) $::env(CONFIG)] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------
# Die, column and channel
# ------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set master     [[ord::get_db] findMaster pcl_part]
if {$master eq "NULL"} {
    puts "FAIL no pcl_part master in the LEF files"
    exit 1
}
set side [microns [$master getWidth]]
set column  [expr {$die_width - 2 * $side}]
set channel [expr {$die_height - 2 * $side}]

if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "die does not start at the origin"
}
if {$column > 0 && $column <= 40.0 && $column >= 36.0} {
    pass [format "die %.2f um wide: two partitions of %.2f and a column of %.2f" $die_width $side $column]
} else {
    fail [format "die %.2f um wide leaves a column of %.2f um, not 36 to 40" $die_width $column]
}
if {$channel > 0 && $channel <= 12.0} {
    pass [format "die %.2f um high: two partitions and a channel of %.2f" $die_height $channel]
} else {
    fail [format "die %.2f um high leaves a channel of %.2f um, not above 0 and at most 12" $die_height $channel]
}

# ------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------

# Position and orientation that turn each copy's key corner to the centre
set expected [dict create \
    u_part0 [list 0                            0                             R0] \
    u_part1 [list 0                            [expr {$die_height - $side}] MX] \
    u_part2 [list [expr {$die_width - $side}] [expr {$die_height - $side}] R180] \
    u_part3 [list [expr {$die_width - $side}] 0                             MY]]

set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcl_part"} continue
    set name [$inst getName]
    lappend found $name
    if {![dict exists $expected $name]} {
        fail "unexpected partition instance $name"
        continue
    }
    lassign [dict get $expected $name] x y orientation
    set box [$inst getBBox]
    set actual_orientation [$inst getOrient]
    if {![near [microns [$box xMin]] $x] || ![near [microns [$box yMin]] $y]} {
        fail [format "%s at (%.2f, %.2f), expected (%.2f, %.2f)" $name \
            [microns [$box xMin]] [microns [$box yMin]] $x $y]
    } elseif {$actual_orientation ne $orientation} {
        fail "$name is $actual_orientation, expected $orientation"
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed"
    } else {
        pass [format "%s at (%.2f, %.2f) %s" $name $x $y $orientation]
    }
}
foreach name [dict keys $expected] {
    if {$name ni $found} {
        fail "partition $name is missing"
    }
}

# ------------------------------------------------------------------------
# SRAMs in the column
# ------------------------------------------------------------------------

set column_left  $side
set column_right [expr {$die_width - $side}]
set sram_count 0
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    incr sram_count
    set box [$inst getBBox]
    if {[microns [$box xMin]] < $column_left || [microns [$box xMax]] > $column_right} {
        fail "SRAM [$inst getName] lies outside the column"
    }
}
if {$sram_count == 5} {
    pass "5 SRAMs, all in the column"
} else {
    fail "$sram_count SRAMs, expected 5"
}

# ------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------

set channel_low  $side
set channel_high [expr {$die_height - $side}]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob -- $name {
        clk -
        rst_n -
        key_*  { set edge west }
        res_*  { set edge north }
        h*     -
        scan_* { set edge south }
        default {
            fail "port $name has no planned edge"
            incr misplaced
            continue
        }
    }
    foreach bpin [$bterm getBPins] {
        incr counted
        set box [$bpin getBBox]
        set x0 [microns [$box xMin]]
        set x1 [microns [$box xMax]]
        set y0 [microns [$box yMin]]
        set y1 [microns [$box yMax]]
        set layer [[lindex [[lindex [$bpin getBoxes] 0] getTechLayer] 0] getName]
        switch -- $edge {
            west  { set ok [expr {$x0 <= 0.001 && $y0 >= $channel_low && $y1 <= $channel_high}] }
            north { set ok [expr {abs($y1 - $die_height) <= 0.001 && $x0 >= $column_left && $x1 <= $column_right}] }
            south { set ok [expr {$y0 <= 0.001 && $x0 >= $column_left && $x1 <= $column_right}] }
        }
        if {!$ok} {
            fail [format "port %s at (%.2f, %.2f) is off its %s span" $name $x0 $y0 $edge]
            incr misplaced
        }
        if {$layer in {M8 M9 Pad}} {
            fail "port $name is on $layer, which carries power only"
            incr misplaced
        }
    }
}
if {$misplaced == 0} {
    pass "$counted signal pins on their edges (key west in the channel, res north and h*, scan south in the column)"
}

set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clk_y [microns [[$clk_pin getBBox] yCenter]]
if {abs($clk_y - $die_height / 2) <= 1.0} {
    pass [format "clk at mid-west, y = %.2f" $clk_y]
} else {
    fail [format "clk at y = %.2f, not within 1 um of mid-height %.2f" $clk_y [expr {$die_height / 2}]]
}

# ------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------

# Settings of the flow
set config [open $::env(CONFIG)]
set settings [read $config]
close $config
if {[regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $settings -> top_layer] && $top_layer eq "M7"} {
    pass "signal routing ends at M7 in the settings"
} else {
    fail "MAX_ROUTING_LAYER is not M7 in $::env(CONFIG)"
}

# Special wiring on M8 and M9 belongs to supply nets, and both layers carry it
set power_layers {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            if {$supply} {
                dict set power_layers $layer 1
            } else {
                fail "net [$net getName] has special wiring on $layer"
            }
        }
    }
}
foreach layer {M8 M9} {
    if {[dict exists $power_layers $layer]} {
        pass "$layer carries supply straps"
    } else {
        fail "$layer has no supply straps"
    }
}

# ------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan_top: $failures failed"
    exit 1
}
puts "check_floorplan_top: all passed"
exit 0
