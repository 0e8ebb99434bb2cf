# ------------------------------------------------------------------------
# pre_cts.tcl  Clock gates split, then the H-tree and its trees
# ------------------------------------------------------------------------

source $::env(TOP_SCRIPTS)/clock_gates.tcl
split_clock_gates $::env(CLOCK_GATE_LIMIT)

source $::env(TOP_SCRIPTS)/htree.tcl
