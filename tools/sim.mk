# ------------------------------------------------------------------------
# sim.mk  Testbench runs in Poppy and Verilator
# ------------------------------------------------------------------------

SIM_BUILD   ?= $(BUILD)/sim
SIM_THREADS ?= 4
SIM_PERIOD  ?= 0.769
SIM_SEED    ?= 1

# ------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------
SIM_RTL    := $(sort $(wildcard rtl/*.v))
SIM_MODELS := sim/fakeram7_64x256.v sim/fakeram7_256x32.v sim/fakeram_256x64.v sim/icg_model.v
SIM_BENCH  := model/pcl_model.sv tb/pcl_tb_pkg.sv tb/pcl_tb.sv
SIM_FILES  := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

# ------------------------------------------------------------------------
# Runs: each name stands for its plusargs; the clk period goes last
# ------------------------------------------------------------------------
SIM_RUNS := workload traffic1 traffic2 backpressure core_reset bus_reset \
            commit_reset overwrite partitions busy ratio_traffic ratio_reset

SIM_ARGS_workload      := +test=workload
SIM_ARGS_traffic1      := +test=traffic +seed=1
SIM_ARGS_traffic2      := +test=traffic +seed=2
SIM_ARGS_backpressure  := +test=backpressure
SIM_ARGS_core_reset    := +test=core_reset
SIM_ARGS_bus_reset     := +test=bus_reset
SIM_ARGS_commit_reset  := +test=commit_reset
SIM_ARGS_overwrite     := +test=overwrite
SIM_ARGS_partitions    := +test=partitions
SIM_ARGS_busy          := +test=busy
SIM_ARGS_ratio_traffic := +test=traffic +seed=3 +hclk_ns=0.37
SIM_ARGS_ratio_reset   := +test=commit_reset +seed=2 +hclk_ns=0.37

# A run passes when the bench's own last word is BENCH PASS
define sim_judge
  if grep -q '^BENCH FAIL' $(1) || ! grep -q '^BENCH PASS' $(1); then \
    echo "$(2)  FAIL  $$elapsed s  ($(1))"; failed=$$((failed + 1)); \
  else \
    echo "$(2)  PASS  $$elapsed s"; \
  fi;
endef

.PHONY: sim sim-verilator xprop

# ------------------------------------------------------------------------
# Poppy, four-state
# ------------------------------------------------------------------------
$(SIM_BUILD)/poppy/files.f: $(SIM_FILES) rtl/pcl_params.vh
	@mkdir -p $(@D)
	@printf '%s\n' --timescale 1ns/1ps -I rtl --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  $(SIM_FILES) > $@

sim: $(SIM_BUILD)/poppy/files.f
	@failed=0; \
	$(foreach run,$(SIM_RUNS), \
	  start=$$(date +%s.%N); \
	  poppy sim -f $< --top pcl_tb --seed $(SIM_SEED) $(SIM_ARGS_$(run)) +period_ns=$(SIM_PERIOD) \
	    > $(SIM_BUILD)/poppy/$(run).log 2>&1; \
	  elapsed=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(call sim_judge,$(SIM_BUILD)/poppy/$(run).log,$(run))) \
	test $$failed -eq 0

# ------------------------------------------------------------------------
# Verilator, two-state, built as sign-off builds the bench
# ------------------------------------------------------------------------
$(SIM_BUILD)/verilator/pcl_tb: $(SIM_FILES) rtl/pcl_params.vh
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -j $(SIM_THREADS) -Irtl --top-module pcl_tb --Mdir $(@D) -o pcl_tb $(SIM_FILES) \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

sim-verilator: $(SIM_BUILD)/verilator/pcl_tb
	@failed=0; \
	$(foreach run,$(SIM_RUNS), \
	  start=$$(date +%s.%N); \
	  $< $(SIM_ARGS_$(run)) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/verilator/$(run).log 2>&1; \
	  elapsed=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(call sim_judge,$(SIM_BUILD)/verilator/$(run).log,$(run))) \
	test $$failed -eq 0

# ------------------------------------------------------------------------
# Four-state run from X: control outputs known once both resets acted
# ------------------------------------------------------------------------
xprop: $(SIM_BUILD)/poppy/files.f
	@start=$$(date +%s.%N); \
	poppy sim -f $< --top pcl_tb --seed $(SIM_SEED) +test=xprop +period_ns=$(SIM_PERIOD) \
	  > $(SIM_BUILD)/poppy/xprop.log 2>&1; \
	elapsed=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); failed=0; \
	$(call sim_judge,$(SIM_BUILD)/poppy/xprop.log,xprop) \
	test $$failed -eq 0

# ------------------------------------------------------------------------
# Partition bench, in Poppy and in Verilator
# ------------------------------------------------------------------------
PART_SIM_BUILD ?= $(SIM_BUILD)/part
PART_SIM_FILES := sim/fakeram7_64x256.v sim/icg_model.v \
                  rtl/pcl_clock_gate.v rtl/pcl_sram_match.v rtl/pcl_match_and.v \
                  rtl/pcl_ffc_stage.v rtl/pcl_part.v tb/pcl_part_tb.sv
PART_SIM_RUNS  := seed1 seed2

PART_SIM_ARGS_seed1 := +seed=1
PART_SIM_ARGS_seed2 := +seed=2

.PHONY: sim-part

$(PART_SIM_BUILD)/poppy/files.f: $(PART_SIM_FILES) rtl/pcl_params.vh
	@mkdir -p $(@D)
	@printf '%s\n' --timescale 1ns/1ps -I rtl --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  $(PART_SIM_FILES) > $@

$(PART_SIM_BUILD)/verilator/pcl_part_tb: $(PART_SIM_FILES) rtl/pcl_params.vh
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -j $(SIM_THREADS) -Irtl --top-module pcl_part_tb --Mdir $(@D) -o pcl_part_tb $(PART_SIM_FILES) \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

sim-part: $(PART_SIM_BUILD)/poppy/files.f $(PART_SIM_BUILD)/verilator/pcl_part_tb
	@failed=0; \
	$(foreach run,$(PART_SIM_RUNS), \
	  start=$$(date +%s.%N); \
	  poppy sim -f $< --top pcl_part_tb --seed $(SIM_SEED) $(PART_SIM_ARGS_$(run)) +period_ns=$(SIM_PERIOD) \
	    > $(PART_SIM_BUILD)/poppy/$(run).log 2>&1; \
	  elapsed=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(call sim_judge,$(PART_SIM_BUILD)/poppy/$(run).log,poppy $(run))) \
	$(foreach run,$(PART_SIM_RUNS), \
	  start=$$(date +%s.%N); \
	  $(PART_SIM_BUILD)/verilator/pcl_part_tb $(PART_SIM_ARGS_$(run)) +period_ns=$(SIM_PERIOD) \
	    > $(PART_SIM_BUILD)/verilator/$(run).log 2>&1; \
	  elapsed=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(call sim_judge,$(PART_SIM_BUILD)/verilator/$(run).log,verilator $(run))) \
	test $$failed -eq 0
