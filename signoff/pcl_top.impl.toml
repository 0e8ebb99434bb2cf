# ------------------------------------------------------------------------
# pcl_top.impl.toml  Implementation settings of the top level
# ------------------------------------------------------------------------

# Included by the sign-off configurations of both clock grades, which
# judge the same layout.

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

# The hardened partition's [[macro]] stands in each configuration, since
# each grade's top pairs with the partition's run of the same grade.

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
    ["M9",   28.5,   10.5], ["M9",   34.5,   10.5], ["M9",   28.5,   16.5], ["M9",   34.5,   16.5], ["M9",   28.5,   22.5], ["M9",   34.5,   22.5],
    ["M9",  124.5,   10.5], ["M9",  130.5,   10.5], ["M9",  136.5,   10.5], ["M9",  124.5,   16.5], ["M9",  130.5,   16.5], ["M9",  136.5,   16.5],
    ["M9",  124.5,   22.5], ["M9",  130.5,   22.5], ["M9",  136.5,   22.5], ["M9",  226.5,   10.5], ["M9",  232.5,   10.5], ["M9",  238.5,   10.5],
    ["M9",  226.5,   16.5], ["M9",  232.5,   16.5], ["M9",  238.5,   16.5], ["M9",  226.5,   22.5], ["M9",  232.5,   22.5], ["M9",  238.5,   22.5],
    ["M9",  328.5,   10.5], ["M9",  334.5,   10.5], ["M9",  328.5,   16.5], ["M9",  334.5,   16.5], ["M9",  328.5,   22.5], ["M9",  334.5,   22.5],
    ["M9",  424.5,   10.5], ["M9",  430.5,   10.5], ["M9",  436.5,   10.5], ["M9",  424.5,   16.5], ["M9",  430.5,   16.5], ["M9",  436.5,   16.5],
    ["M9",  424.5,   22.5], ["M9",  430.5,   22.5], ["M9",  436.5,   22.5], ["M9",  526.5,   10.5], ["M9",  532.5,   10.5], ["M9",  538.5,   10.5],
    ["M9",  526.5,   16.5], ["M9",  532.5,   16.5], ["M9",  538.5,   16.5], ["M9",  526.5,   22.5], ["M9",  532.5,   22.5], ["M9",  538.5,   22.5],
    ["M9",   28.5,   64.5], ["M9",   34.5,   64.5], ["M9",   28.5,   70.5], ["M9",   34.5,   70.5], ["M9",  124.5,   64.5], ["M9",  130.5,   64.5],
    ["M9",  136.5,   64.5], ["M9",  124.5,   70.5], ["M9",  130.5,   70.5], ["M9",  136.5,   70.5], ["M9",  226.5,   64.5], ["M9",  232.5,   64.5],
    ["M9",  238.5,   64.5], ["M9",  226.5,   70.5], ["M9",  232.5,   70.5], ["M9",  238.5,   70.5], ["M9",  328.5,   64.5], ["M9",  334.5,   64.5],
    ["M9",  328.5,   70.5], ["M9",  334.5,   70.5], ["M9",  424.5,   64.5], ["M9",  430.5,   64.5], ["M9",  436.5,   64.5], ["M9",  424.5,   70.5],
    ["M9",  430.5,   70.5], ["M9",  436.5,   70.5], ["M9",  526.5,   64.5], ["M9",  532.5,   64.5], ["M9",  538.5,   64.5], ["M9",  526.5,   70.5],
    ["M9",  532.5,   70.5], ["M9",  538.5,   70.5], ["M9",   28.5,  112.5], ["M9",   34.5,  112.5], ["M9",   28.5,  118.5], ["M9",   34.5,  118.5],
    ["M9",   28.5,  124.5], ["M9",   34.5,  124.5], ["M9",  124.5,  112.5], ["M9",  130.5,  112.5], ["M9",  136.5,  112.5], ["M9",  124.5,  118.5],
    ["M9",  130.5,  118.5], ["M9",  136.5,  118.5], ["M9",  124.5,  124.5], ["M9",  130.5,  124.5], ["M9",  136.5,  124.5], ["M9",  226.5,  112.5],
    ["M9",  232.5,  112.5], ["M9",  238.5,  112.5], ["M9",  226.5,  118.5], ["M9",  232.5,  118.5], ["M9",  238.5,  118.5], ["M9",  226.5,  124.5],
    ["M9",  232.5,  124.5], ["M9",  238.5,  124.5], ["M9",  328.5,  112.5], ["M9",  334.5,  112.5], ["M9",  328.5,  118.5], ["M9",  334.5,  118.5],
    ["M9",  328.5,  124.5], ["M9",  334.5,  124.5], ["M9",  424.5,  112.5], ["M9",  430.5,  112.5], ["M9",  436.5,  112.5], ["M9",  424.5,  118.5],
    ["M9",  430.5,  118.5], ["M9",  436.5,  118.5], ["M9",  424.5,  124.5], ["M9",  430.5,  124.5], ["M9",  436.5,  124.5], ["M9",  526.5,  112.5],
    ["M9",  532.5,  112.5], ["M9",  538.5,  112.5], ["M9",  526.5,  118.5], ["M9",  532.5,  118.5], ["M9",  538.5,  118.5], ["M9",  526.5,  124.5],
    ["M9",  532.5,  124.5], ["M9",  538.5,  124.5], ["M9",   28.5,  160.5], ["M9",   34.5,  160.5], ["M9",   28.5,  166.5], ["M9",   34.5,  166.5],
    ["M9",   28.5,  172.5], ["M9",   34.5,  172.5], ["M9",  124.5,  160.5], ["M9",  130.5,  160.5], ["M9",  136.5,  160.5], ["M9",  124.5,  166.5],
    ["M9",  130.5,  166.5], ["M9",  136.5,  166.5], ["M9",  124.5,  172.5], ["M9",  130.5,  172.5], ["M9",  136.5,  172.5], ["M9",  226.5,  160.5],
    ["M9",  232.5,  160.5], ["M9",  238.5,  160.5], ["M9",  226.5,  166.5], ["M9",  232.5,  166.5], ["M9",  238.5,  166.5], ["M9",  226.5,  172.5],
    ["M9",  232.5,  172.5], ["M9",  238.5,  172.5], ["M9",  328.5,  160.5], ["M9",  334.5,  160.5], ["M9",  328.5,  166.5], ["M9",  334.5,  166.5],
    ["M9",  328.5,  172.5], ["M9",  334.5,  172.5], ["M9",  424.5,  160.5], ["M9",  430.5,  160.5], ["M9",  436.5,  160.5], ["M9",  424.5,  166.5],
    ["M9",  430.5,  166.5], ["M9",  436.5,  166.5], ["M9",  424.5,  172.5], ["M9",  430.5,  172.5], ["M9",  436.5,  172.5], ["M9",  526.5,  160.5],
    ["M9",  532.5,  160.5], ["M9",  538.5,  160.5], ["M9",  526.5,  166.5], ["M9",  532.5,  166.5], ["M9",  538.5,  166.5], ["M9",  526.5,  172.5],
    ["M9",  532.5,  172.5], ["M9",  538.5,  172.5], ["M9",   28.5,  214.5], ["M9",   34.5,  214.5], ["M9",   28.5,  220.5], ["M9",   34.5,  220.5],
    ["M9",  124.5,  214.5], ["M9",  130.5,  214.5], ["M9",  136.5,  214.5], ["M9",  124.5,  220.5], ["M9",  130.5,  220.5], ["M9",  136.5,  220.5],
    ["M9",  226.5,  214.5], ["M9",  232.5,  214.5], ["M9",  238.5,  214.5], ["M9",  226.5,  220.5], ["M9",  232.5,  220.5], ["M9",  238.5,  220.5],
    ["M9",  328.5,  214.5], ["M9",  334.5,  214.5], ["M9",  328.5,  220.5], ["M9",  334.5,  220.5], ["M9",  424.5,  214.5], ["M9",  430.5,  214.5],
    ["M9",  436.5,  214.5], ["M9",  424.5,  220.5], ["M9",  430.5,  220.5], ["M9",  436.5,  220.5], ["M9",  526.5,  214.5], ["M9",  532.5,  214.5],
    ["M9",  538.5,  214.5], ["M9",  526.5,  220.5], ["M9",  532.5,  220.5], ["M9",  538.5,  220.5], ["M9",   28.5,  262.5], ["M9",   34.5,  262.5],
    ["M9",   28.5,  268.5], ["M9",   34.5,  268.5], ["M9",   28.5,  274.5], ["M9",   34.5,  274.5], ["M9",  124.5,  262.5], ["M9",  130.5,  262.5],
    ["M9",  136.5,  262.5], ["M9",  124.5,  268.5], ["M9",  130.5,  268.5], ["M9",  136.5,  268.5], ["M9",  124.5,  274.5], ["M9",  130.5,  274.5],
    ["M9",  136.5,  274.5], ["M9",  226.5,  262.5], ["M9",  232.5,  262.5], ["M9",  238.5,  262.5], ["M9",  226.5,  268.5], ["M9",  232.5,  268.5],
    ["M9",  238.5,  268.5], ["M9",  226.5,  274.5], ["M9",  232.5,  274.5], ["M9",  238.5,  274.5], ["M9",  328.5,  262.5], ["M9",  334.5,  262.5],
    ["M9",  328.5,  268.5], ["M9",  334.5,  268.5], ["M9",  328.5,  274.5], ["M9",  334.5,  274.5], ["M9",  424.5,  262.5], ["M9",  430.5,  262.5],
    ["M9",  436.5,  262.5], ["M9",  424.5,  268.5], ["M9",  430.5,  268.5], ["M9",  436.5,  268.5], ["M9",  424.5,  274.5], ["M9",  430.5,  274.5],
    ["M9",  436.5,  274.5], ["M9",  526.5,  262.5], ["M9",  532.5,  262.5], ["M9",  538.5,  262.5], ["M9",  526.5,  268.5], ["M9",  532.5,  268.5],
    ["M9",  538.5,  268.5], ["M9",  526.5,  274.5], ["M9",  532.5,  274.5], ["M9",  538.5,  274.5], ["M9",   28.5,  310.5], ["M9",   34.5,  310.5],
    ["M9",   28.5,  316.5], ["M9",   34.5,  316.5], ["M9",   28.5,  322.5], ["M9",   34.5,  322.5], ["M9",  124.5,  310.5], ["M9",  130.5,  310.5],
    ["M9",  136.5,  310.5], ["M9",  124.5,  316.5], ["M9",  130.5,  316.5], ["M9",  136.5,  316.5], ["M9",  124.5,  322.5], ["M9",  130.5,  322.5],
    ["M9",  136.5,  322.5], ["M9",  226.5,  310.5], ["M9",  232.5,  310.5], ["M9",  238.5,  310.5], ["M9",  226.5,  316.5], ["M9",  232.5,  316.5],
    ["M9",  238.5,  316.5], ["M9",  226.5,  322.5], ["M9",  232.5,  322.5], ["M9",  238.5,  322.5], ["M9",  328.5,  310.5], ["M9",  334.5,  310.5],
    ["M9",  328.5,  316.5], ["M9",  334.5,  316.5], ["M9",  328.5,  322.5], ["M9",  334.5,  322.5], ["M9",  424.5,  310.5], ["M9",  430.5,  310.5],
    ["M9",  436.5,  310.5], ["M9",  424.5,  316.5], ["M9",  430.5,  316.5], ["M9",  436.5,  316.5], ["M9",  424.5,  322.5], ["M9",  430.5,  322.5],
    ["M9",  436.5,  322.5], ["M9",  526.5,  310.5], ["M9",  532.5,  310.5], ["M9",  538.5,  310.5], ["M9",  526.5,  316.5], ["M9",  532.5,  316.5],
    ["M9",  538.5,  316.5], ["M9",  526.5,  322.5], ["M9",  532.5,  322.5], ["M9",  538.5,  322.5], ["M9",   28.5,  364.5], ["M9",   34.5,  364.5],
    ["M9",   28.5,  370.5], ["M9",   34.5,  370.5], ["M9",  124.5,  364.5], ["M9",  130.5,  364.5], ["M9",  136.5,  364.5], ["M9",  124.5,  370.5],
    ["M9",  130.5,  370.5], ["M9",  136.5,  370.5], ["M9",  226.5,  364.5], ["M9",  232.5,  364.5], ["M9",  238.5,  364.5], ["M9",  226.5,  370.5],
    ["M9",  232.5,  370.5], ["M9",  238.5,  370.5], ["M9",  328.5,  364.5], ["M9",  334.5,  364.5], ["M9",  328.5,  370.5], ["M9",  334.5,  370.5],
    ["M9",  424.5,  364.5], ["M9",  430.5,  364.5], ["M9",  436.5,  364.5], ["M9",  424.5,  370.5], ["M9",  430.5,  370.5], ["M9",  436.5,  370.5],
    ["M9",  526.5,  364.5], ["M9",  532.5,  364.5], ["M9",  538.5,  364.5], ["M9",  526.5,  370.5], ["M9",  532.5,  370.5], ["M9",  538.5,  370.5],
    ["M9",   28.5,  412.5], ["M9",   34.5,  412.5], ["M9",   28.5,  418.5], ["M9",   34.5,  418.5], ["M9",   28.5,  424.5], ["M9",   34.5,  424.5],
    ["M9",  124.5,  412.5], ["M9",  130.5,  412.5], ["M9",  136.5,  412.5], ["M9",  124.5,  418.5], ["M9",  130.5,  418.5], ["M9",  136.5,  418.5],
    ["M9",  124.5,  424.5], ["M9",  130.5,  424.5], ["M9",  136.5,  424.5], ["M9",  226.5,  412.5], ["M9",  232.5,  412.5], ["M9",  238.5,  412.5],
    ["M9",  226.5,  418.5], ["M9",  232.5,  418.5], ["M9",  238.5,  418.5], ["M9",  226.5,  424.5], ["M9",  232.5,  424.5], ["M9",  238.5,  424.5],
    ["M9",  328.5,  412.5], ["M9",  334.5,  412.5], ["M9",  328.5,  418.5], ["M9",  334.5,  418.5], ["M9",  328.5,  424.5], ["M9",  334.5,  424.5],
    ["M9",  424.5,  412.5], ["M9",  430.5,  412.5], ["M9",  436.5,  412.5], ["M9",  424.5,  418.5], ["M9",  430.5,  418.5], ["M9",  436.5,  418.5],
    ["M9",  424.5,  424.5], ["M9",  430.5,  424.5], ["M9",  436.5,  424.5], ["M9",  526.5,  412.5], ["M9",  532.5,  412.5], ["M9",  538.5,  412.5],
    ["M9",  526.5,  418.5], ["M9",  532.5,  418.5], ["M9",  538.5,  418.5], ["M9",  526.5,  424.5], ["M9",  532.5,  424.5], ["M9",  538.5,  424.5],
    ["M9",   28.5,  460.5], ["M9",   34.5,  460.5], ["M9",   28.5,  466.5], ["M9",   34.5,  466.5], ["M9",   28.5,  472.5], ["M9",   34.5,  472.5],
    ["M9",  124.5,  460.5], ["M9",  130.5,  460.5], ["M9",  136.5,  460.5], ["M9",  124.5,  466.5], ["M9",  130.5,  466.5], ["M9",  136.5,  466.5],
    ["M9",  124.5,  472.5], ["M9",  130.5,  472.5], ["M9",  136.5,  472.5], ["M9",  226.5,  460.5], ["M9",  232.5,  460.5], ["M9",  238.5,  460.5],
    ["M9",  226.5,  466.5], ["M9",  232.5,  466.5], ["M9",  238.5,  466.5], ["M9",  226.5,  472.5], ["M9",  232.5,  472.5], ["M9",  238.5,  472.5],
    ["M9",  328.5,  460.5], ["M9",  334.5,  460.5], ["M9",  328.5,  466.5], ["M9",  334.5,  466.5], ["M9",  328.5,  472.5], ["M9",  334.5,  472.5],
    ["M9",  424.5,  460.5], ["M9",  430.5,  460.5], ["M9",  436.5,  460.5], ["M9",  424.5,  466.5], ["M9",  430.5,  466.5], ["M9",  436.5,  466.5],
    ["M9",  424.5,  472.5], ["M9",  430.5,  472.5], ["M9",  436.5,  472.5], ["M9",  526.5,  460.5], ["M9",  532.5,  460.5], ["M9",  538.5,  460.5],
    ["M9",  526.5,  466.5], ["M9",  532.5,  466.5], ["M9",  538.5,  466.5], ["M9",  526.5,  472.5], ["M9",  532.5,  472.5], ["M9",  538.5,  472.5],
    ["M9",   28.5,  514.5], ["M9",   34.5,  514.5], ["M9",   28.5,  520.5], ["M9",   34.5,  520.5], ["M9",  124.5,  514.5], ["M9",  130.5,  514.5],
    ["M9",  136.5,  514.5], ["M9",  124.5,  520.5], ["M9",  130.5,  520.5], ["M9",  136.5,  520.5], ["M9",  226.5,  514.5], ["M9",  232.5,  514.5],
    ["M9",  238.5,  514.5], ["M9",  226.5,  520.5], ["M9",  232.5,  520.5], ["M9",  238.5,  520.5], ["M9",  328.5,  514.5], ["M9",  334.5,  514.5],
    ["M9",  328.5,  520.5], ["M9",  334.5,  520.5], ["M9",  424.5,  514.5], ["M9",  430.5,  514.5], ["M9",  436.5,  514.5], ["M9",  424.5,  520.5],
    ["M9",  430.5,  520.5], ["M9",  436.5,  520.5], ["M9",  526.5,  514.5], ["M9",  532.5,  514.5], ["M9",  538.5,  514.5], ["M9",  526.5,  520.5],
    ["M9",  532.5,  520.5], ["M9",  538.5,  520.5],
]
sources.VSS = [
    ["M9",   25.5,   37.5], ["M9",   31.5,   37.5], ["M9",   37.5,   37.5], ["M9",   25.5,   43.5], ["M9",   31.5,   43.5], ["M9",   37.5,   43.5],
    ["M9",   25.5,   49.5], ["M9",   31.5,   49.5], ["M9",   37.5,   49.5], ["M9",  127.5,   37.5], ["M9",  133.5,   37.5], ["M9",  127.5,   43.5],
    ["M9",  133.5,   43.5], ["M9",  127.5,   49.5], ["M9",  133.5,   49.5], ["M9",  223.5,   37.5], ["M9",  229.5,   37.5], ["M9",  235.5,   37.5],
    ["M9",  223.5,   43.5], ["M9",  229.5,   43.5], ["M9",  235.5,   43.5], ["M9",  223.5,   49.5], ["M9",  229.5,   49.5], ["M9",  235.5,   49.5],
    ["M9",  325.5,   37.5], ["M9",  331.5,   37.5], ["M9",  337.5,   37.5], ["M9",  325.5,   43.5], ["M9",  331.5,   43.5], ["M9",  337.5,   43.5],
    ["M9",  325.5,   49.5], ["M9",  331.5,   49.5], ["M9",  337.5,   49.5], ["M9",  427.5,   37.5], ["M9",  433.5,   37.5], ["M9",  427.5,   43.5],
    ["M9",  433.5,   43.5], ["M9",  427.5,   49.5], ["M9",  433.5,   49.5], ["M9",  523.5,   37.5], ["M9",  529.5,   37.5], ["M9",  535.5,   37.5],
    ["M9",  523.5,   43.5], ["M9",  529.5,   43.5], ["M9",  535.5,   43.5], ["M9",  523.5,   49.5], ["M9",  529.5,   49.5], ["M9",  535.5,   49.5],
    ["M9",   25.5,   85.5], ["M9",   31.5,   85.5], ["M9",   37.5,   85.5], ["M9",   25.5,   91.5], ["M9",   31.5,   91.5], ["M9",   37.5,   91.5],
    ["M9",   25.5,   97.5], ["M9",   31.5,   97.5], ["M9",   37.5,   97.5], ["M9",  127.5,   85.5], ["M9",  133.5,   85.5], ["M9",  127.5,   91.5],
    ["M9",  133.5,   91.5], ["M9",  127.5,   97.5], ["M9",  133.5,   97.5], ["M9",  223.5,   85.5], ["M9",  229.5,   85.5], ["M9",  235.5,   85.5],
    ["M9",  223.5,   91.5], ["M9",  229.5,   91.5], ["M9",  235.5,   91.5], ["M9",  223.5,   97.5], ["M9",  229.5,   97.5], ["M9",  235.5,   97.5],
    ["M9",  325.5,   85.5], ["M9",  331.5,   85.5], ["M9",  337.5,   85.5], ["M9",  325.5,   91.5], ["M9",  331.5,   91.5], ["M9",  337.5,   91.5],
    ["M9",  325.5,   97.5], ["M9",  331.5,   97.5], ["M9",  337.5,   97.5], ["M9",  427.5,   85.5], ["M9",  433.5,   85.5], ["M9",  427.5,   91.5],
    ["M9",  433.5,   91.5], ["M9",  427.5,   97.5], ["M9",  433.5,   97.5], ["M9",  523.5,   85.5], ["M9",  529.5,   85.5], ["M9",  535.5,   85.5],
    ["M9",  523.5,   91.5], ["M9",  529.5,   91.5], ["M9",  535.5,   91.5], ["M9",  523.5,   97.5], ["M9",  529.5,   97.5], ["M9",  535.5,   97.5],
    ["M9",   25.5,  139.5], ["M9",   31.5,  139.5], ["M9",   37.5,  139.5], ["M9",   25.5,  145.5], ["M9",   31.5,  145.5], ["M9",   37.5,  145.5],
    ["M9",  127.5,  139.5], ["M9",  133.5,  139.5], ["M9",  127.5,  145.5], ["M9",  133.5,  145.5], ["M9",  223.5,  139.5], ["M9",  229.5,  139.5],
    ["M9",  235.5,  139.5], ["M9",  223.5,  145.5], ["M9",  229.5,  145.5], ["M9",  235.5,  145.5], ["M9",  325.5,  139.5], ["M9",  331.5,  139.5],
    ["M9",  337.5,  139.5], ["M9",  325.5,  145.5], ["M9",  331.5,  145.5], ["M9",  337.5,  145.5], ["M9",  427.5,  139.5], ["M9",  433.5,  139.5],
    ["M9",  427.5,  145.5], ["M9",  433.5,  145.5], ["M9",  523.5,  139.5], ["M9",  529.5,  139.5], ["M9",  535.5,  139.5], ["M9",  523.5,  145.5],
    ["M9",  529.5,  145.5], ["M9",  535.5,  145.5], ["M9",   25.5,  187.5], ["M9",   31.5,  187.5], ["M9",   37.5,  187.5], ["M9",   25.5,  193.5],
    ["M9",   31.5,  193.5], ["M9",   37.5,  193.5], ["M9",   25.5,  199.5], ["M9",   31.5,  199.5], ["M9",   37.5,  199.5], ["M9",  127.5,  187.5],
    ["M9",  133.5,  187.5], ["M9",  127.5,  193.5], ["M9",  133.5,  193.5], ["M9",  127.5,  199.5], ["M9",  133.5,  199.5], ["M9",  223.5,  187.5],
    ["M9",  229.5,  187.5], ["M9",  235.5,  187.5], ["M9",  223.5,  193.5], ["M9",  229.5,  193.5], ["M9",  235.5,  193.5], ["M9",  223.5,  199.5],
    ["M9",  229.5,  199.5], ["M9",  235.5,  199.5], ["M9",  325.5,  187.5], ["M9",  331.5,  187.5], ["M9",  337.5,  187.5], ["M9",  325.5,  193.5],
    ["M9",  331.5,  193.5], ["M9",  337.5,  193.5], ["M9",  325.5,  199.5], ["M9",  331.5,  199.5], ["M9",  337.5,  199.5], ["M9",  427.5,  187.5],
    ["M9",  433.5,  187.5], ["M9",  427.5,  193.5], ["M9",  433.5,  193.5], ["M9",  427.5,  199.5], ["M9",  433.5,  199.5], ["M9",  523.5,  187.5],
    ["M9",  529.5,  187.5], ["M9",  535.5,  187.5], ["M9",  523.5,  193.5], ["M9",  529.5,  193.5], ["M9",  535.5,  193.5], ["M9",  523.5,  199.5],
    ["M9",  529.5,  199.5], ["M9",  535.5,  199.5], ["M9",   25.5,  235.5], ["M9",   31.5,  235.5], ["M9",   37.5,  235.5], ["M9",   25.5,  241.5],
    ["M9",   31.5,  241.5], ["M9",   37.5,  241.5], ["M9",   25.5,  247.5], ["M9",   31.5,  247.5], ["M9",   37.5,  247.5], ["M9",  127.5,  235.5],
    ["M9",  133.5,  235.5], ["M9",  127.5,  241.5], ["M9",  133.5,  241.5], ["M9",  127.5,  247.5], ["M9",  133.5,  247.5], ["M9",  223.5,  235.5],
    ["M9",  229.5,  235.5], ["M9",  235.5,  235.5], ["M9",  223.5,  241.5], ["M9",  229.5,  241.5], ["M9",  235.5,  241.5], ["M9",  223.5,  247.5],
    ["M9",  229.5,  247.5], ["M9",  235.5,  247.5], ["M9",  325.5,  235.5], ["M9",  331.5,  235.5], ["M9",  337.5,  235.5], ["M9",  325.5,  241.5],
    ["M9",  331.5,  241.5], ["M9",  337.5,  241.5], ["M9",  325.5,  247.5], ["M9",  331.5,  247.5], ["M9",  337.5,  247.5], ["M9",  427.5,  235.5],
    ["M9",  433.5,  235.5], ["M9",  427.5,  241.5], ["M9",  433.5,  241.5], ["M9",  427.5,  247.5], ["M9",  433.5,  247.5], ["M9",  523.5,  235.5],
    ["M9",  529.5,  235.5], ["M9",  535.5,  235.5], ["M9",  523.5,  241.5], ["M9",  529.5,  241.5], ["M9",  535.5,  241.5], ["M9",  523.5,  247.5],
    ["M9",  529.5,  247.5], ["M9",  535.5,  247.5], ["M9",   25.5,  289.5], ["M9",   31.5,  289.5], ["M9",   37.5,  289.5], ["M9",   25.5,  295.5],
    ["M9",   31.5,  295.5], ["M9",   37.5,  295.5], ["M9",  127.5,  289.5], ["M9",  133.5,  289.5], ["M9",  127.5,  295.5], ["M9",  133.5,  295.5],
    ["M9",  223.5,  289.5], ["M9",  229.5,  289.5], ["M9",  235.5,  289.5], ["M9",  223.5,  295.5], ["M9",  229.5,  295.5], ["M9",  235.5,  295.5],
    ["M9",  325.5,  289.5], ["M9",  331.5,  289.5], ["M9",  337.5,  289.5], ["M9",  325.5,  295.5], ["M9",  331.5,  295.5], ["M9",  337.5,  295.5],
    ["M9",  427.5,  289.5], ["M9",  433.5,  289.5], ["M9",  427.5,  295.5], ["M9",  433.5,  295.5], ["M9",  523.5,  289.5], ["M9",  529.5,  289.5],
    ["M9",  535.5,  289.5], ["M9",  523.5,  295.5], ["M9",  529.5,  295.5], ["M9",  535.5,  295.5], ["M9",   25.5,  337.5], ["M9",   31.5,  337.5],
    ["M9",   37.5,  337.5], ["M9",   25.5,  343.5], ["M9",   31.5,  343.5], ["M9",   37.5,  343.5], ["M9",   25.5,  349.5], ["M9",   31.5,  349.5],
    ["M9",   37.5,  349.5], ["M9",  127.5,  337.5], ["M9",  133.5,  337.5], ["M9",  127.5,  343.5], ["M9",  133.5,  343.5], ["M9",  127.5,  349.5],
    ["M9",  133.5,  349.5], ["M9",  223.5,  337.5], ["M9",  229.5,  337.5], ["M9",  235.5,  337.5], ["M9",  223.5,  343.5], ["M9",  229.5,  343.5],
    ["M9",  235.5,  343.5], ["M9",  223.5,  349.5], ["M9",  229.5,  349.5], ["M9",  235.5,  349.5], ["M9",  325.5,  337.5], ["M9",  331.5,  337.5],
    ["M9",  337.5,  337.5], ["M9",  325.5,  343.5], ["M9",  331.5,  343.5], ["M9",  337.5,  343.5], ["M9",  325.5,  349.5], ["M9",  331.5,  349.5],
    ["M9",  337.5,  349.5], ["M9",  427.5,  337.5], ["M9",  433.5,  337.5], ["M9",  427.5,  343.5], ["M9",  433.5,  343.5], ["M9",  427.5,  349.5],
    ["M9",  433.5,  349.5], ["M9",  523.5,  337.5], ["M9",  529.5,  337.5], ["M9",  535.5,  337.5], ["M9",  523.5,  343.5], ["M9",  529.5,  343.5],
    ["M9",  535.5,  343.5], ["M9",  523.5,  349.5], ["M9",  529.5,  349.5], ["M9",  535.5,  349.5], ["M9",   25.5,  385.5], ["M9",   31.5,  385.5],
    ["M9",   37.5,  385.5], ["M9",   25.5,  391.5], ["M9",   31.5,  391.5], ["M9",   37.5,  391.5], ["M9",   25.5,  397.5], ["M9",   31.5,  397.5],
    ["M9",   37.5,  397.5], ["M9",  127.5,  385.5], ["M9",  133.5,  385.5], ["M9",  127.5,  391.5], ["M9",  133.5,  391.5], ["M9",  127.5,  397.5],
    ["M9",  133.5,  397.5], ["M9",  223.5,  385.5], ["M9",  229.5,  385.5], ["M9",  235.5,  385.5], ["M9",  223.5,  391.5], ["M9",  229.5,  391.5],
    ["M9",  235.5,  391.5], ["M9",  223.5,  397.5], ["M9",  229.5,  397.5], ["M9",  235.5,  397.5], ["M9",  325.5,  385.5], ["M9",  331.5,  385.5],
    ["M9",  337.5,  385.5], ["M9",  325.5,  391.5], ["M9",  331.5,  391.5], ["M9",  337.5,  391.5], ["M9",  325.5,  397.5], ["M9",  331.5,  397.5],
    ["M9",  337.5,  397.5], ["M9",  427.5,  385.5], ["M9",  433.5,  385.5], ["M9",  427.5,  391.5], ["M9",  433.5,  391.5], ["M9",  427.5,  397.5],
    ["M9",  433.5,  397.5], ["M9",  523.5,  385.5], ["M9",  529.5,  385.5], ["M9",  535.5,  385.5], ["M9",  523.5,  391.5], ["M9",  529.5,  391.5],
    ["M9",  535.5,  391.5], ["M9",  523.5,  397.5], ["M9",  529.5,  397.5], ["M9",  535.5,  397.5], ["M9",   25.5,  439.5], ["M9",   31.5,  439.5],
    ["M9",   37.5,  439.5], ["M9",   25.5,  445.5], ["M9",   31.5,  445.5], ["M9",   37.5,  445.5], ["M9",  127.5,  439.5], ["M9",  133.5,  439.5],
    ["M9",  127.5,  445.5], ["M9",  133.5,  445.5], ["M9",  223.5,  439.5], ["M9",  229.5,  439.5], ["M9",  235.5,  439.5], ["M9",  223.5,  445.5],
    ["M9",  229.5,  445.5], ["M9",  235.5,  445.5], ["M9",  325.5,  439.5], ["M9",  331.5,  439.5], ["M9",  337.5,  439.5], ["M9",  325.5,  445.5],
    ["M9",  331.5,  445.5], ["M9",  337.5,  445.5], ["M9",  427.5,  439.5], ["M9",  433.5,  439.5], ["M9",  427.5,  445.5], ["M9",  433.5,  445.5],
    ["M9",  523.5,  439.5], ["M9",  529.5,  439.5], ["M9",  535.5,  439.5], ["M9",  523.5,  445.5], ["M9",  529.5,  445.5], ["M9",  535.5,  445.5],
    ["M9",   25.5,  487.5], ["M9",   31.5,  487.5], ["M9",   37.5,  487.5], ["M9",   25.5,  493.5], ["M9",   31.5,  493.5], ["M9",   37.5,  493.5],
    ["M9",   25.5,  499.5], ["M9",   31.5,  499.5], ["M9",   37.5,  499.5], ["M9",  127.5,  487.5], ["M9",  133.5,  487.5], ["M9",  127.5,  493.5],
    ["M9",  133.5,  493.5], ["M9",  127.5,  499.5], ["M9",  133.5,  499.5], ["M9",  223.5,  487.5], ["M9",  229.5,  487.5], ["M9",  235.5,  487.5],
    ["M9",  223.5,  493.5], ["M9",  229.5,  493.5], ["M9",  235.5,  493.5], ["M9",  223.5,  499.5], ["M9",  229.5,  499.5], ["M9",  235.5,  499.5],
    ["M9",  325.5,  487.5], ["M9",  331.5,  487.5], ["M9",  337.5,  487.5], ["M9",  325.5,  493.5], ["M9",  331.5,  493.5], ["M9",  337.5,  493.5],
    ["M9",  325.5,  499.5], ["M9",  331.5,  499.5], ["M9",  337.5,  499.5], ["M9",  427.5,  487.5], ["M9",  433.5,  487.5], ["M9",  427.5,  493.5],
    ["M9",  433.5,  493.5], ["M9",  427.5,  499.5], ["M9",  433.5,  499.5], ["M9",  523.5,  487.5], ["M9",  529.5,  487.5], ["M9",  535.5,  487.5],
    ["M9",  523.5,  493.5], ["M9",  529.5,  493.5], ["M9",  535.5,  493.5], ["M9",  523.5,  499.5], ["M9",  529.5,  499.5], ["M9",  535.5,  499.5],
]
# Feed points, written by scripts/bump_sources.py: end
