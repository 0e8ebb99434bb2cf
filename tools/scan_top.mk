# ------------------------------------------------------------------------
# scan_top.mk  Scan shift flush through every chain of pcl_top
# ------------------------------------------------------------------------

TOP_SCAN_NETLIST  ?= $(TOP_BUILD)/final.v
PART_SCAN_NETLIST ?= $(PART_BUILD)/final.v
TOP_SCAN_CHAINS   ?= $(TOP_BUILD)/scan_chains.rpt
PART_SCAN_CHAINS  ?= $(PART_BUILD)/scan_chains.rpt
TOP_SCAN_LOG      ?= $(TOP_BUILD)/scan_sim.log
TOP_SIM_CELLS      = $(TOP_BUILD)/sim_cells_scan
TOP_SCAN_MODELS    = sim/icg_model.v sim/fakeram7_64x256.v sim/fakeram7_256x32.v sim/fakeram_256x64.v

.PHONY: scan-sim-top
scan-sim-top: THREADS = 4

# The routed top with the routed partition in all four places. The kit's
# cell models come in RVT only, so each gets a copy for LVT and SLVT at run
# time. A chain length is taken only from a report line that names the
# expected source, scan port and clock, and a missing one stops the bench.
scan-sim-top: $(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST) $(TOP_SCAN_CHAINS) $(PART_SCAN_CHAINS)
	rm -rf $(TOP_SIM_CELLS) && mkdir -p $(TOP_SIM_CELLS)
	for vt in R L SL; do \
	  for model in $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(TOP_SIM_CELLS)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	part_length() { awk -v n=$$1 '$$1 == "chain" && $$2 == n && $$3 == "length" && $$6 == "scan_in["n"]" && $$8 == "scan_out["n"]" {print $$4; exit}' $(PART_SCAN_CHAINS); }; \
	top_length() { awk -v n=$$1 -v clock=$$2 '$$1 == "chain" && $$2 == "scan_in["n"]" && $$3 == clock && $$4 == "length" && $$6 == "out" && $$7 == "scan_out["n"]" {print $$5; exit}' $(TOP_SCAN_CHAINS); }; \
	tail_length() { awk -v n=$$1 '$$1 == "chain" && $$2 == "u_part"int(n / 2)"/scan_out["n % 2"]" && $$3 == "clk" && $$4 == "length" && $$6 == "out" && $$7 == "scan_out["n"]" {print $$5; exit}' $(TOP_SCAN_CHAINS); }; \
	flops() { grep -cE '^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_' $$1; }; \
	$(POPPY) sim tb/top_scan_shift_tb.sv $(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST) $(TOP_SCAN_MODELS) \
	  $$(for model in $(TOP_SIM_CELLS)/*.v; do echo -v $$model; done) --top top_scan_shift_tb -nospecify \
	  --threads $(THREADS) --build-threads $(THREADS) \
	  +part_chain0=$$(part_length 0) +part_chain1=$$(part_length 1) \
	  +chain8=$$(top_length 8 clk) +chain9=$$(top_length 9 clk) +chain10=$$(top_length 10 hclk) \
	  $$(for n in 0 1 2 3 4 5 6 7; do echo +tail$$n=$$(tail_length $$n); done) \
	  +top_flops=$$(flops $(TOP_SCAN_NETLIST)) +part_flops=$$(flops $(PART_SCAN_NETLIST)) \
	  > $(TOP_SCAN_LOG) 2>&1; status=$$?; \
	grep 'scan shift' $(TOP_SCAN_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^scan shift: PASS' $(TOP_SCAN_LOG); then \
	  echo "scan-sim-top: failed (exit $$status), see $(TOP_SCAN_LOG)"; exit 1; fi

# ------------------------------------------------------------------------
# Four-state run on the routed netlists
# ------------------------------------------------------------------------

# The bench's four-state run on the routed top, with the routed partition
# in all four places and the same cell models as the flush
XPROP_FINAL_LOG = $(TOP_BUILD)/xprop_final.log
TOP_SIM_CELLS_XPROP = $(TOP_BUILD)/sim_cells_xprop

.PHONY: xprop-final
xprop-final: THREADS = 4
xprop-final: $(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST)
	rm -rf $(TOP_SIM_CELLS_XPROP) && mkdir -p $(TOP_SIM_CELLS_XPROP)
	for vt in R L SL; do \
	  for model in $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(TOP_SIM_CELLS_XPROP)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	$(POPPY) sim --timescale 1ns/1ps -I rtl --threads $(THREADS) --build-threads $(THREADS) \
	  $(TOP_SCAN_MODELS) $(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST) \
	  $$(for model in $(TOP_SIM_CELLS_XPROP)/*.v; do echo -v $$model; done) \
	  $(SIM_BENCH) --top pcl_tb -nospecify --seed $(SIM_SEED) \
	  +test=xprop +period_ns=$(SIM_PERIOD) > $(XPROP_FINAL_LOG) 2>&1; status=$$?; \
	tail -3 $(XPROP_FINAL_LOG); \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(XPROP_FINAL_LOG) || ! grep -q '^BENCH PASS' $(XPROP_FINAL_LOG); then \
	  echo "xprop-final: failed (exit $$status), see $(XPROP_FINAL_LOG)"; exit 1; fi
