# ------------------------------------------------------------------------
# Makefile  Build, test and sign-off of Sanicle-PCL
# ------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 8

.PHONY: all test lint test-checks
all: test

# ------------------------------------------------------------------------
# RTL lint
# ------------------------------------------------------------------------

# The top's feed points in its sign-off configurations must match their
# generator.
lint:
	verilator --lint-only -Wall -Irtl scripts/lint.vlt rtl/*.v sim/*.v --top-module pcl_top
	scripts/bump_sources.py signoff/pcl_top.impl.toml --check

# The report scripts of the project's own checks, on the made-up good and
# bad figure sets in tests/cases: each bad set must give its miss.
test-checks:
	python3 scripts/checks/test_reports.py

# ------------------------------------------------------------------------
# Picture of the assembled block
# ------------------------------------------------------------------------

# Drawn from the top's GDS, which holds the four partitions' layouts
.PHONY: image-block
image-block: $(BUILD)/pcl_top/final.gds
	@mkdir -p doc/images
	klayout -zz -r scripts/gds_image.py -rd gds=$< -rd lyp=$(KIT_DIR)/KLayout/asap7.lyp \
	  -rd image=doc/images/pcl_block.png -rd width=600

# The ECO's new cells in red over the wiring of the column, from an ECO
# top's GDS and its change report (ECO names it, as in tools/eco.mk)
.PHONY: image-eco
image-eco: $(BUILD)/$(ECO)/final.gds
	@mkdir -p doc/images
	klayout -zz -r scripts/eco_image.py -rd gds=$< -rd lyp=$(KIT_DIR)/KLayout/asap7.lyp \
	  -rd changes=$(BUILD)/$(ECO)/eco_changes.rpt -rd image=doc/images/pcl_top_$(ECO).png -rd width=300

# ------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------

# Count by kind, area and share of each level's spares, from its final DEF
.PHONY: spares spares-part spares-top image-spares
spares: spares-part spares-top

# $(call spare_report,level,def,lefs)
define spare_report
	LEVEL=$(1) DEF=$(2) LEFS="$(3)" REPORT=$(dir $(2))spares.rpt \
	  $(OPENROAD) -exit -no_init scripts/spare_report.tcl > $(dir $(2))spares.log 2>&1; \
	  status=$$?; cat $(dir $(2))spares.rpt 2>/dev/null || tail -20 $(dir $(2))spares.log; exit $$status
endef

spares-part: $(BUILD)/pcl_part/final.def
	$(call spare_report,pcl_part,$<,$(PART_LEFS))

spares-top: $(BUILD)/pcl_top/final.def
	$(call spare_report,pcl_top,$<,$(TOP_LEFS))

# Spares in red on a faint picture of each level's final layout
image-spares: $(BUILD)/pcl_part/final.def $(BUILD)/pcl_top/final.def
	@mkdir -p doc/images
	klayout -zz -r scripts/spare_image.py -rd def_file=$(BUILD)/pcl_part/final.def -rd lefs="$(PART_LEFS)" \
	  -rd image=doc/images/pcl_part_spares.png -rd width=800
	klayout -zz -r scripts/spare_image.py -rd def_file=$(BUILD)/pcl_top/final.def -rd lefs="$(TOP_LEFS)" \
	  -rd image=doc/images/pcl_top_spares.png -rd width=800

# ------------------------------------------------------------------------
# Tool commands (simulation, synthesis, layout, equivalence)
# ------------------------------------------------------------------------

include tools/sim.mk
include tools/flow.mk
include tools/flow_top.mk
include tools/scan_top.mk
include tools/checks.mk
include tools/ci.mk
include tools/sdc.mk
include tools/eco.mk
