# ------------------------------------------------------------------------
# synth.tcl  Synthesis of one level with gatesyn
# ------------------------------------------------------------------------

# Arguments
set top      ""
set netlist  ""
set stages   ""
set sdc      ""
set sdc_dir  ""
set include  ""
set threads  8
set libs     {}
set resets   {}
set keeps    {}
set boxes    {}
set dont_use {}
set sources  {}

for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -top      { set top      [lindex $argv [incr i]] }
    -out      { set netlist  [lindex $argv [incr i]] }
    -stages   { set stages   [lindex $argv [incr i]] }
    -sdc      { set sdc      [lindex $argv [incr i]] }
    -sdc_dir  { set sdc_dir  [lindex $argv [incr i]] }
    -include  { set include  [lindex $argv [incr i]] }
    -threads  { set threads  [lindex $argv [incr i]] }
    -lib      { lappend libs     [lindex $argv [incr i]] }
    -reset    { lappend resets   [lindex $argv [incr i]] }
    -keep     { lappend keeps    [lindex $argv [incr i]] }
    -blackbox { lappend boxes    [lindex $argv [incr i]] }
    -dont_use { lappend dont_use [lindex $argv [incr i]] }
    default   { lappend sources $word }
  }
}
foreach name {top netlist sdc} {
  if {[set $name] eq ""} {
    error "synth.tcl: -[string map {netlist out} $name] is required"
  }
}

# Libraries
# The first library sets the units, so the kit's cells come first and the
# macros last.
set_thread_count $threads
foreach lib $libs {
  read_liberty $lib
}
set_dont_use $dont_use

# Register rules
# Registers keep their RTL names and polarity so that equivalence and the
# sign-off RTL check can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[llength $resets] > 0} {
  set_reset_inputs $resets
}

# Modules whose logic stays apart
# Their cells keep the module's path in the flat netlist, so that the
# floorplan can place each one by its instance name.
if {[llength $keeps] > 0} {
  set_keep_hierarchy -in_place {*}$keeps
}

# Design
set read_options [list -top $top]
if {$include ne ""} {
  lappend read_options -include $include
}
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
if {$sdc_dir ne ""} {
  read_sdc -read_dir $sdc_dir $sdc
} else {
  read_sdc $sdc
}

# Build
if {$stages ne ""} {
  file mkdir $stages
  synthesize -stages $stages
} else {
  synthesize
}

# Reports
report_results
report_cell_usage -flat

write_netlist -flat -paths $netlist
