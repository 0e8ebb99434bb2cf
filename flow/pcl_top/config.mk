# ------------------------------------------------------------------------
# config.mk  Layout settings of pcl_top
# ------------------------------------------------------------------------

export PROJECT_DIR   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_SCRIPTS    = $(PROJECT_DIR)/flow/pcl_top
export COMMON_SCRIPTS = $(PROJECT_DIR)/flow/common

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

export DESIGN_NAME     = pcl_top
export DESIGN_NICKNAME = pcl_top
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/pcl_top/synth.v
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/pcl_top.sdc

# Hardened partition, by its abstract
PART_ABSTRACT ?= $(PROJECT_DIR)/build/pcl_part
PART_LEF      := $(PART_ABSTRACT)/pcl_part.lef
PART_SLOW_LIB  = $(PART_ABSTRACT)/pcl_part_slow.lib
PART_FAST_LIB  = $(PART_ABSTRACT)/pcl_part_fast.lib

# Group-select and action SRAMs; their views are typical only
SRAM_NAMES = fakeram7_256x32 fakeram_256x64
SRAM_LEFS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(PART_LEF) $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(PART_SLOW_LIB) $(SRAM_LIBS)

# ------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_SLOW_LIB) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIB) $(SRAM_LIBS)

# The platform sets its own list after this file is read. DFFHQx4 has no
# scan twin, and scan flops and clock gates come only from the netlist.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# The four partitions stand in a 2 x 2 array. Across are two partition
# sides and the 40 um column of top logic, and up two sides and the 12 um
# channel: 2 x 265 + 40 = 570 um by 2 x 265 + 12 = 542 um for the planned
# partition. Both are cut down to whole sites and rows so that the core
# fills the die, which leaves the column and the channel a little narrower.
COLUMN_WIDTH  = 40
CHANNEL_WIDTH = 12
SITE_WIDTH    = 0.054
ROW_HEIGHT    = 0.27
PART_SIDE    := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(PART_LEF) 2>/dev/null)
$(if $(PART_SIDE),,$(error no partition abstract at $(PART_LEF)))
DIE_WIDTH    := $(shell awk 'BEGIN { print int((2 * $(PART_SIDE) + $(COLUMN_WIDTH)) / $(SITE_WIDTH)) * $(SITE_WIDTH) }')
DIE_HEIGHT   := $(shell awk 'BEGIN { print int((2 * $(PART_SIDE) + $(CHANNEL_WIDTH)) / $(ROW_HEIGHT)) * $(ROW_HEIGHT) }')

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

export PRE_FLOORPLAN_TCL    = $(COMMON_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL   = $(TOP_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/pins.tcl
export MACRO_PLACE_HALO     = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

export PIN_HORIZONTAL_LAYERS = M4 M6
export PIN_VERTICAL_LAYERS   = M5 M7

# ------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL       = $(TOP_SCRIPTS)/taps.tcl
export PDN_TCL           = $(TOP_SCRIPTS)/pdn.tcl

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_TCL  = $(TOP_SCRIPTS)/post_global_place.tcl
export SKIP_REPORT_METRICS    = 1
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_SCRIPTS)/dont_use.tcl

# After each legalization the logic that settled in a channel returns to
# the column
export POST_DETAIL_PLACE_TCL              = $(TOP_SCRIPTS)/column_logic.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL  = $(TOP_SCRIPTS)/column_logic.tcl

# Reach (um) of the keep-outs at the corners of the crossing, along each
# partition edge
export CORNER_KEEPOUT = 4.0

# Scan chains are stitched by location once the cells have places. The
# partition's stitching report gives the lengths of its chains, which the
# top's flops then even out.
export PART_SCAN_REPORT = $(PART_ABSTRACT)/scan_chains.rpt
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_LEAF_BUFFER = BUFx2_ASAP7_75t_R

# Spare cells for metal-only changes, inserted in the same hook before the
# chains are stitched: the partition's cluster, 22 times along the column.
# The platform's tie variables are gone by this stage.
export SPARE_CELLS    = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R \
                        NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
                        NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
                        SDFHx1_ASAP7_75t_R
export SPARE_CLUSTERS = 22
export SPARE_TIE_LOW  = $(TIELO_CELL_AND_PORT)
export SPARE_TIE_HIGH = $(TIEHI_CELL_AND_PORT)

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

# M8 and M9 carry only the power grid. Clock nets above the leaves, the
# H-tree among them, route on M6 and M7: M6 along the channels and M7
# alone over the partitions.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------

# Settings of the clock tree and of routing stand in files of their own,
# so that a change there restarts the flow at that stage.
include $(TOP_SCRIPTS)/clock.mk
include $(TOP_SCRIPTS)/route.mk
include $(TOP_SCRIPTS)/finish.mk
