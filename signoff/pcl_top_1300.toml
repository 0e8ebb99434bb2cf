# ------------------------------------------------------------------------
# pcl_top_1300.toml  Sign-off of the top level at the 1.30 GHz grade
# ------------------------------------------------------------------------

include = ["signoff/pcl_top_1300.limits.toml", "signoff/pcl_top.impl.toml"]
design  = "designs/pcl_top_1300.json"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

# The flow leaves scan_en free in func; sign-off holds it low there
[[mode]]
name = "func"
sdc  = ["constraints/pcl_top.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/pcl_top.sdc"]
