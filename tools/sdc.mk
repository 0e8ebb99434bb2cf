# ------------------------------------------------------------------------
# sdc.mk  Stand-alone constraints of each level and their check
# ------------------------------------------------------------------------

# SDC_OUT takes the written files, in a folder for each level, with the
# logs of their writing and of their check in its folder sdc_logs. The
# routed netlists are read from $(BUILD), and these targets only check
# that they are there, so no layout is rebuilt.
SDC_OUT     ?= $(BUILD)
SDC_MODES    = func shift
SDC_JOBS    ?= 4
SDC_THREADS ?= 1

# ------------------------------------------------------------------------
# Inputs of each level
# ------------------------------------------------------------------------

# The sequential libraries are the copies that keep the clock through a
# clock gate held open in shift (see checks.mk). Each copy has the name of
# its kit library, so the kit's own must be left out, or the timer links
# the first one read and leaves the gated registers unconstrained.
sdc_libs = $(filter-out $(foreach vt,$(FLOW_VTS),%_SEQ_$(vt)_$(1)_nldm_220123.lib),$(call kit_libs,$(1))) \
           $(call check_seq_libs,$(1))

SDC_DESIGN_part    = pcl_part
SDC_SOURCE_part    = $(PART_SDC)
SDC_NETLIST_part   = $(PART_FINAL).v
SDC_SPEF_part      = $(PART_FINAL).spef
SDC_LIBS_part_slow = $(call sdc_libs,SS) $(PART_MACROS)
SDC_LIBS_part_fast = $(call sdc_libs,FF) $(PART_MACROS)

# The partitions are read by their timing views, as the top's reports do.
SDC_DESIGN_top    = pcl_top
SDC_SOURCE_top    = $(TOP_SDC)
SDC_NETLIST_top   = $(TOP_FINAL).v
SDC_SPEF_top      = $(TOP_FINAL).spef
SDC_LIBS_top_slow = $(call sdc_libs,SS) $(abspath $(PART_ABSTRACT))/pcl_part_slow.lib $(TOP_SRAM_LIBS)
SDC_LIBS_top_fast = $(call sdc_libs,FF) $(TOP_FAST_MACROS)

sdc_inputs = $(SDC_NETLIST_$(1)) $(SDC_SPEF_$(1)) $(SDC_LIBS_$(1)_slow) $(SDC_LIBS_$(1)_fast)
sdc_files  = $(foreach mode,$(SDC_MODES),$(SDC_OUT)/$(SDC_DESIGN_$(1))/$(SDC_DESIGN_$(1))_$(mode).sdc)

# The mode's variables as sign-off sets them: SCAN_EN=0 in func only
sdc_mode = env -u SCAN_EN -u SIGNOFF_MODE -u TIMING_VIEW SIGNOFF_MODE=$(1) $(if $(filter func,$(1)),SCAN_EN=0)

.PHONY: sdc-part sdc-top sdc-inputs-part sdc-inputs-top check-sdc check-sdc-bad

sdc-inputs-part sdc-inputs-top: $(call check_seq_libs,SS) $(call check_seq_libs,FF)
	@for file in $(call sdc_inputs,$(@:sdc-inputs-%=%)); do \
	  test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done

# ------------------------------------------------------------------------
# Written constraints
# ------------------------------------------------------------------------

# $(call write_sdc,level,mode)
define write_sdc
	@mkdir -p $(@D)/sdc_logs
	$(call sdc_mode,$(2)) DESIGN=$(SDC_DESIGN_$(1)) NETLIST=$(SDC_NETLIST_$(1)) SPEF=$(SDC_SPEF_$(1)) \
	  LIBS="$(SDC_LIBS_$(1)_slow)" \
	  SDC=$(SDC_SOURCE_$(1)) SDC_OUT=$@ TARGET=sdc-$(1) \
	  $(STA) -threads $(SDC_THREADS) -no_init -no_splash -exit flow/common/write_sdc.tcl \
	  > $(@D)/sdc_logs/write_$(2).log 2>&1 || { tail -5 $(@D)/sdc_logs/write_$(2).log; exit 1; }
endef

$(call sdc_files,part): $(SDC_OUT)/pcl_part/pcl_part_%.sdc: sdc-inputs-part
	$(call write_sdc,part,$*)

$(call sdc_files,top): $(SDC_OUT)/pcl_top/pcl_top_%.sdc: sdc-inputs-top
	$(call write_sdc,top,$*)

sdc-part sdc-top:
	@$(MAKE) --no-print-directory -j$(SDC_JOBS) $(call sdc_files,$(@:sdc-%=%))
	@ls -l $(call sdc_files,$(@:sdc-%=%))

# ------------------------------------------------------------------------
# Read-back check
# ------------------------------------------------------------------------

