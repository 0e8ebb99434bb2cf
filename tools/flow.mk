# ------------------------------------------------------------------------
# flow.mk  Synthesis, equivalence and layout targets
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Tools and kit
# ------------------------------------------------------------------------

GATESYN    ?= gatesyn
EQCHECK    ?= eqcheck
LAYPNR     ?= /usr/local/bin/laypnr
OPENROAD   ?= openroad
FLOW_HOME  ?= /opt/orfs/flow
KIT_DIR     = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
KIT_LEFS    = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cell libraries of one corner (SS, TT or FF) in all three thresholds. The
# first threshold named sets the units of synthesis.
FLOW_VTS = LVT RVT SLVT
kit_libs = $(foreach vt,$(FLOW_VTS),\
             $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
             $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_CELL_LIBS = $(call kit_libs,SS)

# Instantiated clock gates stay in the netlist whatever this list says.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*
SIGNOFF_SDC_DIR = /opt/signoff

# ------------------------------------------------------------------------
# Common recipes
# ------------------------------------------------------------------------

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(strip $(1)),'$(item)'))

# $(call synthesize,top,build folder,sdc,macro libraries,black boxes,sources,resets,kept modules[,include folder])
define synthesize
	@mkdir -p $(2)
	rm -rf $(2)/stages
	set -o pipefail; $(GATESYN) tools/synth.tcl -top $(1) -out $(2)/synth.v -stages $(2)/stages \
	  -sdc $(3) -sdc_dir $(SIGNOFF_SDC_DIR) -include $(or $(9),rtl) -threads $(THREADS) \
	  $(foreach lib,$(SLOW_CELL_LIBS) $(4),-lib $(lib)) \
	  $(foreach box,$(5),-blackbox $(box)) \
	  $(foreach reset,$(7),-reset $(reset)) \
	  $(foreach module,$(8),-keep $(module)) \
	  $(foreach cell,$(SYNTH_DONT_USE),-dont_use '$(cell)') \
	  $(6) 2>&1 | tee $(2)/synth.log
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(2)/synth.log
endef

# $(call equivalence,top,build folder,macro libraries,black boxes,sources,clocks[,netlist,folder[,scan enable,scan outputs[,variable[,include folder[,spare prefix]]]]])
# The netlist is synthesis's, with its stages as hints, unless another one is
# given. eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below. A netlist
# with scan chains is compared in functional mode: the scan enable is held
# low, and the scan outputs, which the RTL ties low, are taken off the
# reference and turned into wires in a copy of the netlist. The variable
# holds further lines of the job, each in quotes. Idle spare cells named
# by the prefix are taken off the copy, and the scan inputs that spare
# flops fed are tied low.
define equivalence
	rm -rf $(2)/$(or $(8),eqcheck)
	mkdir -p $(2)/$(or $(8),eqcheck)/in
	$(GATESYN) ref --top $(1) -I $(or $(12),rtl) \
	  $(foreach lib,$(SLOW_CELL_LIBS) $(3),--lib $(lib)) \
	  $(foreach box,$(4),--blackbox $(box)) \
	  $(foreach port,$(10),--remove-port $(port)) \
	  -o $(2)/$(or $(8),eqcheck)/in/ref.v --findings $(2)/$(or $(8),eqcheck)/in/ref.findings $(5)
	cp $(or $(7),$(2)/synth.v) $(2)/$(or $(8),eqcheck)/in/netlist.v
	$(if $(10),scripts/drop_outputs.pl $(2)/$(or $(8),eqcheck)/in/netlist.v $(10))
	$(if $(13),scripts/drop_spares.pl $(2)/$(or $(8),eqcheck)/in/netlist.v $(13))
	$(if $(7),,cp -r $(2)/stages $(2)/eqcheck/in/stages)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call yaml_list,$(SLOW_CELL_LIBS) $(3))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call yaml_list,$(6))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  $(if $(9),echo "constants: {$(9): 0}";) \
	  $(if $(11),printf '%s\n' $($(11));) \
	  $(if $(7),,echo "hints: ['in/stages']";) \
	  echo "report_json: report.json"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; } > $(2)/$(or $(8),eqcheck)/job.yaml
	cd "$$(realpath $(2)/$(or $(8),eqcheck))" && $(EQCHECK) --config job.yaml \
	  > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log | cut -c1-160; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi
