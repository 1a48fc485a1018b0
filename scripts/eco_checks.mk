# ============================================================================
# eco_checks.mk
# Checks of the ECO patches and the patched design
# ============================================================================

# Included after eco/eco.mk, whose patch list and apply rule it uses

# ----------------------------------------------------------------------------
# Patches
# ----------------------------------------------------------------------------

ECO_CHECK_DIR      := $(ECO_DIR)/patch_check
ECO_PATCH_FILES    := $(sort $(wildcard eco/*.patch))
ECO_PATCH_CASES    := $(sort $(wildcard tests/cases/eco_patches/*.patch))
ECO_PATCH_TEST_DIR := $(ECO_DIR)/patch_test

# Files that a patch names in its headers, less the first path component
patch_paths = awk 'previous ~ /^--- / && /^[+][+][+] / { split(previous, old); print old[2]; print $$2 } \
                   { previous = $$0 }' $(1) | grep -v '^/dev/null$$' | sed 's|^[^/]*/||' | sort -u

.PHONY: eco-patch-check eco-patch-test

# The patches go onto fresh copies of rtl/ and tb/ by the rule of
# eco-source. Each must then leave at least one file changed, which an
# empty patch, applied without a word, does not.
eco-patch-check:
	$(call apply_patches,$(ECO_CHECK_DIR))
	@status=0; \
	for patch_file in $(ECO_PATCHES) $(filter-out $(ECO_PATCHES),$(ECO_PATCH_FILES)); do \
	  case " $(ECO_PATCHES) " in \
	    *" $$patch_file "*) ;; \
	    *) echo "FAIL $$patch_file: eco-source does not apply it"; status=1; continue;; \
	  esac; \
	  changed=""; \
	  for path in $$($(call patch_paths,$$patch_file)); do \
	    if [ -e $$path ] || [ -e $(ECO_CHECK_DIR)/$$path ]; then \
	      cmp -s $$path $(ECO_CHECK_DIR)/$$path 2>/dev/null || changed="$$changed $$path"; \
	    fi; \
	  done; \
	  if [ -n "$$changed" ]; then \
	    echo "ok   $$patch_file: applies at fuzz 0, changes$$changed"; \
	  else \
	    echo "FAIL $$patch_file: changes no file"; status=1; \
	  fi; \
	done; \
	exit $$status

# The first line of each bad patch names its fault and, after "Expected: ",
# the message by which the check refuses it. That line is cut off before
# the patch is applied, so a case of one line is an empty patch. The check
# runs without a terminal, where patch takes the default answer to its
# questions (file to patch, reversed patch) instead of waiting for one.
eco-patch-test:
	@test -n "$(ECO_PATCH_CASES)" || { echo "FAIL no bad patches in tests/cases/eco_patches"; exit 1; }
	@rm -rf $(ECO_PATCH_TEST_DIR) && mkdir -p $(ECO_PATCH_TEST_DIR)
	@failed=0; \
	for case in $(ECO_PATCH_CASES); do \
	  name=$$(basename $$case .patch); \
	  patch_file=$(ECO_PATCH_TEST_DIR)/$$name.patch; \
	  log=$(ECO_PATCH_TEST_DIR)/$$name.log; \
	  expected=$$(sed -n '1s/.*Expected: //p' $$case); \
	  if [ -z "$$expected" ]; then \
	    echo "FAIL $$case: its first line names no expected message"; failed=$$((failed + 1)); continue; \
	  fi; \
	  tail -n +2 $$case > $$patch_file; \
	  if setsid -w $(MAKE) --no-print-directory eco-patch-check ECO_PATCHES=$$patch_file ECO_PATCH_FILES= \
	       ECO_CHECK_DIR=$(ECO_PATCH_TEST_DIR)/$$name < /dev/null > $$log 2>&1; then \
	    echo "FAIL $$case: the check passed it"; failed=$$((failed + 1)); \
	  elif grep -qF -- "$$expected" $$log; then \
	    echo "ok   $$case: $$(grep -m1 -F -- "$$expected" $$log)"; \
	  else \
	    echo "FAIL $$case: refused without '$$expected', see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	total=$(words $(ECO_PATCH_CASES)); \
	echo "eco-patch-test: $$((total - failed)) of $$total bad patches refused as expected"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Patched design
# ----------------------------------------------------------------------------

ECO_LANES_LIST ?= 2 4 8
ECO_LANES_DIR  := $(ECO_DIR)/lanes
ECO_UNIT_DIR   := $(ECO_DIR)/units
ECO_NETLIST    := $(ECO_DIR)/final.v

.PHONY: signoff-eco-function eco-lanes eco-unit-cells eco-cell-count

signoff-eco-function: $(ECO_SOURCE)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/eco-function

eco-lanes: $(ECO_SOURCE)/applied
	@python3 scripts/lanes.py --design designs/mcdi_eco.json --lanes "$(ECO_LANES_LIST)" \
	  --threads $(LANES_THREADS) --timeout $(LANES_TIMEOUT) --out $(ECO_LANES_DIR)

# The rules of the release, on the ECO's netlist and patched RTL, with a
# folder of their own
ECO_UNIT_SETTINGS = UNIT_DIR=$(ECO_UNIT_DIR) UNIT_NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL_FILES)"

eco-unit-cells: $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory unit-cells $(ECO_UNIT_SETTINGS)

# The count leaves the spares out, which the last line gives apart
eco-cell-count: $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory cell-count $(ECO_UNIT_SETTINGS)
	@spares=$$(awk '$$1 == "apart" && $$2 == "spares" && NF == 4 { print $$3 " cells, " $$4 " um2" }' \
	  $(ECO_UNIT_DIR)/final_cells.rpt); \
	test -n "$$spares" || { echo "FAIL eco cell count: no spares line in $(ECO_UNIT_DIR)/final_cells.rpt"; exit 1; }; \
	echo "spares apart: $$spares"

# The project's own checks on the ECO's database, netlist and patched RTL,
# with every scan chain held to its length in release 1.1's stitching report
ECO_CHECK_SETTINGS = BUILD_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)" \
                     CHECK_CHAINS=$(BUILD_DIR)/scan_chains.rpt

.PHONY: eco-checks
eco-checks: $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory tracker-loop clock-check four-state xbus-latency scan-shift $(ECO_CHECK_SETTINGS)
	@$(MAKE) --no-print-directory eco-cell-count check-eco-frozen eco-spares-test
