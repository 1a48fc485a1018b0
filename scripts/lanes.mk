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

.PHONY: lanes lanes-115
lanes:
	@python3 scripts/lanes.py --lanes "$(LANES_LIST)" --threads $(LANES_THREADS) --timeout $(LANES_TIMEOUT) \
	  --out $(LANES_DIR) $(if $(LANES_CASES),--cases $(LANES_CASES)) $(if $(LANES_PERIOD),--period $(LANES_PERIOD))

# The same runs at the 115 MHz clock of release 1.3, at which the block
# must still drop in
lanes-115:
	@$(MAKE) --no-print-directory lanes LANES_PERIOD=8.695 LANES_DIR=build/lanes_115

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

# ----------------------------------------------------------------------------
# Watchdog on a hung design
# ----------------------------------------------------------------------------

# In this copy of the design the ring node never sees the register file's
# acknowledge, so no register access is answered. The reset_ring run, with
# its errors not counted to a stop, must then end on its watchdog at the
# bound that its settings line gives.
WATCHDOG_TEST_DIR   := build/checks/watchdog_test
WATCHDOG_TEST_PATCH := tests/cases/watchdog/ring_no_ack.patch
WATCHDOG_TEST_ARGS  := +test=reset_ring +max_errors=1000000
WATCHDOG_TEST_RUN   := test=reset_ring,max_errors=1000000
WATCHDOG_TEST_LOG   := $(WATCHDOG_TEST_DIR)/out/lanes_2/test_reset_ring_max_errors_1000000.log

.PHONY: watchdog-test
watchdog-test:
	@rm -rf $(WATCHDOG_TEST_DIR) && mkdir -p $(WATCHDOG_TEST_DIR)/source
	@cp -r rtl tb $(WATCHDOG_TEST_DIR)/source/
	@patch -p1 -d $(WATCHDOG_TEST_DIR)/source --force --fuzz=0 --no-backup-if-mismatch --reject-file=- -s \
	  < $(WATCHDOG_TEST_PATCH) || { echo "watchdog-test: FAIL, $(WATCHDOG_TEST_PATCH) does not apply"; exit 1; }
	@python3 -c 'import json; d = json.load(open("design.json")); \
	  d["files"] = ["$(WATCHDOG_TEST_DIR)/source/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(WATCHDOG_TEST_DIR)/source/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["plusargs"] = ["+test=workload", "+test=motion", "$(WATCHDOG_TEST_ARGS)"]; \
	  json.dump(d, open("$(WATCHDOG_TEST_DIR)/design.json", "w"), indent=2)'
	@python3 scripts/lanes.py --design $(WATCHDOG_TEST_DIR)/design.json --lanes 2 --only "$(WATCHDOG_TEST_RUN)" \
	  --threads 1 --timeout $(LANES_TIMEOUT) --out $(WATCHDOG_TEST_DIR)/out > $(WATCHDOG_TEST_DIR)/lanes.log 2>&1 || true
	@test -f $(WATCHDOG_TEST_LOG) || { echo "watchdog-test: FAIL, no run log $(WATCHDOG_TEST_LOG), see $(WATCHDOG_TEST_DIR)/lanes.log"; exit 1; }
	@bound=$$(sed -n 's/^test reset_ring, .*, watchdog \([0-9]*\) ns$$/\1/p' $(WATCHDOG_TEST_LOG)); \
	test -n "$$bound" || { echo "watchdog-test: FAIL, no watchdog in the settings line of $(WATCHDOG_TEST_LOG)"; exit 1; }; \
	if grep -qx "BENCH FAIL: watchdog after $$bound ns in step .*" $(WATCHDOG_TEST_LOG); then \
	  echo "watchdog-test: PASS, the design without acknowledge ends on the watchdog after $$bound ns"; \
	else \
	  echo "watchdog-test: FAIL, no watchdog at $$bound ns: $$(grep -m1 '^BENCH ' $(WATCHDOG_TEST_LOG))"; exit 1; \
	fi
