# ============================================================================
# metal_checks.mk
# Mutants of the release 1.2.1 RTL against its testbench
# ============================================================================

# Included at the end of eco/metal.mk, whose patched copies it uses, and
# after scripts/lanes.mk, which exports the bench's build command

METAL_MUTANT_DIR     := $(METAL_DIR)/mutants
METAL_MUTANT_CASES   := $(sort $(wildcard tests/cases/metal_mutants/*.patch))
METAL_MUTANT_THREADS ?= 3
METAL_MUTANT_TIMEOUT ?= 600

# The released LANES value, the one that sign-off runs the bench at
METAL_MUTANT_LANES := 2

# Bench runs of one design description at the released LANES
metal_bench = python3 scripts/lanes.py --design $(1) --lanes $(METAL_MUTANT_LANES) --only "$(2)" \
              --threads $(METAL_MUTANT_THREADS) --timeout $(METAL_MUTANT_TIMEOUT) --out $(3)

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# The first line of each mutant names the mutation, then after "Run: " the
# bench run that must catch it and after "Expected: " the message of its
# BENCH FAIL line. The rest is a patch of the patched RTL. Each mutant goes
# onto its own copy of build/metal/source at fuzz 0 and must fail its run
# with that message; the unmutated copy must pass the same runs.
.PHONY: metal-mutants
metal-mutants: $(METAL_SOURCE)/applied
	@test -n "$(METAL_MUTANT_CASES)" || { echo "metal-mutants: FAIL, no mutants in tests/cases/metal_mutants"; exit 1; }
	@rm -rf $(METAL_MUTANT_DIR) && mkdir -p $(METAL_MUTANT_DIR)
	@failed=0; runs=""; \
	for case in $(METAL_MUTANT_CASES); do \
	  name=$$(basename $$case .patch); \
	  folder=$(METAL_MUTANT_DIR)/$$name; \
	  run=$$(sed -n '1s/.* Run: \(.*\)\. Expected: .*/\1/p' $$case); \
	  expected=$$(sed -n '1s/.* Expected: //p' $$case); \
	  if [ -z "$$run" ] || [ -z "$$expected" ]; then \
	    echo "FAIL $$name: its first line names no run or no expected message"; failed=$$((failed + 1)); continue; \
	  fi; \
	  runs="$$runs $$run"; \
	  mkdir -p $$folder; \
	  cp -r $(METAL_SOURCE) $$folder/source; \
	  rm -f $$folder/source/applied; \
	  tail -n +2 $$case > $$folder/mutant.patch; \
	  if ! patch -p1 -d $$folder/source --force --fuzz=0 --no-backup-if-mismatch --reject-file=- -s \
	         < $$folder/mutant.patch > $$folder/patch.log 2>&1; then \
	    echo "FAIL $$name: does not apply to build/metal/source, see $$folder/patch.log"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if diff -rq $(METAL_SOURCE)/rtl $$folder/source/rtl > /dev/null; then \
	    echo "FAIL $$name: changes no RTL file"; failed=$$((failed + 1)); continue; \
	  fi; \
	  sed 's|"$(METAL_SOURCE)/|"'"$$folder"'/source/|g' $(METAL_DESIGN) > $$folder/design.json; \
	  if grep -q '"$(METAL_SOURCE)/' $$folder/design.json; then \
	    echo "FAIL $$name: design description still names $(METAL_SOURCE)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  status=0; \
	  $(call metal_bench,$$folder/design.json,$$run,$$folder/lanes) > $$folder/bench.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL $$name: survived $$run"; failed=$$((failed + 1)); \
	  elif grep -qF -- "BENCH FAIL: $$expected" $$folder/bench.log; then \
	    echo "ok   $$name: $$run, $$(sed -n 's/.*\(BENCH FAIL: .*\), see .*/\1/p' $$folder/bench.log | head -1)"; \
	  else \
	    echo "FAIL $$name: $$run ended without 'BENCH FAIL: $$expected', see $$folder/bench.log"; \
	    grep -m1 -E 'FAIL' $$folder/bench.log || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	runs=$$(echo $$runs | tr ' ' '\n' | sort -u | tr '\n' ' '); \
	status=0; \
	$(call metal_bench,$(METAL_DESIGN),$$runs,$(METAL_MUTANT_DIR)/unmutated) > $(METAL_MUTANT_DIR)/unmutated.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $(METAL_MUTANT_DIR)/unmutated.log | grep -q '^lanes: PASS'; then \
	  echo "ok   unmutated: $$runs passed"; \
	else \
	  echo "FAIL unmutated: $$runs did not all pass, see $(METAL_MUTANT_DIR)/unmutated.log"; failed=$$((failed + 1)); \
	fi; \
	total=$(words $(METAL_MUTANT_CASES)); \
	if [ $$failed -ne 0 ]; then echo "metal-mutants: FAIL, $$failed failures among $$total mutants and the unmutated runs"; exit 1; fi; \
	echo "metal-mutants: PASS, $$total mutants caught with their messages, the unmutated source passes"
