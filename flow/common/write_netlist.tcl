# ------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a saved layout without physical cells
# ------------------------------------------------------------------------

read_db $::env(ODB)

# Taps, end caps and fill carry no logic, and equivalence has no model of them
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(VERILOG)