endef

# $(call report_timing,build folder,sdc,macro libraries)
# Setup is read at the slow corner and hold at the fast one, each in a
# run of its own.
define report_timing
	ODB=$(1)/placed.odb SDC=$(2) PLATFORM_DIR=$(KIT_DIR) CORNER_NAME=slow \
	  LIBS="$(SLOW_CELL_LIBS) $(3)" REPORT=$(1)/placed_slow.rpt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/report_timing.tcl > $(1)/placed_slow.log 2>&1
	ODB=$(1)/placed.odb SDC=$(2) PLATFORM_DIR=$(KIT_DIR) CORNER_NAME=fast \
	  LIBS="$(call kit_libs,FF) $(3)" REPORT=$(1)/placed_fast.rpt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/report_timing.tcl > $(1)/placed_fast.log 2>&1
	@cat $(1)/placed_slow.rpt $(1)/placed_fast.rpt
endef

# $(call ci_checks,database,sdc,macro libraries)
# The constraints are read as sign-off reads them, once for each mode, with
# scan_en held in both.
define ci_checks
	ODB=$(1) SDC=$(2) LIBS="$(SLOW_CELL_LIBS) $(3)" SIGNOFF_MODE=func SCAN_EN=0 \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/ci_checks.tcl 2>&1 | grep -E '^(PASS|FAIL|ci checks)'; \
	  test $${PIPESTATUS[0]} -eq 0
	ODB=$(1) SDC=$(2) LIBS="$(SLOW_CELL_LIBS) $(3)" SIGNOFF_MODE=shift \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/ci_checks.tcl 2>&1 | grep -E '^(PASS|FAIL|ci checks)'; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# $(call stale_stages,results folder,stage list)
