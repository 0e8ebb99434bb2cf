# ------------------------------------------------------------------------
# eco.mk  Functional ECO on the routed top
# ------------------------------------------------------------------------

# An ECO is named by ECO (its folder, flow variant and cell prefix) and
# given by three inputs:
#   ECO_PATCHES    patches applied with patch -p1 to a copy of rtl model tb sim
#   ECO_REGISTERS  the registers whose next state the patch changes, as the
#                  patched netlist names them; their fan-in cones are copied
#   ECO_START      the routed top that the ECO starts from (path without
#                  extension; its .odb, .def, .spef and the flow's fill SDC)
# and ECO_ENDPOINTS, the ports whose slack is reported before and after.
# Example: make eco ECO=eco2 ECO_PATCHES=eco/eco2_rtl.patch \
#            ECO_REGISTERS='u_ahb_regs.hresp$$_DFFE_PP_' ECO_ENDPOINTS=hresp
# Release 1.1's ECO 1 was made so on release 1.0's routed top; its inputs
# stand in that release's commit.

ECO           ?= eco
ECO_PATCHES   ?=
ECO_REGISTERS ?=
ECO_START     ?= $(TOP_FINAL)
ECO_ENDPOINTS ?=

ECO_BUILD   = $(BUILD)/$(ECO)
ECO_SRC     = $(ECO_BUILD)/src
ECO_RTL     = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_RESULTS = $(TOP_WORK)/results/asap7/pcl_top/$(ECO)
ECO_FINAL   = $(ECO_BUILD)/final
ECO_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO) \
              OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
              SDC_FILE=$(abspath $(TOP_SDC)) PART_ABSTRACT=$(abspath $(PART_ABSTRACT))

.PHONY: eco-sources eco-synth eco-eqcheck eco-layout eco-eqcheck-final eco-report eco-wires \
        eco-endpoints eco-xprop eco-scan-sim eco-views eco-checks eco

# ------------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------------

# Files whose content is unchanged keep their dates, so that only what a
# patch touches is made again.
eco-sources:
	test -n "$(ECO_PATCHES)" || { echo "eco: ECO_PATCHES is empty"; exit 1; }
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r rtl model tb sim $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

