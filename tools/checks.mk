# ------------------------------------------------------------------------
# checks.mk  Project checks beyond the sign-off command
# ------------------------------------------------------------------------

CHECKS_BUILD ?= $(BUILD)/checks
STA          ?= sta
PYTHON       ?= python3

CHECK_PARTITIONS = u_part0 u_part1 u_part2 u_part3

# Inputs: each level's final layout, netlist and parasitics. Any of them
# can be pointed elsewhere, such as at a bad copy under $(CHECKS_BUILD).
CHECK_PART_DEF     ?= $(BUILD)/pcl_part/final.def
CHECK_TOP_DEF      ?= $(BUILD)/pcl_top/final.def
CHECK_PART_NETLIST ?= $(BUILD)/pcl_part/final.v
CHECK_TOP_NETLIST  ?= $(BUILD)/pcl_top/final.v

# Parasitics of one corner (slow or fast) where the flow writes them per
# corner, else the one set that ASAP7's extraction rules give
check_spef = $(firstword $(wildcard $(BUILD)/$(1)/final_$(2).spef) $(BUILD)/$(1)/final.spef)
CHECK_PART_SPEF_SS ?= $(call check_spef,pcl_part,slow)
CHECK_PART_SPEF_FF ?= $(call check_spef,pcl_part,fast)
CHECK_TOP_SPEF_SS  ?= $(call check_spef,pcl_top,slow)
CHECK_TOP_SPEF_FF  ?= $(call check_spef,pcl_top,fast)

# The top's own tap is the net that the H-tree script names in the top's
# clock settings, the input of the top's clock tree.
CLOCK_TOP_TAP ?= $(shell sed -n 's/^export HTREE_TAP_NET *= *//p' flow/pcl_top/clock.mk 2>/dev/null)
CHECK_SDC     ?= constraints/pcl_top.sdc

CHECK_PART_LEFS = $(KIT_LEFS) $(KIT_DIR)/lef/fakeram7_64x256.lef
CHECK_TOP_LEFS  = $(KIT_LEFS) $(BUILD)/pcl_part/pcl_part.lef \
                  $(KIT_DIR)/lef/fakeram7_256x32.lef $(KIT_DIR)/lef/fakeram_256x64.lef

.PHONY: checks check-flat-timing check-flat-timing-840 check-clocks check-budgets check-cells-part check-cells-top flat-inputs \
        signoff signoff-pcl_part signoff-pcl_top signoff-pcl_part_1300 signoff-pcl_top_1300

# ------------------------------------------------------------------------
# Libraries for flat timing
# ------------------------------------------------------------------------

# OpenSTA passes no clock edge through an ICG whose enable or test enable
# is held at 1, which leaves the gated registers untimed in shift. The
# clock arc's when condition is therefore dropped from a run-time copy of
# each sequential library.
check_seq_libs = $(foreach vt,$(FLOW_VTS),$(CHECKS_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
check_libs     = $(filter-out $(foreach vt,$(FLOW_VTS),%_SEQ_$(vt)_$(1)_nldm_220123.lib),$(call kit_libs,$(1))) \
                 $(call check_seq_libs,$(1)) \
                 $(KIT_LIB_DIR)/fakeram7_64x256.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib $(KIT_LIB_DIR)/fakeram_256x64.lib

$(CHECKS_BUILD)/lib/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed 's/^\(\s*\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $< > $@
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@) -eq 0

# ------------------------------------------------------------------------
# Flat timing: one session for each mode and corner
# ------------------------------------------------------------------------

FLAT_BUILD  ?= $(CHECKS_BUILD)/flat
FLAT_REPORT ?= $(CHECKS_BUILD)/flat_timing.rpt
FLAT_PERIOD ?=
FLAT_CORNERS = SS FF
FLAT_MODES   = func shift
FLAT_JOBS   ?= 4
FLAT_FIGURES = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_BUILD)/$(corner)_$(mode).txt))
FLAT_FILES   = $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_PART_SPEF_SS) $(CHECK_PART_SPEF_FF) \
               $(CHECK_TOP_SPEF_SS) $(CHECK_TOP_SPEF_FF) $(CHECK_SDC) /opt/signoff/sdc.tcl

