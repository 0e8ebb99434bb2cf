# ------------------------------------------------------------------------
# pcl_top.toml  Sign-off of the top level at the specification's 1.19 GHz
# ------------------------------------------------------------------------

include = ["signoff/pcl_top.limits.toml", "signoff/pcl_top.impl.toml"]
design  = "designs/pcl_top.json"

# ------------------------------------------------------------------------
# Hardened partition
# ------------------------------------------------------------------------

# Four copies; its RTL is among the design's files. Levels and power read
# the partition's run of the same grade, whose power is that of the same
# period.
[[macro]]
name   = "pcl_part"
lef    = "build/pcl_part/pcl_part.lef"
gds    = "build/pcl_part/final.gds"
lib    = { slow = "build/pcl_part/pcl_part_slow.lib", typical = "build/pcl_part/pcl_part_typical.lib", fast = "build/pcl_part/pcl_part_fast.lib" }
report = "build/signoff/pcl_part/report.json"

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
