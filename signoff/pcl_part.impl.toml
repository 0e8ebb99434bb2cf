# ------------------------------------------------------------------------
# pcl_part.impl.toml  Implementation settings of the partition
# ------------------------------------------------------------------------

# Included by the sign-off configurations of both clock grades, which
# judge the same layout.

[files]
synth = "build/pcl_part/synth.v"
def   = "build/pcl_part/final.def"
gds   = "build/pcl_part/final.gds"

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

# Match SRAM; the kit ships only an empty stub, so the project's model
# stands in (a write replaces the word)
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# The top's SRAMs, for the top's testbench in which the partition is tested
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ------------------------------------------------------------------------
# Partition testbench
# ------------------------------------------------------------------------

# The top's bench never reads hit_valid, so the partition alone is
# checked as well
[[extra_bench]]
top       = "pcl_part_tb"
files     = ["tb/pcl_part_tb.sv"]
inc       = ["rtl"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2"]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# Clock, from the H-tree tap
[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# Key from the previous partition, or from the top into partition 0
[[timing.port]]
name     = ["kin_*"]
modes    = ["func"]
input_ns = [0.020, 0.400]

# Group enables and reset from the top
[[timing.port]]
name     = ["gen*", "rst_n"]
modes    = ["func"]
input_ns = [0.020, 0.500]

# Table write from the top's write register
[[timing.port]]
name     = ["wr_*"]
modes    = ["func"]
input_ns = [0.020, 0.420]

# Scan from the top
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [-0.010, 0.500]

# Key to the next partition
[[timing.port]]
name      = ["kout_*"]
modes     = ["func"]
output_ns = [-0.045, 0.380]

# Hits to the merge
[[timing.port]]
name      = ["hit_*"]
modes     = ["func"]
output_ns = [-0.030, 0.400]

# Scan out
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [-0.030, 0.300]

# Inputs from registers hold in shift as in func
[[timing.port]]
name     = ["kin_*", "gen*", "wr_*", "rst_n"]
modes    = ["shift"]
input_ns = [0.020, 2.000]

# Every port in shift, and the drivers and loads of all
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# The SRAM power is the locked figure. With no sources given, each rail is
# fed over its M6 block pins, where the top's grid joins the partition.
[power]
mode = "func"
