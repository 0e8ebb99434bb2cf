# ------------------------------------------------------------------------
# pcl_top.toml  Sign-off configuration of the top level
# ------------------------------------------------------------------------

include = "signoff/pcl_top.limits.toml"
design  = "designs/pcl_top.json"

[files]
synth = "build/pcl_top/synth.v"
def   = "build/pcl_top/final.def"
gds   = "build/pcl_top/final.gds"

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

# Kit SRAMs, each with the project's model (a write replaces the word)
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Hardened partition, four copies; its RTL is among the design's files
[[macro]]
name = "pcl_part"
lef  = "build/pcl_part/pcl_part.lef"
gds  = "build/pcl_part/final.gds"
lib  = { slow = "build/pcl_part/pcl_part_slow.lib", typical = "build/pcl_part/pcl_part_typical.lib", fast = "build/pcl_part/pcl_part_fast.lib" }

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

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------

# Core reset pin, into the clk reset synchronizer and the hclk flag
# synchronizer that reports CORE_RESET
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin; both edges pass a two-flop synchronizer in each domain that reads it"

# AHB reset pin
[[crossing]]
scheme = "reset"
from   = ["hresetn"]
modes  = ["func"]
reason = "asynchronous reset pin; both edges pass a two-flop synchronizer"

# Commit request, hclk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.commit_req"]
reason = "four-phase request, held high until the synchronized acknowledge is seen"

# Commit acknowledge, clk to hclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_commit_ctrl.commit_ack"]
reason = "four-phase acknowledge, held high until the token has passed and the request is low"

# Staging words and target into the clk-side write register
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.stage*"]
reason = "held while the request is high; the write register's clock gate opens only on the synchronized request"

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]", "haddr[0]", "haddr[1]"]
reason = "AHB-Lite signals that the register block does not need: every access is a single word, protection is not checked, and SEQ is treated as NONSEQ"

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# SRAM figures are the locked ones. Each partition draws the power of its
# own sign-off run (137.9 mW: its 18 SRAMs at 4 mW each plus the SRAMs'
# Liberty power, logic and clock) at its M6 supply pins.
# Feed points stand for the bump array, 100 um apart for each rail, in a
# checkerboard. They sit on the centres of the top grid's M9 straps
# (VDD at x = 7.2 + 20 k, VSS at x = 4.0 + 20 k) and move with them.
[power]
mode = "func"
sources.VDD = [
    ["M9",  47.2,  17.3], ["M9", 147.2,  17.3], ["M9", 247.2,  17.3], ["M9", 347.2,  17.3], ["M9", 447.2,  17.3], ["M9", 547.2,  17.3],
    ["M9",  47.2, 117.3], ["M9", 147.2, 117.3], ["M9", 247.2, 117.3], ["M9", 347.2, 117.3], ["M9", 447.2, 117.3], ["M9", 547.2, 117.3],
    ["M9",  47.2, 217.3], ["M9", 147.2, 217.3], ["M9", 247.2, 217.3], ["M9", 347.2, 217.3], ["M9", 447.2, 217.3], ["M9", 547.2, 217.3],
    ["M9",  47.2, 317.3], ["M9", 147.2, 317.3], ["M9", 247.2, 317.3], ["M9", 347.2, 317.3], ["M9", 447.2, 317.3], ["M9", 547.2, 317.3],
    ["M9",  47.2, 417.3], ["M9", 147.2, 417.3], ["M9", 247.2, 417.3], ["M9", 347.2, 417.3], ["M9", 447.2, 417.3], ["M9", 547.2, 417.3],
    ["M9",  47.2, 517.3], ["M9", 147.2, 517.3], ["M9", 247.2, 517.3], ["M9", 347.2, 517.3], ["M9", 447.2, 517.3], ["M9", 547.2, 517.3],
]
sources.VSS = [
    ["M9", 104.0,  67.3], ["M9", 204.0,  67.3], ["M9", 304.0,  67.3], ["M9", 404.0,  67.3], ["M9", 504.0,  67.3],
    ["M9", 104.0, 167.3], ["M9", 204.0, 167.3], ["M9", 304.0, 167.3], ["M9", 404.0, 167.3], ["M9", 504.0, 167.3],
    ["M9", 104.0, 267.3], ["M9", 204.0, 267.3], ["M9", 304.0, 267.3], ["M9", 404.0, 267.3], ["M9", 504.0, 267.3],
    ["M9", 104.0, 367.3], ["M9", 204.0, 367.3], ["M9", 304.0, 367.3], ["M9", 404.0, 367.3], ["M9", 504.0, 367.3],
    ["M9", 104.0, 467.3], ["M9", 204.0, 467.3], ["M9", 304.0, 467.3], ["M9", 404.0, 467.3], ["M9", 504.0, 467.3],
]
