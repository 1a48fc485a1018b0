# ============================================================================
# lanes.mk
# Testbench runs at other LANES values
# ============================================================================

# Included after scripts/checks.mk, whose cell models it uses

LANES_LIST    ?= 4 8
LANES_THREADS ?= 4
LANES_TIMEOUT ?= 600
LANES_DIR     := build/lanes

# Case files that replace those of the same name. The motion case of
# tests/cases/lanes (scripts/lanes_case.py) must fail the motion run's bound:
#   make lanes LANES_LIST=4 LANES_CASES=tests/cases/lanes
LANES_CASES ?=

# Bench clock in ns, the design's first clock when empty; the release runs
# the bench at the core clock of each speed grade (make lanes LANES_PERIOD=8.695)
LANES_PERIOD ?=

export BUILD_BENCH

.PHONY: lanes
lanes:
	@python3 scripts/lanes.py --lanes "$(LANES_LIST)" --threads $(LANES_THREADS) --timeout $(LANES_TIMEOUT) \
	  --out $(LANES_DIR) $(if $(LANES_CASES),--cases $(LANES_CASES)) $(if $(LANES_PERIOD),--period $(LANES_PERIOD))

# ----------------------------------------------------------------------------
# Luma read load
# ----------------------------------------------------------------------------

# Motion run on the load case of tests/cases/luma_load (scripts/luma_load_case.py)
# at the smallest, planned and largest LANES
LUMA_LOAD_CASES ?= tests/cases/luma_load
LUMA_LOAD_LANES ?= 2 4 8
LUMA_LOAD_DIR   ?= build/lanes_luma_load

.PHONY: lanes-luma-load luma-load-check luma-load-checks

lanes-luma-load:
	@python3 scripts/lanes.py --lanes "$(LUMA_LOAD_LANES)" --threads $(LANES_THREADS) --timeout $(LANES_TIMEOUT) \
	  --out $(LUMA_LOAD_DIR) --cases $(LUMA_LOAD_CASES) --only test=motion

# Candidates and word steps of the load case. No two-region picture that
# scripts/luma_load_case.py --search tried meets both properties, so this
# fails on the load case and stays outside CI.
luma-load-check:
	python3 scripts/luma_load_check.py $(LUMA_LOAD_CASES)

# The checker on hand-made tables, the load case files against the model,
# and the checker on the released motion case, on which it must fail with
# its own verdict
luma-load-checks:
	python3 scripts/luma_load_check.py --selftest
	python3 scripts/luma_load_case.py --check
	@mkdir -p $(LUMA_LOAD_DIR)
	@status=0; python3 scripts/luma_load_check.py tests/cases > $(LUMA_LOAD_DIR)/released.rpt 2>&1 || status=$$?; \
	tail -1 $(LUMA_LOAD_DIR)/released.rpt; \
	if [ $$status -eq 1 ] && tail -1 $(LUMA_LOAD_DIR)/released.rpt | grep -q '^luma-load: FAIL, property'; then \
	  echo "luma-load-checks: PASS, the released motion case fails the checker"; \
	else \
	  echo "luma-load-checks: FAIL, the checker ended with status $$status on the released motion case, see $(LUMA_LOAD_DIR)/released.rpt"; exit 1; \
	fi
