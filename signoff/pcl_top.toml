# ------------------------------------------------------------------------
# pcl_top.toml  Sign-off of the top level at the specification's 1.19 GHz
# ------------------------------------------------------------------------

include = ["signoff/pcl_top.limits.toml", "signoff/pcl_top.impl.toml"]
design  = "designs/pcl_top.json"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

# The flow leaves scan_en free in func; sign-off holds it low there
[[mode]]
name = "func"
sdc  = ["constraints/pcl_top.sdc"]
vars = { SCAN_EN = "0", CLK_PERIOD_PS = "840" }

[[mode]]
name = "shift"
sdc  = ["constraints/pcl_top.sdc"]
