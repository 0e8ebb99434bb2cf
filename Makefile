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
