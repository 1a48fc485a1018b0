# ============================================================================
# lanes.mk
# Testbench runs at other LANES values
# ============================================================================

# Included after scripts/checks.mk, whose cell models it uses

LANES_LIST    ?= 4 8
LANES_THREADS ?= 4
LANES_TIMEOUT ?= 600
LANES_DIR     := build/lanes

# Case files that replace those of the same name, and a subset of the runs
# by name (test=motion), to see a run fail on a bad case
LANES_CASES ?=
LANES_ONLY  ?=

export BUILD_BENCH

.PHONY: lanes
lanes:
	@python3 scripts/lanes.py --lanes "$(LANES_LIST)" --threads $(LANES_THREADS) --timeout $(LANES_TIMEOUT) \
	  --out $(LANES_DIR) $(if $(LANES_CASES),--cases $(LANES_CASES)) $(if $(LANES_ONLY),--only "$(LANES_ONLY)")