# The list of inputs, their sizes and times changes whenever one of them
# does, or appears or goes, so no figure outlives the files it came from.
flat-inputs: ;

$(FLAT_BUILD)/inputs: flat-inputs
	@mkdir -p $(@D)
	@ls -lL --time-style=full-iso $(FLAT_FILES) 2>&1 | sort > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A session that fails leaves no figures, which the reports count as a miss.
# The func sessions also write the clock sinks of their corner and the
# boundary slack of the partitions, setup at SS and hold at FF.
flat_corner   = $(word 1,$(subst _, ,$(1)))
flat_func     = $(filter func,$(word 2,$(subst _, ,$(1))))
flat_sinks    = $(if $(call flat_func,$(1)),$(FLAT_BUILD)/clock_sinks_$(call flat_corner,$(1)).txt)
flat_boundary = $(if $(call flat_func,$(1)),$(FLAT_BUILD)/boundary_$(1).txt)

$(FLAT_BUILD)/%.txt: $(FLAT_BUILD)/inputs scripts/checks/flat_timing.tcl \
                     $(foreach corner,$(FLAT_CORNERS),$(call check_seq_libs,$(corner)))
	@rm -f $@ $(call flat_sinks,$*) $(call flat_boundary,$*)
	@echo "flat timing $(subst _, ,$*): started"
	-@start=$$(date +%s); CORNER=$(call flat_corner,$*) MODE=$(word 2,$(subst _, ,$*)) \
	  $(if $(FLAT_PERIOD),CLK_PERIOD_PS=$(FLAT_PERIOD)) \
	  LIBS="$(call check_libs,$(call flat_corner,$*))" \
	  NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)" TOP=pcl_top PARTITIONS="$(CHECK_PARTITIONS)" \
	  PART_SPEF=$(CHECK_PART_SPEF_$(call flat_corner,$*)) TOP_SPEF=$(CHECK_TOP_SPEF_$(call flat_corner,$*)) \
	  SDC=$(CHECK_SDC) FIGURES=$@ PATHS=$(FLAT_BUILD)/$*.paths \
	  CLOCK_SINKS=$(call flat_sinks,$*) TOP_TAP=$(CLOCK_TOP_TAP) \
	  BOUNDARY=$(call flat_boundary,$*) BOUNDARY_CHECK=$(if $(filter SS,$(call flat_corner,$*)),setup,hold) \
	  $(STA) -no_init -no_splash -exit scripts/checks/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1; \
	  echo "flat timing $(subst _, ,$*): $$(if [ -f $@ ]; then echo finished; else echo "no figures, see $(FLAT_BUILD)/$*.log"; fi)" \
	    "in $$(( $$(date +%s) - start )) s"

check-flat-timing:
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(FLAT_FIGURES)
	@$(PYTHON) scripts/checks/flat_report.py --figures $(FLAT_BUILD) --report $(FLAT_REPORT) \
	  --corners "$(FLAT_CORNERS)" --modes "$(FLAT_MODES)" --inputs "$(FLAT_FILES)"

# The same at the specification's 840 ps period, which the layout also
# meets. Shift and hold do not depend on it, but are run again to keep
# the report whole.
check-flat-timing-840:
	@$(MAKE) --no-print-directory check-flat-timing FLAT_PERIOD=840 \
	  FLAT_BUILD=$(CHECKS_BUILD)/flat_840 FLAT_REPORT=$(CHECKS_BUILD)/flat_timing_840.rpt

# Insertion, skew and tap arrival come from the func sessions at SS and FF.
check-clocks:
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(FLAT_BUILD)/SS_func.txt $(FLAT_BUILD)/FF_func.txt
	@$(PYTHON) scripts/checks/clock_report.py --figures $(FLAT_BUILD) --corners "SS FF" \
	  --report $(CHECKS_BUILD)/clocks.rpt --partitions "$(CHECK_PARTITIONS)"

