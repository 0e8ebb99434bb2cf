# ------------------------------------------------------------------------
# pcl_part.toml  Sign-off of the partition at the specification's 1.19 GHz
# ------------------------------------------------------------------------

include = ["signoff/pcl_part.limits.toml", "signoff/pcl_part.impl.toml"]
design  = "designs/pcl_part.json"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

# The flow leaves scan_en free in func; sign-off holds it low there
[[mode]]
name = "func"
sdc  = ["constraints/pcl_part.sdc"]
vars = { SCAN_EN = "0", CLK_PERIOD_PS = "840" }

[[mode]]
name = "shift"
sdc  = ["constraints/pcl_part.sdc"]
