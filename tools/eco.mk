# ------------------------------------------------------------------------
# eco.mk  ECO 1 on the routed top of release 1.0
# ------------------------------------------------------------------------

ECO1_BUILD = $(BUILD)/eco1
ECO1_RTL   = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

# The ECO's top runs beside other work, so it keeps to four threads.
ECO1_TARGETS = eco1-synth eco1-eqcheck $(ECO1_BUILD)/synth.v
$(ECO1_TARGETS): THREADS = 4

.PHONY: eco1-synth eco1-eqcheck

# ------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------

# The same run as release 1.0's, on the patched copy
eco1-synth:
	$(MAKE) --no-print-directory eco1-sources
	$(MAKE) --no-print-directory $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.v: $(ECO1_RTL) $(wildcard $(ECO1_SRC)/rtl/*.vh) $(TOP_SDC) $(TOP_MACROS) tools/synth.tcl
	$(call synthesize,pcl_top,$(ECO1_BUILD),$(TOP_SDC),$(TOP_MACROS),pcl_part,$(ECO1_RTL),,,$(ECO1_SRC)/rtl)

# The patched netlist against the patched RTL
eco1-eqcheck: $(ECO1_BUILD)/synth.v
	$(call equivalence,pcl_top,$(ECO1_BUILD),$(TOP_MACROS),pcl_part,$(ECO1_RTL),clk hclk,,,,,,$(ECO1_SRC)/rtl)

# ------------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------------

# The registers whose next state the patch changes: the response flops,
# which now also answer ERROR at an unmapped offset, and bit 4 of the read
# data, which carries the revision in INFO. Sign-off's equivalence check
# of the result against the patched netlist proves that no other register
# changed.
ECO1_REGISTERS = u_ahb_regs.hresp$$_DFFE_PP_ u_ahb_regs.hreadyout$$_DFFE_PP_ u_ahb_regs.hrdata[4]$$_DFF_P_

ECO1_RESULTS = $(TOP_WORK)/results/asap7/pcl_top/eco1
ECO1_FINAL   = $(ECO1_BUILD)/final
ECO1_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco1 \
               OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
               SDC_FILE=$(abspath $(TOP_SDC)) PART_ABSTRACT=$(abspath $(PART_ABSTRACT))

$(ECO1_BUILD)/eco_cells.tcl: $(ECO1_BUILD)/synth.v scripts/eco_cones.py
	scripts/eco_cones.py $< $(foreach register,$(ECO1_REGISTERS),--register '$(register)') --out $@

# The routed top of release 1.0 is the start. The ECO writes the fill
# stage's database of its own flow variant, from which the final report
# extracts parasitics and the GDS is merged as for release 1.0.
.PHONY: eco1-layout
eco1-layout: THREADS = 4
eco1-layout: $(ECO1_FINAL).odb

$(ECO1_FINAL).odb: $(ECO1_BUILD)/eco_cells.tcl $(TOP_FINAL).odb flow/pcl_top/eco.tcl
	rm -rf $(ECO1_RESULTS) $(TOP_WORK)/logs/asap7/pcl_top/eco1 $(TOP_WORK)/reports/asap7/pcl_top/eco1
	mkdir -p $(ECO1_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/eco_start.sdc
	$(ECO1_FLOW) run RUN_SCRIPT=$(abspath flow/pcl_top/eco.tcl) ECO_CELLS=$(abspath $<) \
	  RUN_LOG_NAME_STEM=6_0_eco > $(ECO1_BUILD)/eco.log 2>&1 || { tail -30 $(ECO1_BUILD)/eco.log; exit 1; }
	grep -E '^eco: ' $(ECO1_BUILD)/eco.log
	$(ECO1_FLOW) do-6_report do-gds > $(ECO1_BUILD)/finish.log 2>&1 || { tail -30 $(ECO1_BUILD)/finish.log; exit 1; }
	cp $(TOP_WORK)/reports/asap7/pcl_top/eco1/eco_changes.rpt $(ECO1_BUILD)/eco_changes.rpt
	for ext in def v gds spef odb; do cp $(ECO1_RESULTS)/6_final.$$ext $(ECO1_FINAL).$$ext; done

# ------------------------------------------------------------------------
# Equivalence, reports and views of the ECO top
# ------------------------------------------------------------------------

.PHONY: eco1-eqcheck-final eco1-report eco1-wires

# The routed ECO top against the patched RTL, as for release 1.0's top
eco1-eqcheck-final: THREADS = 4
eco1-eqcheck-final: $(ECO1_FINAL).v
	$(call equivalence,pcl_top,$(ECO1_BUILD),$(TOP_MACROS),pcl_part,$(ECO1_RTL),clk hclk,$(ECO1_FINAL).v,eqcheck_final,scan_en,scan_out,TOP_FINAL_EQUIVALENCE,$(ECO1_SRC)/rtl)

# Setup at SS and hold at FF, each in a session of its own, and the ports
# whose registers the patch changed, before and after
ECO1_ENDPOINTS = hresp hreadyout hrdata*

eco1-report: THREADS = 4
eco1-report: $(ECO1_FINAL).odb
	$(MAKE) --no-print-directory report-top tap-report-top TOP_FINAL=$(ECO1_FINAL) TOP_BUILD=$(ECO1_BUILD)

# Wires changed by the ECO, against the routed top of release 1.0
eco1-wires: $(ECO1_FINAL).def
	scripts/eco_wire_diff.py $(TOP_FINAL).def $(ECO1_FINAL).def $(ECO1_BUILD)/eco_changes.rpt \
	  > $(ECO1_BUILD)/wires.rpt
	@head -5 $(ECO1_BUILD)/wires.rpt

# $(call endpoint_slack,final layout,corner name,kit corner,macro libraries,report)
define endpoint_slack
	ODB=$(1).odb SPEF=$(1).spef SDC=$(TOP_SDC) SCAN_EN=0 CORNER_NAME=$(2) \
	  LIBS="$(call kit_libs,$(3)) $(4)" ENDPOINTS='$(ECO1_ENDPOINTS_TIMED)' REPORT=$(5) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/common/endpoint_slack.tcl > $(5:.rpt=.log) 2>&1 \
	  || { tail -20 $(5:.rpt=.log); exit 1; }
endef

ECO1_ENDPOINTS_TIMED = $(ECO1_ENDPOINTS) $(subst $$$$,$$,$(ECO1_REGISTERS))

.PHONY: eco1-endpoints
eco1-endpoints: THREADS = 4
eco1-endpoints: $(ECO1_FINAL).odb
	$(call endpoint_slack,$(TOP_FINAL),slow,SS,$(TOP_MACROS),$(ECO1_BUILD)/endpoints_before_slow.rpt)
	$(call endpoint_slack,$(TOP_FINAL),fast,FF,$(TOP_FAST_MACROS),$(ECO1_BUILD)/endpoints_before_fast.rpt)
	$(call endpoint_slack,$(ECO1_FINAL),slow,SS,$(TOP_MACROS),$(ECO1_BUILD)/endpoints_after_slow.rpt)
	$(call endpoint_slack,$(ECO1_FINAL),fast,FF,$(TOP_FAST_MACROS),$(ECO1_BUILD)/endpoints_after_fast.rpt)
	paste $(ECO1_BUILD)/endpoints_before_slow.rpt $(ECO1_BUILD)/endpoints_after_slow.rpt | awk 'NR > 2 {printf "%-40s SS setup %8s -> %8s\n", $$1, $$2, $$5}'
	paste $(ECO1_BUILD)/endpoints_before_fast.rpt $(ECO1_BUILD)/endpoints_after_fast.rpt | awk 'NR > 2 {printf "%-40s FF hold  %8s -> %8s\n", $$1, $$3, $$6}'

# ------------------------------------------------------------------------
# Four-state run and scan flush on the ECO netlist
# ------------------------------------------------------------------------

.PHONY: eco1-xprop eco1-scan-sim

# The patched bench's four-state run on the routed ECO top, with the routed
# partition in all four places and the kit's cell models (copied for each
# threshold, as for the scan flush)
ECO1_SIM_CELLS = $(ECO1_BUILD)/sim_cells
ECO1_XPROP_LOG = $(ECO1_BUILD)/xprop.log

eco1-xprop: THREADS = 4
eco1-xprop: $(ECO1_FINAL).v $(PART_BUILD)/final.v
	$(MAKE) --no-print-directory eco1-sources
	rm -rf $(ECO1_SIM_CELLS) && mkdir -p $(ECO1_SIM_CELLS)
	for vt in R L SL; do \
	  for model in $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(ECO1_SIM_CELLS)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	$(POPPY) sim --timescale 1ns/1ps -I $(ECO1_SRC)/rtl --threads $(THREADS) --build-threads $(THREADS) \
	  $(TOP_SCAN_MODELS) $(ECO1_FINAL).v $(PART_BUILD)/final.v \
	  $$(for model in $(ECO1_SIM_CELLS)/*.v; do echo -v $$model; done) \
	  $(addprefix $(ECO1_SRC)/,$(SIM_BENCH)) --top pcl_tb -nospecify --seed $(SIM_SEED) \
	  +test=xprop +period_ns=$(SIM_PERIOD) > $(ECO1_XPROP_LOG) 2>&1; status=$$?; \
	tail -3 $(ECO1_XPROP_LOG); \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(ECO1_XPROP_LOG) || ! grep -q '^BENCH PASS' $(ECO1_XPROP_LOG); then \
	  echo "eco1-xprop: failed (exit $$status), see $(ECO1_XPROP_LOG)"; exit 1; fi

# Every chain flushed through the routed ECO top; the chains are release
# 1.0's, since the ECO adds no flop.
eco1-scan-sim:
	$(MAKE) --no-print-directory scan-sim-top TOP_SCAN_NETLIST=$(ECO1_FINAL).v TOP_SCAN_LOG=$(ECO1_BUILD)/scan_sim.log

# ------------------------------------------------------------------------
# Hand-off views and project checks of the ECO top
# ------------------------------------------------------------------------

.PHONY: eco1-views eco1-sdc eco1-checks eco1

# LEF and Liberty for each corner as for release 1.0; the GDS, netlist and
# SPEF are the layout's own, and the SDC comes from eco1-checks.
eco1-views: $(ECO1_FINAL).odb
	$(MAKE) --no-print-directory views-top TOP_FINAL=$(ECO1_FINAL) TOP_BUILD=$(ECO1_BUILD)

# Release 1.0's checks, on the ECO top beside the unchanged partition. The
# stand-alone constraints of both levels are written to $(ECO1_BUILD)/sdc.
ECO1_CHECK_VARS = CHECKS_BUILD=$(ECO1_BUILD)/checks SDC_OUT=$(ECO1_BUILD)/sdc TOP_FINAL=$(ECO1_FINAL) \
                  CHECK_TOP_DEF=$(ECO1_FINAL).def CHECK_TOP_NETLIST=$(ECO1_FINAL).v \
                  CHECK_TOP_SPEF_SS=$(ECO1_FINAL).spef CHECK_TOP_SPEF_FF=$(ECO1_FINAL).spef

eco1-checks:
	$(MAKE) --no-print-directory checks $(ECO1_CHECK_VARS)

eco1-sdc:
	$(MAKE) --no-print-directory sdc-top $(ECO1_CHECK_VARS)

# Everything of the ECO from the routed top of release 1.0
eco1: eco1-synth eco1-eqcheck eco1-layout eco1-eqcheck-final eco1-report eco1-endpoints eco1-wires \
      eco1-views