# Each written file is timed at the slow and the fast corner in a run of
# its own, against a run of the same corner that reads the project's
# constraints. SDC_CHECK_DIR names another folder of written
# files, such as one with a bad copy; the logs go to SDC_CHECK_LOGS.
SDC_CHECK_DIR  ?= $(SDC_OUT)
SDC_CHECK_LOGS ?= $(SDC_OUT)
SDC_CORNERS     = slow fast
SDC_CHECKS     ?= $(foreach level,part top,$(foreach mode,$(SDC_MODES),\
                    $(foreach corner,$(SDC_CORNERS),sdc-readback-$(level)-$(mode)-$(corner))))

# $(call sdc_readback,level,mode,corner)
define sdc_readback
	@mkdir -p $(SDC_CHECK_LOGS)/$(SDC_DESIGN_$(1))/sdc_logs
	@cd $(SDC_CHECK_LOGS)/$(SDC_DESIGN_$(1))/sdc_logs && rm -f $(2)_$(3).rpt $(2)_$(3)_*.txt $(2)_$(3)_*.log
	@echo "sdc readback $(SDC_DESIGN_$(1)) $(2) $(3): started"
	-@logs=$(SDC_CHECK_LOGS)/$(SDC_DESIGN_$(1))/sdc_logs/$(2)_$(3); \
	  run="LEVEL=$(SDC_DESIGN_$(1)) MODE=$(2) CORNER=$(3) DESIGN=$(SDC_DESIGN_$(1)) \
	    NETLIST=$(SDC_NETLIST_$(1)) SPEF=$(SDC_SPEF_$(1))"; \
	  $(call sdc_mode,$(2)) $$run LIBS="$(SDC_LIBS_$(1)_$(3))" ROLE=project \
	    SDC=$(SDC_SOURCE_$(1)) FIGURES=$${logs}_project.txt \
	    $(STA) -threads $(SDC_THREADS) -no_init -no_splash -exit scripts/checks/sdc_readback.tcl > $${logs}_project.log 2>&1; \
	  env -u SCAN_EN -u SIGNOFF_MODE -u TIMING_VIEW $$run LIBS="$(SDC_LIBS_$(1)_$(3))" ROLE=written \
	    SDC=$(SDC_CHECK_DIR)/$(SDC_DESIGN_$(1))/$(SDC_DESIGN_$(1))_$(2).sdc \
	    REFERENCE=$${logs}_project.txt FIGURES=$${logs}_written.txt \
	    $(STA) -threads $(SDC_THREADS) -no_init -no_splash -exit scripts/checks/sdc_readback.tcl > $${logs}_written.log 2>&1; \
	  status=$$?; \
	  grep -hE '^(PASS|FAIL|note)' $${logs}_project.log $${logs}_written.log > $$logs.rpt; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $$logs.rpt; then \
	    echo "FAIL sdc readback $(SDC_DESIGN_$(1)) $(2) $(3): exit $$status without a verdict, see $${logs}_written.log" >> $$logs.rpt; fi; \
	  if [ $$status -eq 0 ] && [ $$(grep -c '^PASS' $$logs.rpt) -ne 4 ]; then \
	    echo "FAIL sdc readback $(SDC_DESIGN_$(1)) $(2) $(3): not every rule gave a verdict" >> $$logs.rpt; fi
endef

sdc-readback-%:
	$(call sdc_readback,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)))

# The judgement reads the reports of exactly the runs asked for, so a run
# that left none fails the check.
check-sdc:
	@$(MAKE) --no-print-directory -j$(SDC_JOBS) $(SDC_CHECKS)
	@failed=0; for check in $(SDC_CHECKS); do \
	  set -- $$(echo $$check | tr - ' '); \
	  report=$(SDC_CHECK_LOGS)/pcl_$$3/sdc_logs/$$4_$$5.rpt; \
	  if [ -s $$report ]; then cat $$report; else echo "FAIL sdc readback pcl_$$3 $$4 $$5: no report"; failed=1; fi; \
	  if grep -q '^FAIL' $$report 2>/dev/null; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-sdc: FAIL"; exit 1; fi; echo "check-sdc: PASS"

# A copy of the partition's func constraints with one port misspelt must
# fail the check, through the missing port and the warning it gives.
SDC_BAD = $(SDC_OUT)/pcl_part/sdc_logs/bad

check-sdc-bad:
	@mkdir -p $(SDC_BAD)/pcl_part
	sed 's/get_ports {kin_valid}/get_ports {kin_vaild}/' $(SDC_OUT)/pcl_part/pcl_part_func.sdc \
	  > $(SDC_BAD)/pcl_part/pcl_part_func.sdc
	@test $$(grep -c 'kin_vaild' $(SDC_BAD)/pcl_part/pcl_part_func.sdc) -gt 0
	@if $(MAKE) --no-print-directory check-sdc SDC_CHECK_DIR=$(SDC_BAD) SDC_CHECK_LOGS=$(SDC_BAD) \
	    SDC_CHECKS=sdc-readback-part-func-slow; then \
	  echo "check-sdc-bad: the check passed a misspelt port"; exit 1; fi
	@grep -q "^FAIL.*kin_vaild' not found" $(SDC_BAD)/pcl_part/sdc_logs/func_slow.rpt
	@echo "check-sdc-bad: the misspelt port failed the check, as it must"
