# ------------------------------------------------------------------------
# ci.mk  Checks that CI runs on every landing
# ------------------------------------------------------------------------

CI_OUT        = $(BUILD)/ci
CI_PART_DEF   = $(PART_BUILD)/placed.def
SIGNOFF_CORES = 8

.PHONY: test ci-function-part ci-function-top ci-flow-part ci-floorplan-part \
        ci-early-part ci-early-top \
        ci-early-part-1300 ci-early-top-1300

# Sign-off's function checks need only the sources; mutants repeat the bench
# many times, so they run on eight cores. Both grades share the RTL and the
# bench, so the function checks run once, with the specification's
# configurations.
ci-function-part:
	signoff run signoff/pcl_part.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(CI_OUT)/part-function

ci-function-top:
	signoff run signoff/pcl_top.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(CI_OUT)/top-function

# Synthesis, equivalence and the partition flow through global placement,
# with its checks of endpoints, constraints, macros and supplies, then the
# legal placement and its timing repair (about a minute more), on which
# the floorplan and early checks run
ci-flow-part: ci-part
	$(MAKE) --no-print-directory place-part

# Floorplan and scan targets on the placed partition; the DEF comes from
# ci-flow-part, and a missing one fails the check.
ci-floorplan-part:
	$(MAKE) --no-print-directory check-floorplan-part PART_CHECK_DEF=$(CI_PART_DEF)

# Constraints and taps of each level before routing
ci-early-part:
	test -f $(CI_PART_DEF)
	signoff run signoff/pcl_part.toml --early $(CI_PART_DEF) --out $(CI_OUT)/part-early

ci-early-top: synth-top
	signoff run signoff/pcl_top.toml --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/top-early

# The same databases against the 1.30 GHz grade's limits
ci-early-part-1300:
	test -f $(CI_PART_DEF)
	signoff run signoff/pcl_part_1300.toml --early $(CI_PART_DEF) --out $(CI_OUT)/part-early-1300

ci-early-top-1300: synth-top
	signoff run signoff/pcl_top_1300.toml --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/top-early-1300

test:
	scripts/run_steps.sh lint test-checks xprop sim ci-function-part ci-function-top \
	  ci-flow-part ci-floorplan-part ci-early-part ci-early-top ci-early-part-1300 ci-early-top-1300
