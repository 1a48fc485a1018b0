# ============================================================================
# trial.mk
# Trial metal-only edit of a revision bit
# ============================================================================

# The edit starts from the routed block's final DEF and writes its own DEF
# and stream in build/trial, never over the block's.
TRIAL_DIR    := build/trial
TRIAL_START  := $(BUILD_DIR)/final.def
TRIAL_CONFIG := signoff/mcdi_trial.toml
TRIAL_INPUTS := $(TRIAL_START) $(FLOW_COMMON) flow/trial_edit.tcl flow/settings/trial.tcl $(SPARE_SETTINGS)

$(TRIAL_DIR)/edit.sha256: $(BUILD_DIR)/final.odb FORCE
	$(call stamp_inputs,$(TRIAL_INPUTS),$(TOOL_VERSIONS))

$(TRIAL_DIR)/final.def: $(TRIAL_DIR)/edit.sha256
	@mkdir -p $(TRIAL_DIR)/logs
	@echo "stage trial_edit"
	@start=$$(date +%s); \
	BUILD_DIR=$(TRIAL_DIR) TRIAL_START_DEF=$(TRIAL_START) $(PNR) flow/trial_edit.tcl > $(TRIAL_DIR)/logs/trial_edit.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/logs/trial_edit.log; exit 1; }; \
	echo "stage trial_edit: $$(( $$(date +%s) - start )) s" | tee $(TRIAL_DIR)/logs/trial_edit.time
	@grep '^trial: ' $(TRIAL_DIR)/logs/trial_edit.log

$(TRIAL_DIR)/final.gds: $(TRIAL_DIR)/final.def flow/gds.py
	@echo "stage trial_gds"
	@GDS_DEF=$(TRIAL_DIR)/final.def GDS_OUTPUT=$@ GDS_CELL_LAYOUTS="$(GDS_CELL_LAYOUTS)" GDS_LAYER_MAP=$(GDS_LAYER_MAP) \
	  $(KLAYOUT_PYTHON) flow/gds.py > $(TRIAL_DIR)/logs/gds.log 2>&1 || { tail -20 $(TRIAL_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TRIAL_DIR)/logs/gds.log

# Each case replaces part of the edit and must stop the stage with the
# message that it names
TRIAL_CASES := $(sort $(wildcard tests/cases/trial_edit/*.tcl))

.PHONY: trial-edit trial-edit-test signoff-trial
trial-edit: $(TRIAL_DIR)/final.gds

trial-edit-test: $(BUILD_DIR)/final.odb
	@test -n "$(TRIAL_CASES)" || { echo "FAIL no cases in tests/cases/trial_edit"; exit 1; }
	@failed=0; \
	for case in $(TRIAL_CASES); do \
	  name=$$(basename $$case .tcl); \
	  folder=$(TRIAL_DIR)/edit_test/$$name; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  if [ -z "$$expected" ]; then echo "FAIL $$case: names no expected message"; failed=$$((failed + 1)); continue; fi; \
	  if BUILD_DIR=$$folder TRIAL_START_DEF=$(TRIAL_START) TRIAL_CASE=$$case $(PNR) flow/trial_edit.tcl \
	       > $$folder/trial_edit.log 2>&1; then \
	    echo "FAIL $$case: the stage passed a bad edit"; failed=$$((failed + 1)); \
	  elif grep -qF -- "$$expected" $$folder/trial_edit.log; then \
	    echo "ok   $$case: $$(grep -m1 -F -- "$$expected" $$folder/trial_edit.log)"; \
	  else \
	    echo "FAIL $$case: stopped without '$$expected', see $$folder/trial_edit.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "trial-edit-test: $$(( $(words $(TRIAL_CASES)) - failed )) of $(words $(TRIAL_CASES)) bad edits stopped as expected"; \
	test $$failed -eq 0

# The frozen table, which gives the cell figures, and the checks that give
# the limits' die area, field cycles and workload power, so that every goal
# has its figure
signoff-trial: trial-edit
	signoff run $(TRIAL_CONFIG) --only frozen,placement,bench,power,goals --out $(SIGNOFF_DIR)/trial
