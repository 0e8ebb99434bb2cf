# ------------------------------------------------------------------------
# flow_top.mk  Synthesis, equivalence and layout targets of pcl_top
# ------------------------------------------------------------------------

TOP_BUILD   = $(BUILD)/pcl_top
TOP_SDC    ?= constraints/pcl_top.sdc
TOP_RTL    ?= rtl/pcl_top.v rtl/pcl_input_stage.v rtl/pcl_merge_stage.v rtl/pcl_result_fifo.v \
              rtl/pcl_ahb_regs.v rtl/pcl_commit_ctrl.v rtl/pcl_sync2.v rtl/pcl_sram_gsel.v \
              rtl/pcl_sram_action.v rtl/pcl_clock_gate.v rtl/pcl_part.v
TOP_CONFIG  = $(abspath flow/pcl_top/config.mk)
TOP_WORK    = $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/pcl_top/base

# The partitions enter as black boxes. Synthesis times their ports by the
# abstract's view once it exists, and by its own guess before.
PART_ABSTRACT  ?= $(BUILD)/pcl_part
TOP_SRAM_LIBS   = $(KIT_LIB_DIR)/fakeram7_256x32.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
TOP_MACROS      = $(wildcard $(abspath $(PART_ABSTRACT))/pcl_part_slow.lib) $(TOP_SRAM_LIBS)
TOP_FAST_MACROS = $(abspath $(PART_ABSTRACT))/pcl_part_fast.lib $(TOP_SRAM_LIBS)

# The top runs beside the partition's flow, so it keeps to four threads.
TOP_TARGETS = synth-top eqcheck-top floorplan-top place-top image-top $(TOP_BUILD)/synth.v \
              cts-top grt-top route-top final-top report-top tap-report-top image-routed-top \
              eqcheck-final-top top
$(TOP_TARGETS): THREADS = 4

# ------------------------------------------------------------------------
# Synthesis and equivalence
# ------------------------------------------------------------------------

