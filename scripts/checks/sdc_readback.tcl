# ------------------------------------------------------------------------
# sdc_readback.tcl  Written constraints timed against the project's
# ------------------------------------------------------------------------

# A run reads the project's constraints (ROLE project) or a written
# file (ROLE written) and puts its figures in FIGURES. The written one is
# then judged against the project's figures in REFERENCE, with one PASS or
# FAIL line for each rule. Anything missing fails the check.
set run [lmap name {LEVEL MODE CORNER ROLE} {expr {[info exists ::env($name)] ? $::env($name) : "?"}}]
proc fail {what} {
  puts "FAIL sdc readback $::run: $what"
  exit 1
}

foreach name {LEVEL MODE CORNER ROLE DESIGN NETLIST SPEF LIBS SDC FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$::env(ROLE) ni {project written}} {
  fail "ROLE must be project or written"
}
if {$::env(ROLE) eq "written" && (![info exists ::env(REFERENCE)] || ![file readable $::env(REFERENCE)])} {
  fail "no figures of the project's constraints to compare with"
}
foreach file [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file delete $::env(FIGURES)

# ------------------------------------------------------------------------
# Routed netlist at one corner
# ------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# The project's constraints are read as its routed reports read them. The
# written file gets nothing beside it, since it must hold the tree's state.
if {$::env(ROLE) eq "project"} {
  set ::clock_tree_built 1
}
if {[catch {with_output_to_variable messages { read_sdc $::env(SDC) }} error]} {
  fail "read_sdc stopped: [lindex [split $error \n] 0]"
}
puts -nonewline $messages
if {$::env(ROLE) eq "project"} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------

with_output_to_variable unchecked { check_setup -verbose }
set figures [dict create \
  setup_worst [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  hold_worst  [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  setup_tns   [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_tns    [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
  check_lines [llength [regexp -all -inline -line {^.+$} $unchecked]] \
  warnings    [llength [regexp -all -inline -line {^Warning.*$} $messages]]]

set output [open $::env(FIGURES) w]
dict for {name value} $figures {
  puts $output [format "%-12s %s" $name $value]
}
close $output
puts -nonewline $unchecked

if {$::env(ROLE) eq "project"} {
  puts "sdc readback $::run: setup [dict get $figures setup_worst] ps, hold [dict get $figures hold_worst] ps"
  exit 0
}

# ------------------------------------------------------------------------
# Judgement of the written file
# ------------------------------------------------------------------------

set input [open $::env(REFERENCE) r]
set reference [dict create]
foreach line [split [read $input] \n] {
  if {[llength $line] == 2} {
    dict set reference {*}$line
  }
}
close $input

set failed 0
proc verdict {passed text} {
  if {!$passed} {
    incr ::failed
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] sdc readback $::run: $text"
}

# Setup is judged at the slow corner and hold at the fast one. The other
# figure is only shown, because the file names the register nearest the
# slow corner's mean arrival and the project's constraints pick the one
# nearest the fast corner's mean there.
set judged [expr {$::env(CORNER) eq "slow" ? "setup_worst" : "hold_worst"}]
foreach name {setup_worst hold_worst} {
  if {![dict exists $reference $name] || ![string is double -strict [dict get $reference $name]]} {
    verdict 0 "$name of the project's constraints is missing"
    continue
  }
  set written [dict get $figures $name]
  set project [dict get $reference $name]
  set text [format "%-11s %9.2f ps, project's %9.2f ps" $name $written $project]
  if {$name eq $judged} {
    verdict [expr {abs($written - $project) <= 0.1}] $text
  } else {
    puts "note sdc readback $::run: $text"
  }
}

verdict [expr {[dict get $figures check_lines] == 0}] \
  "check_setup [expr {[dict get $figures check_lines] ? "reports [dict get $figures check_lines] lines" : "is clean"}]"

set input [open $::env(SDC) r]
set text [read $input]
close $input
set scripted [regexp -all -inline -line {^\s*(?:source|proc|set|if|foreach|for|while|expr|package|namespace)\s.*$|^.*::env.*$} $text]
verdict [expr {[llength $scripted] == 0}] \
  "[llength $scripted] lines of Tcl beyond SDC commands[expr {[llength $scripted] ? ", first: [lindex $scripted 0]" : ""}]"

set found [regexp -all -inline -line {^Warning.*$} $messages]
verdict [expr {[llength $found] == 0}] \
  "[llength $found] warnings while reading[expr {[llength $found] ? ", first: [lindex $found 0]" : ""}]"

exit [expr {$failed > 0}]