# Boundary slack of every copy against the partition's port budgets
check-budgets:
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(FLAT_BUILD)/SS_func.txt $(FLAT_BUILD)/FF_func.txt
	@$(PYTHON) scripts/checks/budget_report.py --figures $(FLAT_BUILD) \
	  --report $(CHECKS_BUILD)/budgets.rpt --partitions "$(CHECK_PARTITIONS)"

# ------------------------------------------------------------------------
# Cell, floorplan and pin checks of each level's final layout
# ------------------------------------------------------------------------

# $(call cell_checks,level,def,lefs,extra environment)
define cell_checks
	@mkdir -p $(CHECKS_BUILD)
	@LEVEL=$(1) DEF=$(2) LEFS="$(3)" REPORT=$(CHECKS_BUILD)/cells_$(1).rpt $(4) \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/checks/cell_checks.tcl > $(CHECKS_BUILD)/cells_$(1).log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|cell checks)' $(CHECKS_BUILD)/cells_$(1).log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS_BUILD)/cells_$(1).log; then \
	    echo "FAIL cell checks $(1): exit $$status before any figure, see $(CHECKS_BUILD)/cells_$(1).log"; fi; \
	  exit $$status
endef

check-cells-part:
	$(call cell_checks,part,$(CHECK_PART_DEF),$(CHECK_PART_LEFS))

check-cells-top:
	$(call cell_checks,top,$(CHECK_TOP_DEF),$(CHECK_TOP_LEFS),PARTITIONS="$(CHECK_PARTITIONS)")

# Every check, each run whatever the others gave. The stand-alone
# constraints are written first, since their check reads them back.
CHECK_TARGETS = check-flat-timing check-flat-timing-840 check-clocks check-budgets check-cells-part check-cells-top \
                sdc-part sdc-top check-sdc check-sdc-bad

checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# ------------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------------

# Every level is rebuilt from its sources to GDS, after its build folder
# is removed, so that nothing from an earlier run is judged. SIGNOFF_CLEAN=0
# keeps the folders for a run on what is already built. The sign-off
# command judges each level's layout with the configurations of both
# grades, side by side when SIGNOFF_PAIRS is 1, and the top is built while
# the partition is judged: a top's run holds several GB, and three at once
# ran out of memory before. The project's checks then run at 769 and
# 840 ps, and the simulations of the routed netlists side by side.
SIGNOFF_CLEAN ?= 1
SIGNOFF_PAIRS ?= 1
SIGNOFF_RUN    = $(CHECKS_BUILD)/signoff
signoff_pair   = $(if $(filter 1,$(SIGNOFF_PAIRS)),$(2)signoff-$(1)+signoff-$(1)_1300,$(subst +, ,$(2))signoff-$(1) signoff-$(1)_1300)
SIGNOFF_STEPS  = part $(call signoff_pair,pcl_part,top+) $(call signoff_pair,pcl_top) \
                 $(CHECK_TARGETS) xprop+xprop-final+scan-sim-part+scan-sim-top

# SIGNOFF_FLAGS=--release judges each configuration with the release bars,
# with nothing left open.
SIGNOFF_FLAGS ?=
signoff-pcl_part signoff-pcl_top signoff-pcl_part_1300 signoff-pcl_top_1300:
	signoff run signoff/$(@:signoff-%=%).toml $(SIGNOFF_FLAGS)

signoff:
	@rm -rf $(SIGNOFF_RUN) && mkdir -p $(SIGNOFF_RUN)
	@changed=$$(git status --porcelain 2>&1 | wc -l); \
	  { echo "commit $$(git rev-parse --short HEAD), $$changed files differ from it"; } > $(SIGNOFF_RUN)/checkout.log; \
	  if [ $$changed -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  printf '%-24s %-6s %7s  %s\n' checkout $$result 0s "$$(cat $(SIGNOFF_RUN)/checkout.log)" >> $(SIGNOFF_RUN)/summary.txt
	$(if $(filter 1,$(SIGNOFF_CLEAN)),rm -rf $(PART_BUILD) $(TOP_BUILD) $(CHECKS_BUILD)/flat $(CHECKS_BUILD)/flat_840 $(CHECKS_BUILD)/lib)
	scripts/signoff_steps.sh $(SIGNOFF_RUN) $(SIGNOFF_STEPS)
