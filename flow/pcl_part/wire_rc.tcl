# ------------------------------------------------------------------------
# wire_rc.tcl  Wire resistance and capacitance for estimates
# ------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at about 51 ohm/um, near M2, while the
# tree runs on M4 to M6. Clock wires that are estimated from these values
# take M5's.
set_wire_rc -clock -layer M5
