# ============================================================================
# Makefile
# Holbrook-MCDI build from RTL to the placed design
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk
include flow/trial.mk
include flow/handoff.mk
include flow/unit_size.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/lanes.mk
include scripts/density.mk
include scripts/register_mutants.mk
include scripts/release.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(LAYOUT).toml
SIGNOFF_DIR    := build/signoff

# A run empties its folder, so a layout's runs stand beside the block's,
# not inside them
SIGNOFF_SUFFIX := $(if $(filter-out mcdi,$(LAYOUT)),-$(LAYOUT))

# Lock, design, every bench run on the RTL, coverage and mutants
.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function$(SIGNOFF_SUFFIX)

# Feed points of the supply grid, from the floorplan's straps
POWER_POINTS := signoff/$(LAYOUT).power.toml

.PHONY: power-points check-power-points
power-points: $(BUILD_DIR)/floorplan.odb
	python3 scripts/feed_points.py $(BUILD_DIR)/floorplan.def $(POWER_POINTS)

check-power-points: $(BUILD_DIR)/floorplan.odb
	python3 scripts/feed_points.py --check $(BUILD_DIR)/floorplan.def $(POWER_POINTS)

# Constraints of both modes on the placed design
.PHONY: signoff-early
signoff-early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def --out $(SIGNOFF_DIR)/early$(SIGNOFF_SUFFIX)

# Sign-off of every layout, one after the other. A layout's run does the
# project's own checks of the routed layout and the test of the reset clear
# check, every check of sign-off at the release bars and the power by unit
# and group of that run; the block's run adds the trial metal-only edit on
# its database and the release comparisons' tests. The steps after the release bars run whatever their
# verdict, which the target's status then gives.
.PHONY: signoff signoff-layout signoff-record
signoff:
	@status=0; \
	for layout in $(LAYOUTS); do \
	  $(MAKE) --no-print-directory signoff-layout LAYOUT=$$layout BUILD_DIR=build/$$layout || status=1; \
	done; \
	exit $$status

SIGNOFF_AFTER_mcdi := power-report-test signoff-trial release-tests

signoff-layout: $(BUILD_DIR)/final_report.rpt $(BUILD_DIR)/clock_slew.rpt $(BUILD_DIR)/final.gds
	@status=0; \
	$(MAKE) -k checks unit-cells reset-clear-test || status=1; \
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_DIR)/$(LAYOUT) || status=1; \
	$(MAKE) -k power-report $(SIGNOFF_AFTER_$(LAYOUT)) || status=1; \
	exit $$status

# The release bars compare the figures with runs/signoff.csv and refuse to
# write it, so a run of its own records them
signoff-record: $(BUILD_DIR)/final_report.rpt $(BUILD_DIR)/clock_slew.rpt $(BUILD_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_DIR)/record$(SIGNOFF_SUFFIX)

# DRC with the kit's extra rules on the final GDS, which the release bars
# leave out at this size
.PHONY: drc-full
drc-full: $(BUILD_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only drc -D decks=full --out $(SIGNOFF_DIR)/drc-full$(SIGNOFF_SUFFIX)

# Worst path of each group from a sign-off run's timing, for its run record
WORST_PATHS_RUN ?= R3

.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_DIR)/$(LAYOUT) $(WORST_PATHS_RUN) runs/$(shell echo $(WORST_PATHS_RUN) | tr A-Z a-z)_paths.rst

# The bad inputs of the comparisons with the last release, which CI leaves
# out for time (about 8 minutes); they run in make signoff
.PHONY: release-tests
release-tests: equiv-release-test release-lockstep-test

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The block's part and the derivative's run side by side, each in its own
# build folder, and the derivative's log follows the block's
CI_DERIVATIVE_LOG := build/ci_derivative.log

.PHONY: ci ci-block ci-derivative
ci:
	@mkdir -p build
	@status=0; \
	$(MAKE) --no-print-directory ci-derivative > $(CI_DERIVATIVE_LOG) 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory ci-block || status=1; \
	wait $$derivative || { echo "ci-derivative: FAIL"; status=1; }; \
	cat $(CI_DERIVATIVE_LOG); \
	exit $$status

ci-block: signoff-function watchdog-test ci-flow equiv check-floorplan check-floorplan-test check-power-points signoff-early lanes lanes-115 \
    normalizer-bench lanes-luma-load luma-load-checks assigner-load assigner-load-test mutant-assigner register-mutants \
    check-pins-test trial-edit-test tree-mode-test check-layout-test equiv-release release-lockstep

# The derivative layout through placement, with its floorplan check, feed
# points, constraints before routing and the equivalence of its stitched
# netlist
ci-derivative:
	$(MAKE) --no-print-directory ci-flow equiv check-floorplan check-floorplan-test check-power-points signoff-early LAYOUT=mcdi_tall BUILD_DIR=build/mcdi_tall \
	  FLOW_THREADS=4
