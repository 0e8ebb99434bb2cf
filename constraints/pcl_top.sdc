# ------------------------------------------------------------------------
# pcl_top.sdc  Top-level timing constraints, modes func and shift
# ------------------------------------------------------------------------

# Units are ps and fF. Sign-off names the mode in SIGNOFF_MODE; a flow may
# set the Tcl variable mode before reading this file. The default is func.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode func
}
if {$mode ni {func shift}} {
    error "pcl_top.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------
# Clocks clk and hclk
# ------------------------------------------------------------------------

# The core clock's period in func: 769 ps for the 1.30 GHz grade, which
# the layout is built for. Sign-off against the specification's 1.19 GHz
# reads the same layout with CLK_PERIOD_PS = 840.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_func $::env(CLK_PERIOD_PS)
} else {
    set clk_func 769
}
set clk_period  [expr {$mode eq "shift" ? 10000 : $clk_func}]
set hclk_period [expr {$mode eq "shift" ? 10000 : 2000}]

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold   8 [get_clocks {clk hclk}]

# ------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit gives the group-select and action SRAMs one timing view for every
# corner, so their arcs carry the 10% derate of a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {rst_n hresetn scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {key_valid key_data* key_tag* res_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {hsel hready hwrite haddr* htrans* hsize* hburst* hprot* hwdata*}]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# Delays outside the block, against the mean clock arrival at the
# registers. Shift gives every port a fifth of its clock's period.
set key_in      [expr {$mode eq "shift" ? 0.2 * $clk_period  : 340}]
set result_out  [expr {$mode eq "shift" ? 0.2 * $clk_period  : 420}]
set ahb_in      [expr {$mode eq "shift" ? 0.2 * $hclk_period : 900}]
set ahb_out     [expr {$mode eq "shift" ? 0.2 * $hclk_period : 900}]
set scan_clk    [expr {0.2 * $clk_period}]
set scan_hclk   [expr {0.2 * $hclk_period}]

# Scan bits 0 to 9 are clk chains (8 in the partitions), bit 10 the hclk chain
set clk_chains  {0 1 2 3 4 5 6 7 8 9}
set scan_in_clk   [get_ports [lmap bit $clk_chains {format {scan_in[%d]} $bit}]]
set scan_out_clk  [get_ports [lmap bit $clk_chains {format {scan_out[%d]} $bit}]]

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# Key link, from the header parser
set_input_delay  {*}$outside -max $key_in [get_ports {key_valid key_data* key_tag*}]
set_input_delay  {*}$outside -min 0       [get_ports {key_valid key_data* key_tag*}]
set_output_delay {*}$outside -max $result_out [get_ports key_ready]
set_output_delay {*}$outside -min 0           [get_ports key_ready]

# Result link, to the policer
set_input_delay  {*}$outside -max $key_in [get_ports res_ready]
set_input_delay  {*}$outside -min 0       [get_ports res_ready]
set_output_delay {*}$outside -max $result_out [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0           [get_ports {res_valid res_data*}]

# AHB-Lite
set_input_delay  {*}$ahb_outside -max $ahb_in  [get_ports {hsel hready hwrite haddr* htrans* hsize* hburst* hprot* hwdata*}]
set_input_delay  {*}$ahb_outside -min 0        [get_ports {hsel hready hwrite haddr* htrans* hsize* hburst* hprot* hwdata*}]
set_output_delay {*}$ahb_outside -max $ahb_out [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$ahb_outside -min 0        [get_ports {hreadyout hresp hrdata*}]

# Scan enable, where the flow leaves it free. It also reaches hclk
# registers, which the crossing bounds below cover.
if {$scan_en_free} {
    set_input_delay {*}$outside -max $scan_clk [get_ports scan_en]
    set_input_delay {*}$outside -min 0         [get_ports scan_en]
}

# Scan enable in shift, against each clock for the registers of that clock
if {$mode eq "shift"} {
    set_input_delay {*}$outside     -max $scan_clk  [get_ports scan_en]
    set_input_delay {*}$outside     -min 0          [get_ports scan_en]
    set_input_delay {*}$ahb_outside -max $scan_hclk [get_ports scan_en] -add_delay
    set_input_delay {*}$ahb_outside -min 0          [get_ports scan_en] -add_delay
    # The tester drives scan_en on the one shift clock, so the delay on
    # each clock sets the hold check of that clock's registers alone. Into
    # the other clock it is a crossing, bounded by the shift period.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
    # The hclk delay times hold at the hclk registers (see above)
    set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
    # As above, for the hclk delay into clk registers
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
    # The clk delay times hold at the clk registers (see above)
    set_false_path -hold -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# Scan chains
set_input_delay  {*}$outside     -max $scan_clk  $scan_in_clk
set_input_delay  {*}$outside     -min 0          $scan_in_clk
set_output_delay {*}$outside     -max $scan_clk  $scan_out_clk
set_output_delay {*}$outside     -min 0          $scan_out_clk
set_input_delay  {*}$ahb_outside -max $scan_hclk [get_ports {scan_in[10]}]
set_input_delay  {*}$ahb_outside -min 0          [get_ports {scan_in[10]}]
set_output_delay {*}$ahb_outside -max $scan_hclk [get_ports {scan_out[10]}]
set_output_delay {*}$ahb_outside -min 0          [get_ports {scan_out[10]}]

# ------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------

# Each reset pin also gets an input delay of 0 on its own clock, so that
# the timer counts its synchronizers as constrained endpoints; the bounds
# below are what holds them.
set_input_delay {*}$ahb_outside 0 [get_ports {rst_n hresetn}]

# rst_n is asynchronous and reaches only its two-flop synchronizer in hclk,
# whose output the clk side synchronizes again (a crossing below). The wire
# to its first stage is bounded by one clk period; hold is not checked
# because the synchronizer resolves either outcome.
set_max_delay $clk_func -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous into synchronizers (see the bound above)
set_false_path -hold -from [get_ports rst_n]

# hresetn is asynchronous and reaches only its two-flop synchronizer,
# bounded the same way as rst_n.
set_max_delay $clk_func -ignore_clock_latency -from [get_ports hresetn]
# hresetn is asynchronous into a synchronizer (see the bound above)
set_false_path -hold -from [get_ports hresetn]

# ------------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------------

# hclk to clk: the commit request and the synchronized core reset into
# their two-flop synchronizers, and the staging words and target into the
# write register, whose clock gate opens only on the synchronized request
# while the staging register is held. The data path is bounded by one clk
# period, clock latency aside.
set_max_delay $clk_func -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Asynchronous clocks, so hold across the crossing has no meaning (see above)
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# clk to hclk: the commit acknowledge and the clk side's reset into their
# two-flop synchronizers, bounded the same way.
set_max_delay $clk_func -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Asynchronous clocks, so hold across the crossing has no meaning (see above)
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