# Each stage keeps a digest of the scripts that it reads beside its
# database. When the content of one of them changes, the database goes,
# so that the stage and all after it run again; dates do not count.
define stale_stages
	@for entry in $(2); do \
	  stage=$${entry%%:*}; \
	  digest=$$(cat $$(echo $${entry#*:} | tr , ' ') | sha1sum | cut -c1-40); \
	  if [ -f $(1)/$$stage.odb ] && [ "$$(cat $(1)/$$stage.inputs 2>/dev/null)" != "$$digest" ]; then \
	    echo "scripts of $$stage changed: $$stage runs again"; rm -f $(1)/$$stage.odb; \
	  fi; \
	  mkdir -p $(1); echo $$digest > $(1)/$$stage.inputs; \
	done
endef

# $(call copy_if_changed,source,target,first database)
# A netlist or SDC that is new in content replaces the flow's copy and
# drops its first database, so that every stage runs again.
define copy_if_changed
	@mkdir -p $(dir $(2))
	@if ! cmp -s $(1) $(2); then echo "$(1) changed"; cp $(1) $(2); rm -f $(3); else touch $(2); fi
endef

# ------------------------------------------------------------------------
# pcl_part
# ------------------------------------------------------------------------

PART_BUILD   = $(BUILD)/pcl_part
PART_RTL    ?= rtl/pcl_part.v rtl/pcl_match_and.v rtl/pcl_ffc_stage.v rtl/pcl_sram_match.v \
               rtl/pcl_clock_gate.v
PART_SDC    ?= constraints/pcl_part.sdc
PART_MACROS  = $(KIT_LIB_DIR)/fakeram7_64x256.lib
PART_KEEP    = pcl_match_and
PART_CONFIG  = $(abspath flow/pcl_part/config.mk)
PART_WORK    = $(abspath $(PART_BUILD))/orfs
PART_RESULTS = $(PART_WORK)/results/asap7/pcl_part/base

# The flow takes the netlist as it stands: make gets its two synthesis
# results as old files, so it never runs its own synthesis. The repair of
# the routed layout uses the layout tool's own commands, so its hook stands
# here and not among the layout's scripts.
PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) FLOW_VARIANT=base \
            OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
            SDC_FILE=$(abspath $(PART_SDC)) PART_BUILD=$(abspath $(PART_BUILD)) \
            POST_DETAIL_ROUTE_TCL=$(abspath tools/hooks/part_post_detail_route.tcl) \
            -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc

# Scripts read by each stage, with the stage that must run again when one
# of them changes
PART_STAGES = 2_1_floorplan:flow/pcl_part/config.mk,flow/pcl_part/post_floorplan.tcl,flow/common/scan.tcl,flow/common/dont_use.tcl \
              2_2_floorplan_macro:flow/pcl_part/geometry.tcl \
              2_4_floorplan_pdn:flow/pcl_part/pins.tcl \
              3_3_place_gp:flow/pcl_part/post_global_place.tcl,flow/common/scan_stitch.tcl,flow/common/spares.tcl,flow/pcl_part/geometry.tcl \
              3_6_place_repair_timing:flow/common/dont_use.tcl \
              4_1_cts:flow/pcl_part/clock.mk,flow/pcl_part/wire_rc.tcl,flow/pcl_part/pre_cts.tcl,flow/pcl_part/post_cts.tcl,flow/common/clock_report.tcl \
              5_1_grt:flow/pcl_part/route.mk,flow/pcl_part/pre_global_route.tcl,flow/pcl_part/post_global_route.tcl \
              5_2_route:tools/hooks/part_post_detail_route.tcl,flow/common/clock_trim.tcl

.PHONY: synth-part eqcheck-part floorplan-part gpl-part place-part image-part \
        check-floorplan-part ci-part part-stale

synth-part: $(PART_BUILD)/synth.v

$(PART_BUILD)/synth.v: $(PART_RTL) $(wildcard rtl/*.vh) $(PART_SDC) tools/synth.tcl
	$(call synthesize,pcl_part,$(PART_BUILD),$(PART_SDC),$(PART_MACROS),,$(PART_RTL),rst_n,$(PART_KEEP))

eqcheck-part: $(PART_BUILD)/synth.v
	$(call equivalence,pcl_part,$(PART_BUILD),$(PART_MACROS),,$(PART_RTL),clk)

$(PART_RESULTS)/1_2_yosys.v: $(PART_BUILD)/synth.v
	$(call copy_if_changed,$<,$@,$(PART_RESULTS)/1_synth.odb)

$(PART_RESULTS)/1_2_yosys.sdc: $(PART_SDC)
	$(call copy_if_changed,$<,$@,$(PART_RESULTS)/1_synth.odb)

part-stale: $(PART_RESULTS)/1_2_yosys.v $(PART_RESULTS)/1_2_yosys.sdc
	$(call stale_stages,$(PART_RESULTS),$(PART_STAGES))

floorplan-part: part-stale
	$(PART_FLOW) floorplan

gpl-part: part-stale
	$(PART_FLOW) $(PART_RESULTS)/3_3_place_gp.odb

# Placement ends with timing repair on the legal placement, which the
# clock tree then starts from: the repaired database replaces the flow's
# placement result whenever it is newer.
define part_placement
	$(PART_FLOW) place
	$(PART_FLOW) place_repair_timing
	if [ $(PART_RESULTS)/3_6_place_repair_timing.odb -nt $(PART_RESULTS)/3_place.odb ]; then \
	  cp $(PART_RESULTS)/3_6_place_repair_timing.odb $(PART_RESULTS)/3_place.odb; fi
endef

# openroad cannot read laypnr's database, so the placed layout also goes
# out as DEF.
place-part: part-stale
	$(part_placement)
	cp $(PART_RESULTS)/3_6_place_repair_timing.odb $(PART_BUILD)/placed.odb
	ODB=$(PART_BUILD)/placed.odb DEF=$(PART_BUILD)/placed.def \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_def.tcl
	$(call report_timing,$(PART_BUILD),$(PART_SDC),$(PART_MACROS))

# ------------------------------------------------------------------------
# pcl_part: clock tree, routing and finishing
# ------------------------------------------------------------------------

.PHONY: cts-part grt-part route-part

cts-part: part-stale
	$(part_placement)
	$(PART_FLOW) cts

# Global routing alone, to read its congestion before detailed routing
grt-part: part-stale
	$(part_placement)
	$(PART_FLOW) grt

route-part: part-stale
	$(part_placement)
	$(PART_FLOW) route

# PART_CHECK_DEF names another layout, such as a bad one made to see the
# check fail.
PART_CHECK_DEF ?= $(PART_BUILD)/placed.def

check-floorplan-part: $(PART_CHECK_DEF)
	CONFIG=flow/pcl_part/config.mk DEF=$< LEFS="$(KIT_LEFS) $(KIT_DIR)/lef/fakeram7_64x256.lef" \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check_floorplan)'; \
	  test $${PIPESTATUS[0]} -eq 0

# CI runs the flow through global placement only, and proves that netlist
# equal to the RTL as well.
ci-part: eqcheck-part gpl-part
	$(call ci_checks,$(PART_RESULTS)/3_3_place_gp.odb,$(PART_SDC),$(PART_MACROS))
	ODB=$(PART_RESULTS)/3_3_place_gp.odb VERILOG=$(PART_BUILD)/global_place.v \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_netlist.tcl > /dev/null
	$(call equivalence,pcl_part,$(PART_BUILD),$(PART_MACROS),,$(PART_RTL),clk,$(PART_BUILD)/global_place.v,eqcheck_place,scan_en,scan_out)

# Cells are drawn only when they span a few pixels, so the picture is made
# large and then scaled down.
image-part: $(PART_BUILD)/placed.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=3200 LEFS="$(KIT_LEFS) $(KIT_DIR)/lef/fakeram7_64x256.lef" \
	  DEF=$(PART_BUILD)/placed.def \
	  IMAGE=$(PART_BUILD)/placed.png \
	  $(OPENROAD) -exit -no_init flow/common/save_image.tcl
	convert $(PART_BUILD)/placed.png -resize 800x800 -colors 64 doc/images/pcl_part_placed.png

# ------------------------------------------------------------------------
# pcl_part: routed layout, views and checks
# ------------------------------------------------------------------------

POPPY         ?= poppy
PART_LEFS      = $(KIT_LEFS) $(KIT_DIR)/lef/fakeram7_64x256.lef
PART_REPORTS   = $(PART_WORK)/reports/asap7/pcl_part/base
PART_FINAL     = $(PART_BUILD)/final
PART_VIEW_SDC  = $(PART_BUILD)/pcl_part_views.sdc
SCAN_NETLIST  ?= $(PART_FINAL).v
SIM_CELLS      = $(PART_BUILD)/sim_cells

.PHONY: final-part report-part views-part scan-sim-part eqcheck-final-part image-routed-part part

# The flow's last stages add fill, extract the layout and stream the GDS,
# in which the SRAMs stay black boxes.
final-part: part-stale
	$(part_placement)
	$(PART_FLOW) finish
	for ext in odb def v gds spef; do cp $(PART_RESULTS)/6_final.$$ext $(PART_FINAL).$$ext; done
	cp $(PART_REPORTS)/scan_chains.rpt $(PART_BUILD)/scan_chains.rpt

# Setup at the slow corner and hold at the fast one, each in a run of
# its own, in mode func with scan_en held low as sign-off holds it
report-part: $(PART_FINAL).odb
	ODB=$(PART_FINAL).odb SPEF=$(PART_FINAL).spef SDC=$(PART_SDC) SCAN_EN=0 CORNER_NAME=slow \
	  LIBS="$(SLOW_CELL_LIBS) $(PART_MACROS)" REPORT=$(PART_BUILD)/routed_slow.rpt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/report_routed.tcl > $(PART_BUILD)/routed_slow.log 2>&1
	ODB=$(PART_FINAL).odb SPEF=$(PART_FINAL).spef SDC=$(PART_SDC) SCAN_EN=0 CORNER_NAME=fast \
	  LIBS="$(call kit_libs,FF) $(PART_MACROS)" REPORT=$(PART_BUILD)/routed_fast.rpt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/report_routed.tcl > $(PART_BUILD)/routed_fast.log 2>&1
	@cat $(PART_BUILD)/routed_slow.rpt $(PART_BUILD)/routed_fast.rpt

# Abstract and timing views for the top. Each corner's view is written in a
# run of its own, from constraints without driving cells.
# $(call part_view,corner name,kit corner,lef)
define part_view
	ODB=$(PART_FINAL).odb SPEF=$(PART_FINAL).spef SDC=$(PART_VIEW_SDC) \
	  LIBS="$(call kit_libs,$(2)) $(PART_MACROS)" LIBRARY=pcl_part_$(1) \
	  LIB=$(PART_BUILD)/pcl_part_$(1).lib LEF=$(3) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/write_views.tcl > $(PART_BUILD)/views_$(1).log 2>&1
endef

views-part: $(PART_FINAL).odb
	scripts/view_sdc.sh $(PART_SDC) $(PART_VIEW_SDC)
	$(call part_view,slow,SS,$(PART_BUILD)/pcl_part.lef)
	$(call part_view,typical,TT,)
	$(call part_view,fast,FF,)
	@ls -l $(PART_BUILD)/pcl_part.lef $(PART_BUILD)/pcl_part_*.lib

# Scan shift through both chains of a netlist, by default the routed one.
# The kit's cell models come in RVT only, so each gets a copy for LVT and
# SLVT at run time.
scan-sim-part: $(SCAN_NETLIST) $(PART_BUILD)/scan_chains.rpt
	rm -rf $(SIM_CELLS) && mkdir -p $(SIM_CELLS)
	for vt in R L SL; do \
	  for model in $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SIM_CELLS)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	set -o pipefail; set -- $$(awk '/^chain/ {print $$4}' $(PART_BUILD)/scan_chains.rpt); \
	$(POPPY) sim tb/scan_shift_tb.sv $(SCAN_NETLIST) sim/icg_model.v sim/fakeram7_64x256.v \
	  $$(for model in $(SIM_CELLS)/*.v; do echo -v $$model; done) --top scan_shift_tb -nospecify \
	  +chain0=$$1 +chain1=$$2 +flops=$$(grep -c '^ *SDFH' $(SCAN_NETLIST)) \
	  > $(PART_BUILD)/scan_sim.log 2>&1; status=$$?; \
	grep 'scan shift' $(PART_BUILD)/scan_sim.log; exit $$status

eqcheck-final-part: $(PART_FINAL).v
	$(call equivalence,pcl_part,$(PART_BUILD),$(PART_MACROS),,$(PART_RTL),clk,$(PART_FINAL).v,eqcheck_final,scan_en,scan_out)

image-routed-part: $(PART_FINAL).def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=3200 LEFS="$(PART_LEFS)" DEF=$(PART_FINAL).def \
	  IMAGE=$(PART_BUILD)/routed.png $(OPENROAD) -exit -no_init flow/common/save_image.tcl > $(PART_BUILD)/image.log 2>&1
	convert $(PART_BUILD)/routed.png -resize 800x800 -colors 64 doc/images/pcl_part_routed.png
	@ls -l doc/images/pcl_part_routed.png

# Everything of the partition from its RTL, also from an empty build
# folder. The later targets read the files of the earlier ones.
.NOTPARALLEL: part
part: synth-part eqcheck-part place-part final-part report-part views-part scan-sim-part \
      eqcheck-final-part image-routed-part
