# ============================================================================
# register_mutants.mk
# Mutants of the register map and start-up against the testbench
# ============================================================================

# Included after scripts/lanes.mk, which exports the bench's build command

REGISTER_MUTANT_DIR     := build/checks/register_mutants
REGISTER_MUTANT_SOURCE  := $(REGISTER_MUTANT_DIR)/source
REGISTER_MUTANT_CASES   := $(sort $(wildcard tests/cases/register_mutants/*.patch))
REGISTER_MUTANT_THREADS ?= 3
REGISTER_MUTANT_TIMEOUT ?= 600

# The released LANES value, the one that sign-off runs the bench at
REGISTER_MUTANT_LANES := 2

# Bench runs of one design description at the released LANES
register_bench = python3 scripts/lanes.py --design $(1) --lanes $(REGISTER_MUTANT_LANES) --only "$(2)" \
              --threads $(REGISTER_MUTANT_THREADS) --timeout $(REGISTER_MUTANT_TIMEOUT) --out $(3)

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# The first line of each mutant names the mutation, then after "Run: " the
# bench run that must catch it and after "Expected: " the message of its
# BENCH FAIL line. The rest is a patch of the RTL. Each mutant goes onto its
# own copy of rtl/ and tb/ at fuzz 0 and must fail its run with that
# message; the unmutated copy must pass the same runs.
.PHONY: register-mutants
register-mutants:
	@test -n "$(REGISTER_MUTANT_CASES)" || { echo "register-mutants: FAIL, no mutants in tests/cases/register_mutants"; exit 1; }
	@rm -rf $(REGISTER_MUTANT_DIR) && mkdir -p $(REGISTER_MUTANT_SOURCE)
	@cp -r rtl tb $(REGISTER_MUTANT_SOURCE)/
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = ["$(REGISTER_MUTANT_SOURCE)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(REGISTER_MUTANT_SOURCE)/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open("$(REGISTER_MUTANT_DIR)/design.json", "w"), indent=2)'
	@failed=0; runs=""; \
	for case in $(REGISTER_MUTANT_CASES); do \
	  name=$$(basename $$case .patch); \
	  folder=$(REGISTER_MUTANT_DIR)/$$name; \
	  run=$$(sed -n '1s/.* Run: \(.*\)\. Expected: .*/\1/p' $$case); \
	  expected=$$(sed -n '1s/.* Expected: //p' $$case); \
	  if [ -z "$$run" ] || [ -z "$$expected" ]; then \
	    echo "FAIL $$name: its first line names no run or no expected message"; failed=$$((failed + 1)); continue; \
	  fi; \
	  runs="$$runs $$run"; \
	  mkdir -p $$folder; \
	  cp -r $(REGISTER_MUTANT_SOURCE) $$folder/source; \
	  tail -n +2 $$case > $$folder/mutant.patch; \
	  if ! patch -p1 -d $$folder/source --force --fuzz=0 --no-backup-if-mismatch --reject-file=- -s \
	         < $$folder/mutant.patch > $$folder/patch.log 2>&1; then \
	    echo "FAIL $$name: does not apply to rtl/ and tb/, see $$folder/patch.log"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if diff -rq $(REGISTER_MUTANT_SOURCE)/rtl $$folder/source/rtl > /dev/null; then \
	    echo "FAIL $$name: changes no RTL file"; failed=$$((failed + 1)); continue; \
	  fi; \
	  sed 's|"$(REGISTER_MUTANT_SOURCE)/|"'"$$folder"'/source/|g' $(REGISTER_MUTANT_DIR)/design.json > $$folder/design.json; \
	  if grep -q '"$(REGISTER_MUTANT_SOURCE)/' $$folder/design.json; then \
	    echo "FAIL $$name: design description still names $(REGISTER_MUTANT_SOURCE)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  status=0; \
	  $(call register_bench,$$folder/design.json,$$run,$$folder/lanes) > $$folder/bench.log 2>&1 || status=$$?; \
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
	$(call register_bench,$(REGISTER_MUTANT_DIR)/design.json,$$runs,$(REGISTER_MUTANT_DIR)/unmutated) > $(REGISTER_MUTANT_DIR)/unmutated.log 2>&1 || status=$$?; \
	unmutated="passes"; \
	if [ $$status -eq 0 ] && tail -1 $(REGISTER_MUTANT_DIR)/unmutated.log | grep -q '^lanes: PASS but for listed misses'; then \
	  unmutated="passes but for the listed misses of tests/bench_misses.tsv"; \
	  echo "ok   unmutated: $$runs passed but for the listed misses: $$(grep -o 'MISS  [^ ]*' $(REGISTER_MUTANT_DIR)/unmutated.log | cut -c7- | tr '\n' ' ')"; \
	elif [ $$status -eq 0 ] && tail -1 $(REGISTER_MUTANT_DIR)/unmutated.log | grep -q '^lanes: PASS'; then \
	  echo "ok   unmutated: $$runs passed"; \
	else \
	  echo "FAIL unmutated: $$runs did not all pass, see $(REGISTER_MUTANT_DIR)/unmutated.log"; failed=$$((failed + 1)); \
	fi; \
	total=$(words $(REGISTER_MUTANT_CASES)); \
	if [ $$failed -ne 0 ]; then echo "register-mutants: FAIL, $$failed failures among $$total mutants and the unmutated runs"; exit 1; fi; \
	echo "register-mutants: PASS, $$total mutants caught with their messages, the unmutated source $$unmutated"
