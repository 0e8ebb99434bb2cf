# ------------------------------------------------------------------------
# ci_checks.tcl  Constraints, macros and supplies of a placed layout
# ------------------------------------------------------------------------

set failures 0
proc report {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# Every object query of the SDC is recorded pattern by pattern, so that a
# name that matches nothing is caught whatever the tool prints about it.
set empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc checked_query {command args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set result [::ci_$command {*}$args]
  if {"-of_objects" in $options || [llength $patterns] == 0} {
    if {[llength $result] == 0} {
      lappend ::empty_queries "$command $args"
    }
  } else {
    foreach pattern $patterns {
      if {[llength [::ci_$command {*}$options -quiet $pattern]] == 0} {
        lappend ::empty_queries "$command $pattern"
      }
    }
  }
  return $result
}
foreach command $queries {
  rename $command ::ci_$command
  interp alias {} $command {} checked_query $command
}
read_sdc $::env(SDC)
foreach command $queries {
  interp alias {} $command {}
  rename ::ci_$command $command
}
report [expr {[llength $empty_queries] == 0}] "constraints match" \
  [expr {[llength $empty_queries] ? "[llength $empty_queries] queries match nothing, first: [lindex $empty_queries 0]" : "every query matches"}]

with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -no_clock -verbose}
set lines [lsearch -all -inline -regexp [split $unconstrained \n] {\S}]
report [expr {[llength $lines] == 0}] "constrained endpoints" \
  [expr {[llength $lines] ? [join [lrange $lines 0 3] " | "] : "no unconstrained endpoint or unclocked register"}]

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set misses {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend misses "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend misses "[$inst getName] overlaps [$other getName]"
    }
  }
}
report [expr {[llength $macros] > 0 && [llength $misses] == 0}] "macro placement" \
  [expr {[llength $misses] ? [join [lrange $misses 0 3] "; "] : "[llength $macros] macros fixed inside the core, none overlapping"}]

# ------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------

set misses {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {[llength $misses] == 0}] "supply pins" \
  [expr {[llength $misses] ? "[llength $misses] unconnected, first [lindex $misses 0]" : "every supply pin on its net"}]

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  report $ok "grid $net" [expr {$ok ? "connected" : $message}]
}

puts [expr {$failures ? "ci checks: $failures failed" : "ci checks: all passed"}]
exit [expr {$failures ? 1 : 0}]