.PHONY: synth-top eqcheck-top floorplan-top place-top image-top check-floorplan-top top-stale

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(wildcard rtl/*.vh) $(TOP_SDC) $(TOP_MACROS) tools/synth.tcl
	$(call synthesize,pcl_top,$(TOP_BUILD),$(TOP_SDC),$(TOP_MACROS),pcl_part,$(TOP_RTL))

eqcheck-top: $(TOP_BUILD)/synth.v
	$(call equivalence,pcl_top,$(TOP_BUILD),$(TOP_MACROS),pcl_part,$(TOP_RTL),clk hclk)

# ------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it. The layout's settings name only options that OpenROAD's takes.
TOP_TREE_LIMITS = -max_skew 15

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
           OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) CLOCK_TREE_LIMITS="$(TOP_TREE_LIMITS)" \
           SDC_FILE=$(abspath $(TOP_SDC)) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) \
           -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Scripts read by each stage, with the stage that must run again when one
# of them changes
TOP_STAGES = 2_1_floorplan:flow/pcl_top/config.mk,flow/pcl_top/post_floorplan.tcl,flow/common/scan.tcl,flow/common/dont_use.tcl \
             2_2_floorplan_macro:flow/pcl_top/macros.tcl,flow/pcl_top/pins.tcl \
             2_4_floorplan_pdn:flow/pcl_top/pdn.tcl \
             3_3_place_gp:flow/pcl_top/post_global_place.tcl,flow/pcl_top/scan_chains.tcl,flow/common/scan_stitch.tcl,flow/common/spares.tcl,$(PART_ABSTRACT)/scan_chains.rpt \
             3_5_place_dp:flow/pcl_top/column_logic.tcl \
             3_6_place_repair_timing:flow/common/dont_use.tcl \
             4_1_cts:$(PART_ABSTRACT)/routed_slow.rpt,flow/pcl_top/clock.mk,flow/pcl_top/column_logic.tcl,flow/pcl_top/pre_cts.tcl,flow/pcl_top/clock_gates.tcl,flow/pcl_top/htree.tcl,flow/pcl_top/post_cts.tcl,flow/pcl_top/tap_report.tcl,flow/common/clock_trim.tcl,flow/pcl_top/scan_chains.tcl,flow/common/clock_report.tcl \
             5_1_grt:flow/pcl_top/route.mk,flow/pcl_top/column_logic.tcl,flow/pcl_top/pre_global_route.tcl,flow/pcl_top/post_global_route.tcl \
             5_2_route:flow/pcl_top/post_detail_route.tcl,flow/pcl_top/tap_report.tcl,flow/common/clock_trim.tcl \
             6_1_fill:flow/pcl_top/finish.mk,flow/pcl_top/pre_final_report.tcl

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth.v
	$(call copy_if_changed,$<,$@,$(TOP_RESULTS)/1_synth.odb)

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	$(call copy_if_changed,$<,$@,$(TOP_RESULTS)/1_synth.odb)

top-stale: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(call stale_stages,$(TOP_RESULTS),$(TOP_STAGES))

floorplan-top: top-stale
	$(TOP_FLOW) floorplan

# Placement ends with timing repair on the legal placement, which the
# clock tree then starts from.
define top_placement
	$(TOP_FLOW) place
	$(TOP_FLOW) place_repair_timing
	if [ $(TOP_RESULTS)/3_6_place_repair_timing.odb -nt $(TOP_RESULTS)/3_place.odb ]; then \
	  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb; fi
endef

place-top: top-stale
	$(top_placement)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/placed.odb
	ODB=$(TOP_BUILD)/placed.odb DEF=$(TOP_BUILD)/placed.def \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl
	ODB=$(TOP_BUILD)/placed.odb SDC=$(TOP_SDC) PLATFORM_DIR=$(KIT_DIR) CORNER_NAME=slow \
	  LIBS="$(SLOW_CELL_LIBS) $(TOP_MACROS)" REPORT=$(TOP_BUILD)/placed_slow.rpt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/report_timing.tcl > $(TOP_BUILD)/placed_slow.log 2>&1
	ODB=$(TOP_BUILD)/placed.odb SDC=$(TOP_SDC) PLATFORM_DIR=$(KIT_DIR) CORNER_NAME=fast \
	  LIBS="$(call kit_libs,FF) $(TOP_FAST_MACROS)" REPORT=$(TOP_BUILD)/placed_fast.rpt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/report_timing.tcl > $(TOP_BUILD)/placed_fast.log 2>&1
	@cat $(TOP_BUILD)/placed_slow.rpt $(TOP_BUILD)/placed_fast.rpt

TOP_LEFS = $(KIT_LEFS) $(PART_ABSTRACT)/pcl_part.lef \
           $(KIT_DIR)/lef/fakeram7_256x32.lef $(KIT_DIR)/lef/fakeram_256x64.lef

image-top: $(TOP_BUILD)/placed.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1000 LEFS="$(TOP_LEFS)" DEF=$(TOP_BUILD)/placed.def \
	  IMAGE=doc/images/pcl_top_placed.png $(OPENROAD) -exit -no_init flow/pcl_top/save_image.tcl \
	  > $(TOP_BUILD)/image.log 2>&1 || { tail -20 $(TOP_BUILD)/image.log; exit 1; }
	@ls -l doc/images/pcl_top_placed.png

# ------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------

.PHONY: cts-top grt-top route-top

cts-top: top-stale
	$(top_placement)
	$(TOP_FLOW) cts
	cp $(TOP_RESULTS)/4_1_cts.odb $(TOP_BUILD)/cts.odb

# Global routing alone, to read its congestion before detailed routing
grt-top: top-stale
	$(top_placement)
	$(TOP_FLOW) grt

route-top: top-stale
	$(top_placement)
	$(TOP_FLOW) route

# ------------------------------------------------------------------------
# Routed layout, reports and checks
# ------------------------------------------------------------------------

TOP_REPORTS  = $(TOP_WORK)/reports/asap7/pcl_top/base
TOP_FINAL    = $(TOP_BUILD)/final
TOP_PART_LIB = $(abspath $(PART_ABSTRACT))/pcl_part_slow.lib

.PHONY: final-top report-top tap-report-top image-routed-top eqcheck-final-top top

# Fill, extraction and the GDS, with each partition's layout merged in
final-top: top-stale
	$(top_placement)
	$(TOP_FLOW) finish
	for ext in odb def v gds spef; do cp $(TOP_RESULTS)/6_final.$$ext $(TOP_FINAL).$$ext; done
	cat $(TOP_REPORTS)/scan_chains.rpt $(TOP_REPORTS)/scan_order.rpt > $(TOP_BUILD)/scan_chains.rpt

# Setup at the slow corner and hold at the fast one, each in a session of
# its own, in mode func with scan_en held low as sign-off holds it
report-top: $(TOP_FINAL).odb
	ODB=$(TOP_FINAL).odb SPEF=$(TOP_FINAL).spef SDC=$(TOP_SDC) SCAN_EN=0 CORNER_NAME=slow \
	  LIBS="$(SLOW_CELL_LIBS) $(TOP_MACROS)" REPORT=$(TOP_BUILD)/routed_slow.rpt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/report_routed.tcl > $(TOP_BUILD)/routed_slow.log 2>&1
	ODB=$(TOP_FINAL).odb SPEF=$(TOP_FINAL).spef SDC=$(TOP_SDC) SCAN_EN=0 CORNER_NAME=fast \
	  LIBS="$(call kit_libs,FF) $(TOP_FAST_MACROS)" REPORT=$(TOP_BUILD)/routed_fast.rpt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/report_routed.tcl > $(TOP_BUILD)/routed_fast.log 2>&1
	@cat $(TOP_BUILD)/routed_slow.rpt $(TOP_BUILD)/routed_fast.rpt

# $(call tap_report,corner,libraries,partition view,report)
# The partition's routed report of the same corner gives its mean's lag.
define tap_report
	ODB=$(TOP_FINAL).odb SPEF=$(TOP_FINAL).spef SDC=$(TOP_SDC) LIBS="$(2)" CORNER_NAME=$(1) \
	  PARTITION=pcl_part PART_VIEW=$(3) TAP=htree_top_tap/Y CLOCK=clk VIEW_DERATE=1.05 \
	  PART_REPORT=$(abspath $(PART_ABSTRACT))/routed_$(1).rpt \
	  REPORT=$(4) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/pcl_top/tap_arrival.tcl > $(4:.rpt=.log) 2>&1 \
	  || { tail -20 $(4:.rpt=.log); exit 1; }
endef

# Late arrival at the H-tree's five taps on extracted parasitics, at SS
# and at FF, each in a session of its own
tap-report-top: $(TOP_FINAL).odb
	$(call tap_report,slow,$(SLOW_CELL_LIBS) $(TOP_MACROS),$(TOP_PART_LIB),$(TOP_BUILD)/tap_arrival.rpt)
	$(call tap_report,fast,$(call kit_libs,FF) $(TOP_FAST_MACROS),$(abspath $(PART_ABSTRACT))/pcl_part_fast.lib,$(TOP_BUILD)/tap_arrival_fast.rpt)
	@cat $(TOP_BUILD)/tap_arrival.rpt
	@sed -n '/^Tap /,/^Largest insertion, top/p' $(TOP_BUILD)/tap_arrival_fast.rpt

# Cells are drawn only when they span a few pixels, so the picture is made
# large and then scaled down.
image-routed-top: $(TOP_FINAL).def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=2400 LEFS="$(TOP_LEFS)" DEF=$(TOP_FINAL).def \
	  IMAGE=$(TOP_BUILD)/routed.png $(OPENROAD) -exit -no_init flow/pcl_top/save_image.tcl \
	  > $(TOP_BUILD)/image.log 2>&1 || { tail -20 $(TOP_BUILD)/image.log; exit 1; }
	convert $(TOP_BUILD)/routed.png -resize 800x800 -colors 64 doc/images/pcl_top_routed.png
	@ls -l doc/images/pcl_top_routed.png

# Abstract and timing views of the block for the chip, each corner in a run
# of its own, with the partition's view of the same corner and from
# constraints without driving cells
TOP_VIEW_SDC = $(TOP_BUILD)/pcl_top_views.sdc

# $(call top_view,corner name,kit corner,lef)
define top_view
	ODB=$(TOP_FINAL).odb SPEF=$(TOP_FINAL).spef SDC=$(TOP_VIEW_SDC) \
	  LIBS="$(call kit_libs,$(2)) $(abspath $(PART_ABSTRACT))/pcl_part_$(1).lib $(TOP_SRAM_LIBS)" \
	  LIBRARY=pcl_top_$(1) LIB=$(TOP_BUILD)/pcl_top_$(1).lib LEF=$(3) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_views.tcl > $(TOP_BUILD)/views_$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/views_$(1).log; exit 1; }
endef

.PHONY: views-top
views-top: THREADS = 4
views-top: $(TOP_FINAL).odb
	scripts/view_sdc.sh $(TOP_SDC) $(TOP_VIEW_SDC)
	$(call top_view,slow,SS,$(TOP_BUILD)/pcl_top.lef)
	$(call top_view,typical,TT,)
	$(call top_view,fast,FF,)
	@ls -l $(TOP_BUILD)/pcl_top.lef $(TOP_BUILD)/pcl_top_*.lib

# Equivalence of the routed top and its RTL, register by register. The
# tree builder splits clock gates into copies, a scan flop holds the
# complement of its register (SDFHx1 has only QN), and the resets are
# synchronized, so the job names the resets and allows cloned gates, gates
# taken as enables and complemented partners; clocks then have to reach the
# registers through buffers and clock gates alone.
TOP_FINAL_EQUIVALENCE = 'reset: {rst_n: 0, hresetn: 0}' 'reset_cycles: 6' 'registers: paired' \
                        'polarity: either' 'controls: plain' 'cloned_gates: allow' 'clock_gates: as_enables'

# The spare flops have no partner in the RTL, and a check register by
# register ends on them without an answer (unmatched-registers). The key
# that lets unseen registers stand (unread: spare) wants free registers,
# under which this top found no proof within 15 minutes. In func a spare
# flop loads its tied D, and its QN reaches only the next flop's SI, which
# scan_en held low does not pass. Idle spares are therefore taken off the
# netlist's copy and those scan inputs tied low.
eqcheck-final-top: $(TOP_FINAL).v
	$(call equivalence,pcl_top,$(TOP_BUILD),$(TOP_MACROS),pcl_part,$(TOP_RTL),clk hclk,$(TOP_FINAL).v,eqcheck_final,scan_en,scan_out,TOP_FINAL_EQUIVALENCE,,spare_)

# Everything of the top from its RTL, also from an empty build folder, once
# the partition's layout and views exist
top: synth-top eqcheck-top place-top check-floorplan-top final-top report-top tap-report-top image-routed-top \
     views-top scan-sim-top eqcheck-final-top

# ------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------

# TOP_CHECK_DEF names another layout, such as a bad one made to see the
# check fail.
TOP_CHECK_DEF ?= $(TOP_BUILD)/placed.def

check-floorplan-top:
	DEF=$(TOP_CHECK_DEF) LEFS="$(TOP_LEFS)" CONFIG=flow/pcl_top/config.mk \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan_top.tcl 2>&1 | grep -E '^(PASS|FAIL|check_floorplan_top)'; \
	  exit $${PIPESTATUS[0]}