eco-synth: eco-sources
	$(MAKE) --no-print-directory $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_RTL) $(wildcard $(ECO_SRC)/rtl/*.vh) $(TOP_SDC) $(TOP_MACROS) tools/synth.tcl
	$(call synthesize,pcl_top,$(ECO_BUILD),$(TOP_SDC),$(TOP_MACROS),pcl_part,$(ECO_RTL),,,$(ECO_SRC)/rtl)

eco-eqcheck: $(ECO_BUILD)/synth.v
	$(call equivalence,pcl_top,$(ECO_BUILD),$(TOP_MACROS),pcl_part,$(ECO_RTL),clk hclk,,,,,,$(ECO_SRC)/rtl)

# ------------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------------

$(ECO_BUILD)/eco_cells.tcl: $(ECO_BUILD)/synth.v scripts/eco_cones.py
	test -n "$(ECO_REGISTERS)" || { echo "eco: ECO_REGISTERS is empty"; exit 1; }
	scripts/eco_cones.py $< $(foreach register,$(ECO_REGISTERS),--register '$(register)') \
	  --prefix $(ECO) --out $@

# The ECO writes the fill stage's database of its own flow variant, from
# which the final report extracts parasitics and the GDS is merged.
eco-layout: $(ECO_FINAL).odb

$(ECO_FINAL).odb: $(ECO_BUILD)/eco_cells.tcl $(ECO_START).odb flow/pcl_top/eco.tcl
	rm -rf $(ECO_RESULTS) $(TOP_WORK)/logs/asap7/pcl_top/$(ECO) $(TOP_WORK)/reports/asap7/pcl_top/$(ECO)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START).odb $(ECO_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/eco_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/pcl_top/eco.tcl) ECO_CELLS=$(abspath $<) ECO_PREFIX=$(ECO) \
	  RUN_LOG_NAME_STEM=6_0_eco > $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	grep -E '^eco: ' $(ECO_BUILD)/eco.log
	$(ECO_FLOW) do-6_report do-gds > $(ECO_BUILD)/finish.log 2>&1 || { tail -30 $(ECO_BUILD)/finish.log; exit 1; }
	cp $(TOP_WORK)/reports/asap7/pcl_top/$(ECO)/eco_changes.rpt $(ECO_BUILD)/eco_changes.rpt
	for ext in def v gds spef odb; do cp $(ECO_RESULTS)/6_final.$$ext $(ECO_FINAL).$$ext; done

# ------------------------------------------------------------------------
# Equivalence, reports and views of the ECO top
# ------------------------------------------------------------------------

# Idle spares leave the netlist's copy, as for the routed top
eco-eqcheck-final: $(ECO_FINAL).v
	$(call equivalence,pcl_top,$(ECO_BUILD),$(TOP_MACROS),pcl_part,$(ECO_RTL),clk hclk,$(ECO_FINAL).v,eqcheck_final,scan_en,scan_out,TOP_FINAL_EQUIVALENCE,$(ECO_SRC)/rtl,spare_)

eco-report: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory report-top tap-report-top TOP_FINAL=$(ECO_FINAL) TOP_BUILD=$(ECO_BUILD)

# Wires changed by the ECO, against its start
eco-wires: $(ECO_FINAL).def
	scripts/eco_wire_diff.py $(ECO_START).def $(ECO_FINAL).def $(ECO_BUILD)/eco_changes.rpt \
	  > $(ECO_BUILD)/wires.rpt
	@head -5 $(ECO_BUILD)/wires.rpt

# $(call endpoint_slack,final layout,corner name,kit corner,macro libraries,report)
define endpoint_slack
	ODB=$(1).odb SPEF=$(1).spef SDC=$(TOP_SDC) SCAN_EN=0 CORNER_NAME=$(2) \
	  LIBS="$(call kit_libs,$(3)) $(4)" ENDPOINTS='$(ECO_ENDPOINTS_TIMED)' REPORT=$(5) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/endpoint_slack.tcl > $(5:.rpt=.log) 2>&1 \
	  || { tail -20 $(5:.rpt=.log); exit 1; }
endef

ECO_ENDPOINTS_TIMED = $(ECO_ENDPOINTS) $(subst $$$$,$$,$(ECO_REGISTERS))

eco-endpoints: $(ECO_FINAL).odb
	$(call endpoint_slack,$(ECO_START),slow,SS,$(TOP_MACROS),$(ECO_BUILD)/endpoints_before_slow.rpt)
	$(call endpoint_slack,$(ECO_START),fast,FF,$(TOP_FAST_MACROS),$(ECO_BUILD)/endpoints_before_fast.rpt)
	$(call endpoint_slack,$(ECO_FINAL),slow,SS,$(TOP_MACROS),$(ECO_BUILD)/endpoints_after_slow.rpt)
	$(call endpoint_slack,$(ECO_FINAL),fast,FF,$(TOP_FAST_MACROS),$(ECO_BUILD)/endpoints_after_fast.rpt)
	paste $(ECO_BUILD)/endpoints_before_slow.rpt $(ECO_BUILD)/endpoints_after_slow.rpt | awk 'NR > 2 {printf "%-40s SS setup %8s -> %8s\n", $$1, $$2, $$5}'
	paste $(ECO_BUILD)/endpoints_before_fast.rpt $(ECO_BUILD)/endpoints_after_fast.rpt | awk 'NR > 2 {printf "%-40s FF hold  %8s -> %8s\n", $$1, $$3, $$6}'

# ------------------------------------------------------------------------
# Four-state run and scan flush on the ECO netlist
# ------------------------------------------------------------------------

ECO_SIM_CELLS = $(ECO_BUILD)/sim_cells
ECO_XPROP_LOG = $(ECO_BUILD)/xprop.log

# The patched bench's four-state run on the routed ECO top, with the routed
# partition in all four places and the kit's cell models (copied for each
# threshold, as for the scan flush)
eco-xprop: $(ECO_FINAL).v $(PART_BUILD)/final.v eco-sources
	rm -rf $(ECO_SIM_CELLS) && mkdir -p $(ECO_SIM_CELLS)
	for vt in R L SL; do \
	  for model in $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(ECO_SIM_CELLS)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	$(POPPY) sim --timescale 1ns/1ps -I $(ECO_SRC)/rtl --threads $(THREADS) --build-threads $(THREADS) \
	  $(TOP_SCAN_MODELS) $(ECO_FINAL).v $(PART_BUILD)/final.v \
	  $$(for model in $(ECO_SIM_CELLS)/*.v; do echo -v $$model; done) \
	  $(addprefix $(ECO_SRC)/,$(SIM_BENCH)) --top pcl_tb -nospecify --seed $(SIM_SEED) \
	  +test=xprop +period_ns=$(SIM_PERIOD) > $(ECO_XPROP_LOG) 2>&1; status=$$?; \
	tail -3 $(ECO_XPROP_LOG); \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(ECO_XPROP_LOG) || ! grep -q '^BENCH PASS' $(ECO_XPROP_LOG); then \
	  echo "eco-xprop: failed (exit $$status), see $(ECO_XPROP_LOG)"; exit 1; fi

# Every chain flushed through the routed ECO top; a functional ECO adds no
# flop, so the chains are those of its start.
eco-scan-sim:
	$(MAKE) --no-print-directory scan-sim-top TOP_SCAN_NETLIST=$(ECO_FINAL).v TOP_SCAN_LOG=$(ECO_BUILD)/scan_sim.log

# ------------------------------------------------------------------------
# Hand-off views and project checks of the ECO top
# ------------------------------------------------------------------------

eco-views: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory views-top TOP_FINAL=$(ECO_FINAL) TOP_BUILD=$(ECO_BUILD)

ECO_CHECK_VARS = CHECKS_BUILD=$(ECO_BUILD)/checks SDC_OUT=$(ECO_BUILD)/sdc TOP_FINAL=$(ECO_FINAL) \
                 CHECK_TOP_DEF=$(ECO_FINAL).def CHECK_TOP_NETLIST=$(ECO_FINAL).v \
                 CHECK_TOP_SPEF_SS=$(ECO_FINAL).spef CHECK_TOP_SPEF_FF=$(ECO_FINAL).spef

eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

# Everything of an ECO from its start
eco: eco-synth eco-eqcheck eco-layout eco-eqcheck-final eco-report eco-endpoints eco-wires eco-views
