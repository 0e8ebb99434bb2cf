# ------------------------------------------------------------------------
# config.mk  Layout settings of the pcl_part partition
# ------------------------------------------------------------------------

export PROJECT_DIR    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PART_SCRIPTS    = $(PROJECT_DIR)/flow/pcl_part
export COMMON_SCRIPTS  = $(PROJECT_DIR)/flow/common
export PART_BUILD     ?= $(PROJECT_DIR)/build/pcl_part

# ------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------

export DESIGN_NAME     = pcl_part
export PLATFORM        = asap7
export SDC_FILE       ?= $(PROJECT_DIR)/constraints/pcl_part.sdc

# The first threshold gives the taps, ties and fill; synthesis has already
# mixed all three in the netlist.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file is read. DFFHQx4 has no
# scan twin, and scan flops and clock gates come only from the netlist.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PART_BUILD)/synth.v

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# Core side from the areas at 46% utilization counting the SRAMs:
#   18 SRAMs of 33.25 x 46.8 um                          28,010 um2
#   cells after scan swap, ties, taps and placement        2,700 um2 (measured)
#   (28,010 + 2,700) / 0.46 = 66,760 um2, a side of 258.4 um
# The core side is rounded up to 259.2 um, a whole number of rows and sites,
# which leaves about 0.3 points for the clock tree and hold buffers. The die
# adds 1.08 um on each side.
export FP_UTILIZATION  = 46
export DIE_AREA        = 0 0 261.36 261.36
export CORE_AREA       = 1.08 1.08 260.28 260.28

# The west channel ANDs nine reads. The east channel, which takes what is
# left of the width (about 58 um), also holds the final AND, the match
# register and the encoder chain. The strip east of the last column carries
# the east pins beside it.
export FP_SRAM_MASTER  = fakeram7_64x256
export FP_WEST_CHANNEL = 40
export FP_PAIR_GAP     = 4
export FP_EAST_STRIP   = 24
export FP_PIN_KEEPOUT  = 6

# Stacked SRAMs stand 3.84 um apart, within both halos, so that no row fits
# between them. Without the gap one SRAM's control pins met the 256 read
# pins of the next one above, and only M6 crossed a column: global routing
# overflowed at those edges. Each gap gives about 180 horizontal tracks on
# M2 and M4 across the column.
export FP_SRAM_GAP     = 3.84

# Both key buses stand within this distance of the north-east corner, on
# the east edge: 218 pins one M4 track apart take 10.5 um of it.
export FP_KEY_CORNER   = 12

export PRE_FLOORPLAN_TCL   = $(COMMON_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(PART_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PART_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO    = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# ------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FP_TAP_DISTANCE   = 25
export FP_STRAP_PITCH    = 5.4
export TAPCELL_TCL       = $(PART_SCRIPTS)/tapcell.tcl
export PDN_TCL           = $(PART_SCRIPTS)/pdn.tcl
export POST_PDN_TCL      = $(PART_SCRIPTS)/pins.tcl

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

export PLACE_DENSITY         = 0.50

# Cells keep one site free on each side, two while placed globally. The AND
# gates and buffers beside the SRAMs' pin bands otherwise packed their pins
# so densely that global routing was left a track short on a few edges.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT       = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_SCRIPTS)/dont_use.tcl

# Scan chains are stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = $(PART_SCRIPTS)/post_global_place.tcl
export SCAN_PORT_BUFFER      = BUFx4_ASAP7_75t_R
export SCAN_LEAF_BUFFER      = BUFx2_ASAP7_75t_R

# Spare cells for metal-only changes, inserted in the same hook before the
# chains are stitched: one cluster's cells, the number of clusters and
# their ties. RVT, like most of the logic, leaks less than LVT while the
# spares stand idle. The platform's tie variables are gone by this stage.
export SPARE_CELLS    = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R \
                        NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
                        NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
                        SDFHx1_ASAP7_75t_R
export SPARE_CLUSTERS = 20
export SPARE_TIE_LOW  = $(TIELO_CELL_AND_PORT)
export SPARE_TIE_HIGH = $(TIEHI_CELL_AND_PORT)

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------

# Settings of the clock tree and of routing stand in files of their own,
# so that a change there restarts the flow at that stage.
include $(PART_SCRIPTS)/clock.mk
include $(PART_SCRIPTS)/route.mk
