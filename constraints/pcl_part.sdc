# ------------------------------------------------------------------------
# pcl_part.sdc  Partition timing constraints, modes func and shift
# ------------------------------------------------------------------------

# Units are ps and fF. Sign-off names the mode in SIGNOFF_MODE; a flow may
# set the Tcl variable mode before reading this file. The default is func.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode func
}
if {$mode ni {func shift}} {
    error "pcl_part.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------

# The core clock's period in func: 769 ps for the 1.30 GHz grade, which
# the layout is built for. Sign-off against the specification's 1.19 GHz
# reads the same layout with CLK_PERIOD_PS = 840.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_func $::env(CLK_PERIOD_PS)
} else {
    set clk_func 769
}
set clk_period [expr {$mode eq "shift" ? 10000 : $clk_func}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit gives the match SRAM one timing view for every corner, so its
# arcs carry the 10% derate of a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------

# The flow times func with scan_en free, so that the shift paths get hold
# repair, and gives it a port budget below. Sign-off holds it through
# SCAN_EN in func. In shift it is an input timed against the 10 ns clock,
# so that its tree to every scan flop and clock gate is checked for setup
# and hold where shift and capture change over.
set scan_en_free [expr {$mode eq "func" && ![info exists ::env(SCAN_EN)]}]
if {$mode eq "func" && !$scan_en_free} {
    # Functional sign-off: scan muxes select functional data
    set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
}

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------

# Partition timing views are written without the clock driver, which the
# view would otherwise count into every arc.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {rst_n scan_en scan_in* kin_* gen* wr_*}]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# Delays outside the partition, against the mean clock arrival at its
# registers, as derived in doc/budgets.rst for the 769 ps period. Inputs
# from registers change no earlier than 20 ps after the mean edge; a scan
# input from the top's port buffer may change 10 ps before it. Key outputs
# hold for 45 ps after the mean edge, which covers the offset between taps
# at a hop. These hold in shift too, since the same registers drive the
# ports there. Shift gives every port a fifth of the period for setup.
set shift_budget [expr {0.2 * $clk_period}]
set in_key       [expr {$mode eq "shift" ? $shift_budget : 400}]
set in_top       [expr {$mode eq "shift" ? $shift_budget : 500}]
set in_write     [expr {$mode eq "shift" ? $shift_budget : 420}]
set out_key      [expr {$mode eq "shift" ? $shift_budget : 380}]
set out_top      [expr {$mode eq "shift" ? $shift_budget : 400}]
set out_scan     [expr {$mode eq "shift" ? $shift_budget : 300}]
set in_min       20
set in_scan_min  -10
set out_key_min  -45
set out_min      -30

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Key from the previous partition, or from the top into partition 0
set_input_delay {*}$outside -max $in_key [get_ports {kin_valid kin_key*}]
set_input_delay {*}$outside -min $in_min [get_ports {kin_valid kin_key*}]

# Group enables and reset from the top
set_input_delay {*}$outside -max $in_top [get_ports {gen* rst_n}]
set_input_delay {*}$outside -min $in_min [get_ports {gen* rst_n}]

# Table write from the top's write register
set_input_delay {*}$outside -max $in_write [get_ports wr_*]
set_input_delay {*}$outside -min $in_min   [get_ports wr_*]

# Scan from the top's port buffers or its flops
set_input_delay {*}$outside -max $in_top      [get_ports scan_in*]
set_input_delay {*}$outside -min $in_scan_min [get_ports scan_in*]

# Scan enable, in shift and where the flow leaves it free
if {$scan_en_free || $mode eq "shift"} {
    set_input_delay {*}$outside -max $in_top [get_ports scan_en]
    set_input_delay {*}$outside -min 0       [get_ports scan_en]
}

# Key to the next partition
set_output_delay {*}$outside -max $out_key     [get_ports {kout_valid kout_key*}]
set_output_delay {*}$outside -min $out_key_min [get_ports {kout_valid kout_key*}]

# Hits to the merge, and scan out
set_output_delay {*}$outside -max $out_top  [get_ports hit_*]
set_output_delay {*}$outside -min $out_min  [get_ports hit_*]
set_output_delay {*}$outside -max $out_scan [get_ports scan_out*]
set_output_delay {*}$outside -min $out_min  [get_ports scan_out*]