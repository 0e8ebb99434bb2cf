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
# Each bump pad (16 um) feeds its rail where an M9 strap of the rail
# crosses an M8 strap of the same rail under the pad. Bumps of each rail
# stand on a 100 um square pitch, VSS 50 um east of VDD.
[power]
mode = "func"
# Feed points, written by scripts/bump_sources.py: begin
sources.VDD = [
    ["M9",    4.5,   10.5], ["M9",   10.5,   10.5], ["M9",    4.5,   16.5], ["M9",   10.5,   16.5], ["M9",    4.5,   22.5], ["M9",   10.5,   22.5],
    ["M9",  100.5,   10.5], ["M9",  106.5,   10.5], ["M9",  112.5,   10.5], ["M9",  100.5,   16.5], ["M9",  106.5,   16.5], ["M9",  112.5,   16.5],
    ["M9",  100.5,   22.5], ["M9",  106.5,   22.5], ["M9",  112.5,   22.5], ["M9",  202.5,   10.5], ["M9",  208.5,   10.5], ["M9",  202.5,   16.5],
    ["M9",  208.5,   16.5], ["M9",  202.5,   22.5], ["M9",  208.5,   22.5], ["M9",  298.5,   10.5], ["M9",  304.5,   10.5], ["M9",  310.5,   10.5],
    ["M9",  298.5,   16.5], ["M9",  304.5,   16.5], ["M9",  310.5,   16.5], ["M9",  298.5,   22.5], ["M9",  304.5,   22.5], ["M9",  310.5,   22.5],
    ["M9",  400.5,   10.5], ["M9",  406.5,   10.5], ["M9",  412.5,   10.5], ["M9",  400.5,   16.5], ["M9",  406.5,   16.5], ["M9",  412.5,   16.5],
    ["M9",  400.5,   22.5], ["M9",  406.5,   22.5], ["M9",  412.5,   22.5], ["M9",  502.5,   10.5], ["M9",  508.5,   10.5], ["M9",  502.5,   16.5],
    ["M9",  508.5,   16.5], ["M9",  502.5,   22.5], ["M9",  508.5,   22.5], ["M9",    4.5,  112.5], ["M9",   10.5,  112.5], ["M9",    4.5,  118.5],
    ["M9",   10.5,  118.5], ["M9",    4.5,  124.5], ["M9",   10.5,  124.5], ["M9",  100.5,  112.5], ["M9",  106.5,  112.5], ["M9",  112.5,  112.5],
    ["M9",  100.5,  118.5], ["M9",  106.5,  118.5], ["M9",  112.5,  118.5], ["M9",  100.5,  124.5], ["M9",  106.5,  124.5], ["M9",  112.5,  124.5],
    ["M9",  202.5,  112.5], ["M9",  208.5,  112.5], ["M9",  202.5,  118.5], ["M9",  208.5,  118.5], ["M9",  202.5,  124.5], ["M9",  208.5,  124.5],
    ["M9",  298.5,  112.5], ["M9",  304.5,  112.5], ["M9",  310.5,  112.5], ["M9",  298.5,  118.5], ["M9",  304.5,  118.5], ["M9",  310.5,  118.5],
    ["M9",  298.5,  124.5], ["M9",  304.5,  124.5], ["M9",  310.5,  124.5], ["M9",  400.5,  112.5], ["M9",  406.5,  112.5], ["M9",  412.5,  112.5],
    ["M9",  400.5,  118.5], ["M9",  406.5,  118.5], ["M9",  412.5,  118.5], ["M9",  400.5,  124.5], ["M9",  406.5,  124.5], ["M9",  412.5,  124.5],
    ["M9",  502.5,  112.5], ["M9",  508.5,  112.5], ["M9",  502.5,  118.5], ["M9",  508.5,  118.5], ["M9",  502.5,  124.5], ["M9",  508.5,  124.5],
    ["M9",    4.5,  214.5], ["M9",   10.5,  214.5], ["M9",    4.5,  220.5], ["M9",   10.5,  220.5], ["M9",  100.5,  214.5], ["M9",  106.5,  214.5],
    ["M9",  112.5,  214.5], ["M9",  100.5,  220.5], ["M9",  106.5,  220.5], ["M9",  112.5,  220.5], ["M9",  202.5,  214.5], ["M9",  208.5,  214.5],
    ["M9",  202.5,  220.5], ["M9",  208.5,  220.5], ["M9",  298.5,  214.5], ["M9",  304.5,  214.5], ["M9",  310.5,  214.5], ["M9",  298.5,  220.5],
    ["M9",  304.5,  220.5], ["M9",  310.5,  220.5], ["M9",  400.5,  214.5], ["M9",  406.5,  214.5], ["M9",  412.5,  214.5], ["M9",  400.5,  220.5],
    ["M9",  406.5,  220.5], ["M9",  412.5,  220.5], ["M9",  502.5,  214.5], ["M9",  508.5,  214.5], ["M9",  502.5,  220.5], ["M9",  508.5,  220.5],
    ["M9",    4.5,  310.5], ["M9",   10.5,  310.5], ["M9",    4.5,  316.5], ["M9",   10.5,  316.5], ["M9",    4.5,  322.5], ["M9",   10.5,  322.5],
    ["M9",  100.5,  310.5], ["M9",  106.5,  310.5], ["M9",  112.5,  310.5], ["M9",  100.5,  316.5], ["M9",  106.5,  316.5], ["M9",  112.5,  316.5],
    ["M9",  100.5,  322.5], ["M9",  106.5,  322.5], ["M9",  112.5,  322.5], ["M9",  202.5,  310.5], ["M9",  208.5,  310.5], ["M9",  202.5,  316.5],
    ["M9",  208.5,  316.5], ["M9",  202.5,  322.5], ["M9",  208.5,  322.5], ["M9",  298.5,  310.5], ["M9",  304.5,  310.5], ["M9",  310.5,  310.5],
    ["M9",  298.5,  316.5], ["M9",  304.5,  316.5], ["M9",  310.5,  316.5], ["M9",  298.5,  322.5], ["M9",  304.5,  322.5], ["M9",  310.5,  322.5],
    ["M9",  400.5,  310.5], ["M9",  406.5,  310.5], ["M9",  412.5,  310.5], ["M9",  400.5,  316.5], ["M9",  406.5,  316.5], ["M9",  412.5,  316.5],
    ["M9",  400.5,  322.5], ["M9",  406.5,  322.5], ["M9",  412.5,  322.5], ["M9",  502.5,  310.5], ["M9",  508.5,  310.5], ["M9",  502.5,  316.5],
    ["M9",  508.5,  316.5], ["M9",  502.5,  322.5], ["M9",  508.5,  322.5], ["M9",    4.5,  412.5], ["M9",   10.5,  412.5], ["M9",    4.5,  418.5],
    ["M9",   10.5,  418.5], ["M9",    4.5,  424.5], ["M9",   10.5,  424.5], ["M9",  100.5,  412.5], ["M9",  106.5,  412.5], ["M9",  112.5,  412.5],
    ["M9",  100.5,  418.5], ["M9",  106.5,  418.5], ["M9",  112.5,  418.5], ["M9",  100.5,  424.5], ["M9",  106.5,  424.5], ["M9",  112.5,  424.5],
    ["M9",  202.5,  412.5], ["M9",  208.5,  412.5], ["M9",  202.5,  418.5], ["M9",  208.5,  418.5], ["M9",  202.5,  424.5], ["M9",  208.5,  424.5],
    ["M9",  298.5,  412.5], ["M9",  304.5,  412.5], ["M9",  310.5,  412.5], ["M9",  298.5,  418.5], ["M9",  304.5,  418.5], ["M9",  310.5,  418.5],
    ["M9",  298.5,  424.5], ["M9",  304.5,  424.5], ["M9",  310.5,  424.5], ["M9",  400.5,  412.5], ["M9",  406.5,  412.5], ["M9",  412.5,  412.5],
    ["M9",  400.5,  418.5], ["M9",  406.5,  418.5], ["M9",  412.5,  418.5], ["M9",  400.5,  424.5], ["M9",  406.5,  424.5], ["M9",  412.5,  424.5],
    ["M9",  502.5,  412.5], ["M9",  508.5,  412.5], ["M9",  502.5,  418.5], ["M9",  508.5,  418.5], ["M9",  502.5,  424.5], ["M9",  508.5,  424.5],
    ["M9",    4.5,  514.5], ["M9",   10.5,  514.5], ["M9",    4.5,  520.5], ["M9",   10.5,  520.5], ["M9",  100.5,  514.5], ["M9",  106.5,  514.5],
    ["M9",  112.5,  514.5], ["M9",  100.5,  520.5], ["M9",  106.5,  520.5], ["M9",  112.5,  520.5], ["M9",  202.5,  514.5], ["M9",  208.5,  514.5],
    ["M9",  202.5,  520.5], ["M9",  208.5,  520.5], ["M9",  298.5,  514.5], ["M9",  304.5,  514.5], ["M9",  310.5,  514.5], ["M9",  298.5,  520.5],
    ["M9",  304.5,  520.5], ["M9",  310.5,  520.5], ["M9",  400.5,  514.5], ["M9",  406.5,  514.5], ["M9",  412.5,  514.5], ["M9",  400.5,  520.5],
    ["M9",  406.5,  520.5], ["M9",  412.5,  520.5], ["M9",  502.5,  514.5], ["M9",  508.5,  514.5], ["M9",  502.5,  520.5], ["M9",  508.5,  520.5],
]
sources.VSS = [
    ["M9",   49.5,   13.5], ["M9",   55.5,   13.5], ["M9",   61.5,   13.5], ["M9",   49.5,   19.5], ["M9",   55.5,   19.5], ["M9",   61.5,   19.5],
    ["M9",  151.5,   13.5], ["M9",  157.5,   13.5], ["M9",  163.5,   13.5], ["M9",  151.5,   19.5], ["M9",  157.5,   19.5], ["M9",  163.5,   19.5],
    ["M9",  253.5,   13.5], ["M9",  259.5,   13.5], ["M9",  253.5,   19.5], ["M9",  259.5,   19.5], ["M9",  349.5,   13.5], ["M9",  355.5,   13.5],
    ["M9",  361.5,   13.5], ["M9",  349.5,   19.5], ["M9",  355.5,   19.5], ["M9",  361.5,   19.5], ["M9",  451.5,   13.5], ["M9",  457.5,   13.5],
    ["M9",  463.5,   13.5], ["M9",  451.5,   19.5], ["M9",  457.5,   19.5], ["M9",  463.5,   19.5], ["M9",  553.5,   13.5], ["M9",  559.5,   13.5],
    ["M9",  553.5,   19.5], ["M9",  559.5,   19.5], ["M9",   49.5,  109.5], ["M9",   55.5,  109.5], ["M9",   61.5,  109.5], ["M9",   49.5,  115.5],
    ["M9",   55.5,  115.5], ["M9",   61.5,  115.5], ["M9",   49.5,  121.5], ["M9",   55.5,  121.5], ["M9",   61.5,  121.5], ["M9",  151.5,  109.5],
    ["M9",  157.5,  109.5], ["M9",  163.5,  109.5], ["M9",  151.5,  115.5], ["M9",  157.5,  115.5], ["M9",  163.5,  115.5], ["M9",  151.5,  121.5],
    ["M9",  157.5,  121.5], ["M9",  163.5,  121.5], ["M9",  253.5,  109.5], ["M9",  259.5,  109.5], ["M9",  253.5,  115.5], ["M9",  259.5,  115.5],
    ["M9",  253.5,  121.5], ["M9",  259.5,  121.5], ["M9",  349.5,  109.5], ["M9",  355.5,  109.5], ["M9",  361.5,  109.5], ["M9",  349.5,  115.5],
    ["M9",  355.5,  115.5], ["M9",  361.5,  115.5], ["M9",  349.5,  121.5], ["M9",  355.5,  121.5], ["M9",  361.5,  121.5], ["M9",  451.5,  109.5],
    ["M9",  457.5,  109.5], ["M9",  463.5,  109.5], ["M9",  451.5,  115.5], ["M9",  457.5,  115.5], ["M9",  463.5,  115.5], ["M9",  451.5,  121.5],
    ["M9",  457.5,  121.5], ["M9",  463.5,  121.5], ["M9",  553.5,  109.5], ["M9",  559.5,  109.5], ["M9",  553.5,  115.5], ["M9",  559.5,  115.5],
    ["M9",  553.5,  121.5], ["M9",  559.5,  121.5], ["M9",   49.5,  211.5], ["M9",   55.5,  211.5], ["M9",   61.5,  211.5], ["M9",   49.5,  217.5],
    ["M9",   55.5,  217.5], ["M9",   61.5,  217.5], ["M9",   49.5,  223.5], ["M9",   55.5,  223.5], ["M9",   61.5,  223.5], ["M9",  151.5,  211.5],
    ["M9",  157.5,  211.5], ["M9",  163.5,  211.5], ["M9",  151.5,  217.5], ["M9",  157.5,  217.5], ["M9",  163.5,  217.5], ["M9",  151.5,  223.5],
    ["M9",  157.5,  223.5], ["M9",  163.5,  223.5], ["M9",  253.5,  211.5], ["M9",  259.5,  211.5], ["M9",  253.5,  217.5], ["M9",  259.5,  217.5],
    ["M9",  253.5,  223.5], ["M9",  259.5,  223.5], ["M9",  349.5,  211.5], ["M9",  355.5,  211.5], ["M9",  361.5,  211.5], ["M9",  349.5,  217.5],
    ["M9",  355.5,  217.5], ["M9",  361.5,  217.5], ["M9",  349.5,  223.5], ["M9",  355.5,  223.5], ["M9",  361.5,  223.5], ["M9",  451.5,  211.5],
    ["M9",  457.5,  211.5], ["M9",  463.5,  211.5], ["M9",  451.5,  217.5], ["M9",  457.5,  217.5], ["M9",  463.5,  217.5], ["M9",  451.5,  223.5],
    ["M9",  457.5,  223.5], ["M9",  463.5,  223.5], ["M9",  553.5,  211.5], ["M9",  559.5,  211.5], ["M9",  553.5,  217.5], ["M9",  559.5,  217.5],
    ["M9",  553.5,  223.5], ["M9",  559.5,  223.5], ["M9",   49.5,  313.5], ["M9",   55.5,  313.5], ["M9",   61.5,  313.5], ["M9",   49.5,  319.5],
    ["M9",   55.5,  319.5], ["M9",   61.5,  319.5], ["M9",  151.5,  313.5], ["M9",  157.5,  313.5], ["M9",  163.5,  313.5], ["M9",  151.5,  319.5],
    ["M9",  157.5,  319.5], ["M9",  163.5,  319.5], ["M9",  253.5,  313.5], ["M9",  259.5,  313.5], ["M9",  253.5,  319.5], ["M9",  259.5,  319.5],
    ["M9",  349.5,  313.5], ["M9",  355.5,  313.5], ["M9",  361.5,  313.5], ["M9",  349.5,  319.5], ["M9",  355.5,  319.5], ["M9",  361.5,  319.5],
    ["M9",  451.5,  313.5], ["M9",  457.5,  313.5], ["M9",  463.5,  313.5], ["M9",  451.5,  319.5], ["M9",  457.5,  319.5], ["M9",  463.5,  319.5],
    ["M9",  553.5,  313.5], ["M9",  559.5,  313.5], ["M9",  553.5,  319.5], ["M9",  559.5,  319.5], ["M9",   49.5,  409.5], ["M9",   55.5,  409.5],
    ["M9",   61.5,  409.5], ["M9",   49.5,  415.5], ["M9",   55.5,  415.5], ["M9",   61.5,  415.5], ["M9",   49.5,  421.5], ["M9",   55.5,  421.5],
    ["M9",   61.5,  421.5], ["M9",  151.5,  409.5], ["M9",  157.5,  409.5], ["M9",  163.5,  409.5], ["M9",  151.5,  415.5], ["M9",  157.5,  415.5],
    ["M9",  163.5,  415.5], ["M9",  151.5,  421.5], ["M9",  157.5,  421.5], ["M9",  163.5,  421.5], ["M9",  253.5,  409.5], ["M9",  259.5,  409.5],
    ["M9",  253.5,  415.5], ["M9",  259.5,  415.5], ["M9",  253.5,  421.5], ["M9",  259.5,  421.5], ["M9",  349.5,  409.5], ["M9",  355.5,  409.5],
    ["M9",  361.5,  409.5], ["M9",  349.5,  415.5], ["M9",  355.5,  415.5], ["M9",  361.5,  415.5], ["M9",  349.5,  421.5], ["M9",  355.5,  421.5],
    ["M9",  361.5,  421.5], ["M9",  451.5,  409.5], ["M9",  457.5,  409.5], ["M9",  463.5,  409.5], ["M9",  451.5,  415.5], ["M9",  457.5,  415.5],
    ["M9",  463.5,  415.5], ["M9",  451.5,  421.5], ["M9",  457.5,  421.5], ["M9",  463.5,  421.5], ["M9",  553.5,  409.5], ["M9",  559.5,  409.5],
    ["M9",  553.5,  415.5], ["M9",  559.5,  415.5], ["M9",  553.5,  421.5], ["M9",  559.5,  421.5], ["M9",   49.5,  511.5], ["M9",   55.5,  511.5],
    ["M9",   61.5,  511.5], ["M9",   49.5,  517.5], ["M9",   55.5,  517.5], ["M9",   61.5,  517.5], ["M9",   49.5,  523.5], ["M9",   55.5,  523.5],
    ["M9",   61.5,  523.5], ["M9",  151.5,  511.5], ["M9",  157.5,  511.5], ["M9",  163.5,  511.5], ["M9",  151.5,  517.5], ["M9",  157.5,  517.5],
    ["M9",  163.5,  517.5], ["M9",  151.5,  523.5], ["M9",  157.5,  523.5], ["M9",  163.5,  523.5], ["M9",  253.5,  511.5], ["M9",  259.5,  511.5],
    ["M9",  253.5,  517.5], ["M9",  259.5,  517.5], ["M9",  253.5,  523.5], ["M9",  259.5,  523.5], ["M9",  349.5,  511.5], ["M9",  355.5,  511.5],
    ["M9",  361.5,  511.5], ["M9",  349.5,  517.5], ["M9",  355.5,  517.5], ["M9",  361.5,  517.5], ["M9",  349.5,  523.5], ["M9",  355.5,  523.5],
    ["M9",  361.5,  523.5], ["M9",  451.5,  511.5], ["M9",  457.5,  511.5], ["M9",  463.5,  511.5], ["M9",  451.5,  517.5], ["M9",  457.5,  517.5],
    ["M9",  463.5,  517.5], ["M9",  451.5,  523.5], ["M9",  457.5,  523.5], ["M9",  463.5,  523.5], ["M9",  553.5,  511.5], ["M9",  559.5,  511.5],
    ["M9",  553.5,  517.5], ["M9",  559.5,  517.5], ["M9",  553.5,  523.5], ["M9",  559.5,  523.5],
]
# Feed points, written by scripts/bump_sources.py: end
