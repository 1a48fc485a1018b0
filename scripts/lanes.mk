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

export BUILD_BENCH

.PHONY: lanes
lanes:
	@python3 scripts/lanes.py --lanes "$(LANES_LIST)" --threads $(LANES_THREADS) --timeout $(LANES_TIMEOUT) \
	  --out $(LANES_DIR) $(if $(LANES_CASES),--cases $(LANES_CASES))
