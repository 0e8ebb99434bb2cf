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

# Core reset pin, into its hclk synchronizer alone
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asynchronous reset pin; both edges pass a two-flop synchronizer in hclk, whose output alone carries the core reset on"

# Core reset, hclk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["core_release"]
reason = "the hclk side's core reset, a register that rises only once the clk side is seen in reset, so each level is held until the clk side has taken it"

# Core reset release, clk to hclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.second"]
reason = "the clk side's synchronized reset, a level that changes only after the pin's level has been held; the register block counts the core as running only once it is high here"

# AHB reset pin
[[crossing]]
scheme = "reset"
from   = ["hresetn"]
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
# own sign-off run of the same grade at its M6 supply pins.
# Each bump pad (16 um) feeds its rail where an M9 strap of the rail
# crosses an M8 strap of the same rail under the pad. Bumps of each rail
# stand on a 100 um square pitch, in columns over the partitions' centre
# lines (x = 30.68 + 100 k um), VDD in rows at y = 17.3 + 100 j um and VSS
# 50 um north of VDD.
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
    ["M9",   28.5,  112.5], ["M9",   34.5,  112.5], ["M9",   28.5,  118.5], ["M9",   34.5,  118.5], ["M9",   28.5,  124.5], ["M9",   34.5,  124.5],
    ["M9",  124.5,  112.5], ["M9",  130.5,  112.5], ["M9",  136.5,  112.5], ["M9",  124.5,  118.5], ["M9",  130.5,  118.5], ["M9",  136.5,  118.5],
    ["M9",  124.5,  124.5], ["M9",  130.5,  124.5], ["M9",  136.5,  124.5], ["M9",  226.5,  112.5], ["M9",  232.5,  112.5], ["M9",  238.5,  112.5],
    ["M9",  226.5,  118.5], ["M9",  232.5,  118.5], ["M9",  238.5,  118.5], ["M9",  226.5,  124.5], ["M9",  232.5,  124.5], ["M9",  238.5,  124.5],
    ["M9",  328.5,  112.5], ["M9",  334.5,  112.5], ["M9",  328.5,  118.5], ["M9",  334.5,  118.5], ["M9",  328.5,  124.5], ["M9",  334.5,  124.5],
    ["M9",  424.5,  112.5], ["M9",  430.5,  112.5], ["M9",  436.5,  112.5], ["M9",  424.5,  118.5], ["M9",  430.5,  118.5], ["M9",  436.5,  118.5],
    ["M9",  424.5,  124.5], ["M9",  430.5,  124.5], ["M9",  436.5,  124.5], ["M9",  526.5,  112.5], ["M9",  532.5,  112.5], ["M9",  538.5,  112.5],
    ["M9",  526.5,  118.5], ["M9",  532.5,  118.5], ["M9",  538.5,  118.5], ["M9",  526.5,  124.5], ["M9",  532.5,  124.5], ["M9",  538.5,  124.5],
    ["M9",   28.5,  214.5], ["M9",   34.5,  214.5], ["M9",   28.5,  220.5], ["M9",   34.5,  220.5], ["M9",  124.5,  214.5], ["M9",  130.5,  214.5],
    ["M9",  136.5,  214.5], ["M9",  124.5,  220.5], ["M9",  130.5,  220.5], ["M9",  136.5,  220.5], ["M9",  226.5,  214.5], ["M9",  232.5,  214.5],
    ["M9",  238.5,  214.5], ["M9",  226.5,  220.5], ["M9",  232.5,  220.5], ["M9",  238.5,  220.5], ["M9",  328.5,  214.5], ["M9",  334.5,  214.5],
    ["M9",  328.5,  220.5], ["M9",  334.5,  220.5], ["M9",  424.5,  214.5], ["M9",  430.5,  214.5], ["M9",  436.5,  214.5], ["M9",  424.5,  220.5],
    ["M9",  430.5,  220.5], ["M9",  436.5,  220.5], ["M9",  526.5,  214.5], ["M9",  532.5,  214.5], ["M9",  538.5,  214.5], ["M9",  526.5,  220.5],
    ["M9",  532.5,  220.5], ["M9",  538.5,  220.5], ["M9",   28.5,  310.5], ["M9",   34.5,  310.5], ["M9",   28.5,  316.5], ["M9",   34.5,  316.5],
    ["M9",   28.5,  322.5], ["M9",   34.5,  322.5], ["M9",  124.5,  310.5], ["M9",  130.5,  310.5], ["M9",  136.5,  310.5], ["M9",  124.5,  316.5],
    ["M9",  130.5,  316.5], ["M9",  136.5,  316.5], ["M9",  124.5,  322.5], ["M9",  130.5,  322.5], ["M9",  136.5,  322.5], ["M9",  226.5,  310.5],
    ["M9",  232.5,  310.5], ["M9",  238.5,  310.5], ["M9",  226.5,  316.5], ["M9",  232.5,  316.5], ["M9",  238.5,  316.5], ["M9",  226.5,  322.5],
    ["M9",  232.5,  322.5], ["M9",  238.5,  322.5], ["M9",  328.5,  310.5], ["M9",  334.5,  310.5], ["M9",  328.5,  316.5], ["M9",  334.5,  316.5],
    ["M9",  328.5,  322.5], ["M9",  334.5,  322.5], ["M9",  424.5,  310.5], ["M9",  430.5,  310.5], ["M9",  436.5,  310.5], ["M9",  424.5,  316.5],
    ["M9",  430.5,  316.5], ["M9",  436.5,  316.5], ["M9",  424.5,  322.5], ["M9",  430.5,  322.5], ["M9",  436.5,  322.5], ["M9",  526.5,  310.5],
    ["M9",  532.5,  310.5], ["M9",  538.5,  310.5], ["M9",  526.5,  316.5], ["M9",  532.5,  316.5], ["M9",  538.5,  316.5], ["M9",  526.5,  322.5],
    ["M9",  532.5,  322.5], ["M9",  538.5,  322.5], ["M9",   28.5,  412.5], ["M9",   34.5,  412.5], ["M9",   28.5,  418.5], ["M9",   34.5,  418.5],
    ["M9",   28.5,  424.5], ["M9",   34.5,  424.5], ["M9",  124.5,  412.5], ["M9",  130.5,  412.5], ["M9",  136.5,  412.5], ["M9",  124.5,  418.5],
    ["M9",  130.5,  418.5], ["M9",  136.5,  418.5], ["M9",  124.5,  424.5], ["M9",  130.5,  424.5], ["M9",  136.5,  424.5], ["M9",  226.5,  412.5],
    ["M9",  232.5,  412.5], ["M9",  238.5,  412.5], ["M9",  226.5,  418.5], ["M9",  232.5,  418.5], ["M9",  238.5,  418.5], ["M9",  226.5,  424.5],
    ["M9",  232.5,  424.5], ["M9",  238.5,  424.5], ["M9",  328.5,  412.5], ["M9",  334.5,  412.5], ["M9",  328.5,  418.5], ["M9",  334.5,  418.5],
    ["M9",  328.5,  424.5], ["M9",  334.5,  424.5], ["M9",  424.5,  412.5], ["M9",  430.5,  412.5], ["M9",  436.5,  412.5], ["M9",  424.5,  418.5],
    ["M9",  430.5,  418.5], ["M9",  436.5,  418.5], ["M9",  424.5,  424.5], ["M9",  430.5,  424.5], ["M9",  436.5,  424.5], ["M9",  526.5,  412.5],
    ["M9",  532.5,  412.5], ["M9",  538.5,  412.5], ["M9",  526.5,  418.5], ["M9",  532.5,  418.5], ["M9",  538.5,  418.5], ["M9",  526.5,  424.5],
    ["M9",  532.5,  424.5], ["M9",  538.5,  424.5], ["M9",   28.5,  514.5], ["M9",   34.5,  514.5], ["M9",   28.5,  520.5], ["M9",   34.5,  520.5],
    ["M9",  124.5,  514.5], ["M9",  130.5,  514.5], ["M9",  136.5,  514.5], ["M9",  124.5,  520.5], ["M9",  130.5,  520.5], ["M9",  136.5,  520.5],
    ["M9",  226.5,  514.5], ["M9",  232.5,  514.5], ["M9",  238.5,  514.5], ["M9",  226.5,  520.5], ["M9",  232.5,  520.5], ["M9",  238.5,  520.5],
    ["M9",  328.5,  514.5], ["M9",  334.5,  514.5], ["M9",  328.5,  520.5], ["M9",  334.5,  520.5], ["M9",  424.5,  514.5], ["M9",  430.5,  514.5],
    ["M9",  436.5,  514.5], ["M9",  424.5,  520.5], ["M9",  430.5,  520.5], ["M9",  436.5,  520.5], ["M9",  526.5,  514.5], ["M9",  532.5,  514.5],
    ["M9",  538.5,  514.5], ["M9",  526.5,  520.5], ["M9",  532.5,  520.5], ["M9",  538.5,  520.5],
]
sources.VSS = [
    ["M9",   25.5,   61.5], ["M9",   31.5,   61.5], ["M9",   37.5,   61.5], ["M9",   25.5,   67.5], ["M9",   31.5,   67.5], ["M9",   37.5,   67.5],
    ["M9",   25.5,   73.5], ["M9",   31.5,   73.5], ["M9",   37.5,   73.5], ["M9",  127.5,   61.5], ["M9",  133.5,   61.5], ["M9",  127.5,   67.5],
    ["M9",  133.5,   67.5], ["M9",  127.5,   73.5], ["M9",  133.5,   73.5], ["M9",  223.5,   61.5], ["M9",  229.5,   61.5], ["M9",  235.5,   61.5],
    ["M9",  223.5,   67.5], ["M9",  229.5,   67.5], ["M9",  235.5,   67.5], ["M9",  223.5,   73.5], ["M9",  229.5,   73.5], ["M9",  235.5,   73.5],
    ["M9",  325.5,   61.5], ["M9",  331.5,   61.5], ["M9",  337.5,   61.5], ["M9",  325.5,   67.5], ["M9",  331.5,   67.5], ["M9",  337.5,   67.5],
    ["M9",  325.5,   73.5], ["M9",  331.5,   73.5], ["M9",  337.5,   73.5], ["M9",  427.5,   61.5], ["M9",  433.5,   61.5], ["M9",  427.5,   67.5],
    ["M9",  433.5,   67.5], ["M9",  427.5,   73.5], ["M9",  433.5,   73.5], ["M9",  523.5,   61.5], ["M9",  529.5,   61.5], ["M9",  535.5,   61.5],
    ["M9",  523.5,   67.5], ["M9",  529.5,   67.5], ["M9",  535.5,   67.5], ["M9",  523.5,   73.5], ["M9",  529.5,   73.5], ["M9",  535.5,   73.5],
    ["M9",   25.5,  163.5], ["M9",   31.5,  163.5], ["M9",   37.5,  163.5], ["M9",   25.5,  169.5], ["M9",   31.5,  169.5], ["M9",   37.5,  169.5],
    ["M9",  127.5,  163.5], ["M9",  133.5,  163.5], ["M9",  127.5,  169.5], ["M9",  133.5,  169.5], ["M9",  223.5,  163.5], ["M9",  229.5,  163.5],
    ["M9",  235.5,  163.5], ["M9",  223.5,  169.5], ["M9",  229.5,  169.5], ["M9",  235.5,  169.5], ["M9",  325.5,  163.5], ["M9",  331.5,  163.5],
    ["M9",  337.5,  163.5], ["M9",  325.5,  169.5], ["M9",  331.5,  169.5], ["M9",  337.5,  169.5], ["M9",  427.5,  163.5], ["M9",  433.5,  163.5],
    ["M9",  427.5,  169.5], ["M9",  433.5,  169.5], ["M9",  523.5,  163.5], ["M9",  529.5,  163.5], ["M9",  535.5,  163.5], ["M9",  523.5,  169.5],
    ["M9",  529.5,  169.5], ["M9",  535.5,  169.5], ["M9",   25.5,  259.5], ["M9",   31.5,  259.5], ["M9",   37.5,  259.5], ["M9",   25.5,  265.5],
    ["M9",   31.5,  265.5], ["M9",   37.5,  265.5], ["M9",   25.5,  271.5], ["M9",   31.5,  271.5], ["M9",   37.5,  271.5], ["M9",  127.5,  259.5],
    ["M9",  133.5,  259.5], ["M9",  127.5,  265.5], ["M9",  133.5,  265.5], ["M9",  127.5,  271.5], ["M9",  133.5,  271.5], ["M9",  223.5,  259.5],
    ["M9",  229.5,  259.5], ["M9",  235.5,  259.5], ["M9",  223.5,  265.5], ["M9",  229.5,  265.5], ["M9",  235.5,  265.5], ["M9",  223.5,  271.5],
    ["M9",  229.5,  271.5], ["M9",  235.5,  271.5], ["M9",  325.5,  259.5], ["M9",  331.5,  259.5], ["M9",  337.5,  259.5], ["M9",  325.5,  265.5],
    ["M9",  331.5,  265.5], ["M9",  337.5,  265.5], ["M9",  325.5,  271.5], ["M9",  331.5,  271.5], ["M9",  337.5,  271.5], ["M9",  427.5,  259.5],
    ["M9",  433.5,  259.5], ["M9",  427.5,  265.5], ["M9",  433.5,  265.5], ["M9",  427.5,  271.5], ["M9",  433.5,  271.5], ["M9",  523.5,  259.5],
    ["M9",  529.5,  259.5], ["M9",  535.5,  259.5], ["M9",  523.5,  265.5], ["M9",  529.5,  265.5], ["M9",  535.5,  265.5], ["M9",  523.5,  271.5],
    ["M9",  529.5,  271.5], ["M9",  535.5,  271.5], ["M9",   25.5,  361.5], ["M9",   31.5,  361.5], ["M9",   37.5,  361.5], ["M9",   25.5,  367.5],
    ["M9",   31.5,  367.5], ["M9",   37.5,  367.5], ["M9",   25.5,  373.5], ["M9",   31.5,  373.5], ["M9",   37.5,  373.5], ["M9",  127.5,  361.5],
    ["M9",  133.5,  361.5], ["M9",  127.5,  367.5], ["M9",  133.5,  367.5], ["M9",  127.5,  373.5], ["M9",  133.5,  373.5], ["M9",  223.5,  361.5],
    ["M9",  229.5,  361.5], ["M9",  235.5,  361.5], ["M9",  223.5,  367.5], ["M9",  229.5,  367.5], ["M9",  235.5,  367.5], ["M9",  223.5,  373.5],
    ["M9",  229.5,  373.5], ["M9",  235.5,  373.5], ["M9",  325.5,  361.5], ["M9",  331.5,  361.5], ["M9",  337.5,  361.5], ["M9",  325.5,  367.5],
    ["M9",  331.5,  367.5], ["M9",  337.5,  367.5], ["M9",  325.5,  373.5], ["M9",  331.5,  373.5], ["M9",  337.5,  373.5], ["M9",  427.5,  361.5],
    ["M9",  433.5,  361.5], ["M9",  427.5,  367.5], ["M9",  433.5,  367.5], ["M9",  427.5,  373.5], ["M9",  433.5,  373.5], ["M9",  523.5,  361.5],
    ["M9",  529.5,  361.5], ["M9",  535.5,  361.5], ["M9",  523.5,  367.5], ["M9",  529.5,  367.5], ["M9",  535.5,  367.5], ["M9",  523.5,  373.5],
    ["M9",  529.5,  373.5], ["M9",  535.5,  373.5], ["M9",   25.5,  463.5], ["M9",   31.5,  463.5], ["M9",   37.5,  463.5], ["M9",   25.5,  469.5],
    ["M9",   31.5,  469.5], ["M9",   37.5,  469.5], ["M9",  127.5,  463.5], ["M9",  133.5,  463.5], ["M9",  127.5,  469.5], ["M9",  133.5,  469.5],
    ["M9",  223.5,  463.5], ["M9",  229.5,  463.5], ["M9",  235.5,  463.5], ["M9",  223.5,  469.5], ["M9",  229.5,  469.5], ["M9",  235.5,  469.5],
    ["M9",  325.5,  463.5], ["M9",  331.5,  463.5], ["M9",  337.5,  463.5], ["M9",  325.5,  469.5], ["M9",  331.5,  469.5], ["M9",  337.5,  469.5],
    ["M9",  427.5,  463.5], ["M9",  433.5,  463.5], ["M9",  427.5,  469.5], ["M9",  433.5,  469.5], ["M9",  523.5,  463.5], ["M9",  529.5,  463.5],
    ["M9",  535.5,  463.5], ["M9",  523.5,  469.5], ["M9",  529.5,  469.5], ["M9",  535.5,  469.5],
]
# Feed points, written by scripts/bump_sources.py: end
